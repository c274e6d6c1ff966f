import json
import pathlib
import sys

OWN_CHECKS = ("make", "scan_shift", "xcheck", "targets", "handoff")
# A level with a Vt choice also builds, judges and checks its leakage ECO, whose database it hands off.
ECO_CHECKS = {"mrc_asap7": ("leakage", "leakage_signoff", "leakage_targets")}
ECO_REPORTS = {"mrc_asap7": "mrc_asap7_leakage"}
FIGURES = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "power_mw", "leakage_power_mw",
           "ir_drop_pct", "utilisation_pct", "cell_area_um2", "core_area_um2", "die_area_um2", "router_violations",
           "wire_length_um")

build = pathlib.Path("build/signoff")


def verdict(name):
    """Prints one sign-off report and says whether it failed."""
    report = build / name / "report.json"
    if not report.exists():
        print(f"  signoff {name}: no report")
        return True
    result = json.loads(report.read_text())
    print(f"  signoff {name}: {result['verdict']}")
    for check_name, check in result["checks"].items():
        if check["status"] not in ("pass", "n/a"):
            items = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
            print(f"    {check_name:12s} {check['status']:8s} {', '.join(items[:6])}{' ...' if len(items) > 6 else ''}")
    figures = result["figures"]
    for figure in sorted(figures):
        if figure in FIGURES or figure.startswith(("setup_slack_", "hold_slack_")):
            print(f"    {figure:36s} {figures[figure]}")
    return result["verdict"] in ("FAIL", "ERROR")


failed = False
for level in sys.argv[1:]:
    print(f"{level}")
    failed |= verdict(level)
    if level in ECO_REPORTS:
        failed |= verdict(ECO_REPORTS[level])
    for check in OWN_CHECKS + ECO_CHECKS.get(level, ()):
        code = build / "own" / f"{level}.{check}.rc"
        status = code.read_text().strip() if code.exists() else "not run"
        print(f"  {check}: {'pass' if status == '0' else 'FAIL (' + status + ')'}")
        failed |= status != "0"

sys.exit(1 if failed else 0)
