#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: scripts/xcheck.sh mrc_asap7|mrc_ihp}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=designs/$level.json
if [ ! -f "$design" ]; then
  echo "xcheck: $design not found" >&2
  exit 2
fi

# FILES AND DEFINES
mapfile -t sources < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' "$design")
mapfile -t options < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for path in design.get("inc") or []:
    print("-I" + path)
for name, value in (design.get("defines") or {}).items():
    print("-D%s=%s" % (name, value))
' "$design")
platform=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["platform"])' "$design")

# KIT CELL MODELS
case $platform in
  asap7)
    cells=(-l "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v") ;;
  ihp-sg13g2)
    models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    cells=(-l "$models/sg13g2_stdcell.v" -l "$models/sg13g2_udp.v") ;;
  *)
    echo "xcheck: no cell models for platform $platform" >&2
    exit 2 ;;
esac

# BUILD AND RUN
work=build/bench/xcheck/$level
rm -rf "$work"
mkdir -p "$work"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "${options[@]}" \
     tb/xcheck_tb.sv "${sources[@]}" "${cells[@]}" > "$work/compile.log" 2>&1; then
  grep -i "error" "$work/compile.log" | head -20 || tail -20 "$work/compile.log"
  echo "xcheck: $level does not compile" >&2
  exit 1
fi

timeout 300 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || true
grep "XCHECK" "$work/sim.log" || true
if [ "$(grep -v '\$finish called' "$work/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: $level failed, see $work/sim.log" >&2
  exit 1
fi
echo "xcheck: $level passed"
