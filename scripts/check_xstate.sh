#!/usr/bin/env bash
# No unknown control output after reset: check_xstate.sh [NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "check_xstate: netlist $netlist not found"
        echo "XSTATE FAIL: no netlist"
        exit 2
    fi
    netlist=$(realpath "$netlist")
fi
cd "$root"
simulate=${SIMULATE:-tools/simulate.sh}
out=build/checks/xstate

# Sources: the kit's cell models, our macro models, then the RTL or the netlist
if [ -n "$netlist" ]; then
    run=$out/$(basename "$netlist" .v)
else
    run=$out/rtl
fi
mkdir -p "$run"
list=$run/files.f
scripts/cell_models.sh "$out/cells" > "$list"
python3 - "$netlist" >> "$list" <<'EOF'
import glob
import json
import os
import sys

design = json.load(open("design.json"))
files = []
for name in design["macros"]:
    files.append(f"tb/macros/{name}.v")
if sys.argv[1]:
    files.append(sys.argv[1])
else:
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design.json: {pattern} matches no file")
        files += [match for match in matches if match not in files]
files.append("tb/rsq_xstate_tb.sv")
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"{path} not found")
    print(path)
EOF

log=$run/sim.log
status=0
"$simulate" ${netlist:+--gates} "$list" rsq_xstate_tb > "$log" 2>&1 || status=$?
grep -E '^(unknown:|init_done|[a-z_]+ unknown in|[0-9]+ packets)' "$log" || true

verdict=$(grep -E '^XSTATE (PASS|FAIL)' "$log" || true)
if [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
    tail -n 5 "$log"
    echo "XSTATE FAIL: the simulation gave no verdict (exit $status, log $log)"
    exit 2
fi
echo "$verdict"
if [ $status -ne 0 ] || [[ $verdict != "XSTATE PASS"* ]]; then
    echo "log: $log"
    exit 1
fi
