import json
import pathlib
import sys

OWN_CHECKS = ("make", "scan_shift", "xcheck", "targets")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "power_mw", "leakage_power_mw",
           "ir_drop_pct", "utilisation_pct", "cell_area_um2", "core_area_um2", "die_area_um2", "router_violations",
           "wire_length_um")

build = pathlib.Path("build/signoff")
failed = False
for level in sys.argv[1:]:
    print(f"{level}")
    report = build / level / "report.json"
    if not report.exists():
        print("  signoff: no report")
        failed = True
        continue
    result = json.loads(report.read_text())
    print(f"  signoff: {result['verdict']}")
    failed |= result["verdict"] in ("FAIL", "ERROR")
    for name, check in result["checks"].items():
        if check["status"] not in ("pass", "n/a"):
            items = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
            print(f"    {name:12s} {check['status']:8s} {', '.join(items[:6])}{' ...' if len(items) > 6 else ''}")
    figures = result["figures"]
    for name in sorted(figures):
        if name in FIGURES or name.startswith(("setup_slack_", "hold_slack_")):
            print(f"    {name:36s} {figures[name]}")
    for check in OWN_CHECKS:
        code = build / "own" / f"{level}.{check}.rc"
        status = code.read_text().strip() if code.exists() else "not run"
        print(f"  {check}: {'pass' if status == '0' else 'FAIL (' + status + ')'}")
        failed |= status != "0"

sys.exit(1 if failed else 0)
