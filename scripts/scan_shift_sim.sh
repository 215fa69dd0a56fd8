#!/usr/bin/env bash
# Scan shift through every chain: scan_shift_sim.sh NETLIST CHAIN_MAP
set -euo pipefail

chains=16
spread_limit=0.02

if [ $# -ne 2 ]; then
    echo "usage: scan_shift_sim.sh NETLIST CHAIN_MAP"
    exit 2
fi
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "scan_shift_sim: $input not found"
        echo "SCAN FAIL: missing input"
        exit 2
    fi
done
netlist=$(realpath "$1")
map=$(realpath "$2")
cd "$(dirname "$0")/.."
simulate=${SIMULATE:-tools/simulate.sh}
run=build/checks/scan
mkdir -p "$run"
rm -f "$run"/chains.txt "$run"/inversions.txt "$run"/lengths.txt "$run"/sim.log

# Chain map, one line for each element: chain, position, instance, and the
# clock domain, or "lockup" for a latch that sits before the flop at that
# position. Names carry DEF escapes, which the netlist does not.
awk -v chains=$chains -v out="$run/chains.txt" '
    NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 >= chains {
        printf "scan_shift_sim: unparsed line %d of the chain map: %s\n", NR, $0; bad = 1; exit 1
    }
    $4 ~ /\/fall$/ {
        printf "scan_shift_sim: %s is a falling-edge flop, whose half-cycle shift this check does not model\n", $3
        bad = 1; exit 1
    }
    {
        name = $3
        gsub(/\\/, "", name)
        if (name in seen) {
            printf "scan_shift_sim: %s stands in chain %d and chain %d\n", name, seen[name], $1
            bad = 1; exit 1
        }
        seen[name] = $1
        print $1, $2, name, ($4 == "lockup" ? "lockup" : "flop") > out
        if ($4 == "lockup")
            next
        if ($2 != flops[$1] + 0) {
            printf "scan_shift_sim: chain %d has position %d where %d was due\n", $1, $2, flops[$1] + 0
            bad = 1; exit 1
        }
        flops[$1]++
    }
    END {
        if (bad)
            exit 1
        if (NR == 0) {
            print "scan_shift_sim: the chain map is empty"
            exit 1
        }
        for (chain = 0; chain < chains; chain++)
            if (!(chain in flops)) {
                printf "scan_shift_sim: chain %d is not in the map\n", chain
                exit 1
            }
    }
' "$map" || { echo "SCAN FAIL: chain map not read"; exit 2; }

# Each element's cell, from the netlist. The kit's scan flops have a QN
# output alone, so each one complements the bit it passes on. The lockup
# latches do not.
awk -v out="$run/inversions.txt" '
    FNR == NR {
        element[$3] = $1 " " $2 " " $4
        next
    }
    /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\(/ {
        name = $2
        sub(/^\\/, "", name)
        if (name in element) {
            split(element[name], fields, " ")
            chain = fields[1]
            if (fields[3] == "flop" && $1 ~ /^SDF/)
                flips[chain]++
            else if (fields[3] != "lockup" || $1 !~ /^DLL/) {
                if (++bad <= 5)
                    printf "scan_shift_sim: %s in chain %d is a %s\n", name, chain, $1
            }
            delete element[name]
        }
    }
    END {
        for (name in element)
            if (++bad <= 5)
                printf "scan_shift_sim: %s of the chain map is not in the netlist\n", name
        if (bad > 5)
            printf "scan_shift_sim: %d more like these\n", bad - 5
        if (bad)
            exit 1
        for (chain in flips)
            print chain, flips[chain] % 2 > out
    }
' "$run/chains.txt" "$netlist" || { echo "SCAN FAIL: chain map and netlist differ"; exit 2; }

# Lengths within the specification's spread
awk '$4 == "flop" { length_of[$1]++ } END { for (chain in length_of) print chain, length_of[chain] }' \
    "$run/chains.txt" | sort -n > "$run/lengths.txt"
read -r shortest longest < <(awk 'NR == 1 || $2 < low { low = $2 } NR == 1 || $2 > high { high = $2 }
    END { print low, high }' "$run/lengths.txt")
spread_ok=$(awk -v low="$shortest" -v high="$longest" -v limit=$spread_limit \
    'BEGIN { spread = (high - low) / high; printf "%.2f%% ", 100 * spread; print (spread <= limit ? "yes" : "no") }')
echo "chain lengths $shortest to $longest flops, spread ${spread_ok% *}, limit 2%"

plusargs=()
while read -r chain flops; do
    inverted=$(awk -v chain="$chain" '$1 == chain { print $2 }' "$run/inversions.txt")
    plusargs+=("+chain${chain}_length=$flops" "+chain${chain}_inverted=${inverted:-0}")
done < "$run/lengths.txt"

# Shift simulation of the netlist
list=$run/files.f
scripts/cell_models.sh "$run/cells" > "$list"
python3 -c 'import json; print("\n".join(f"tb/macros/{name}.v" for name in json.load(open("design.json"))["macros"]))' >> "$list"
printf '%s\n' "$netlist" tb/rsq_scan_tb.sv >> "$list"
log=$run/sim.log
status=0
"$simulate" --gates "$list" rsq_scan_tb "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -E '^chain +[0-9]+:' "$log" || true

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" || true)
if [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
    tail -n 5 "$log"
    echo "SCAN FAIL: the simulation gave no verdict (exit $status, log $log)"
    exit 2
fi
if [ "${spread_ok#* }" != yes ]; then
    echo "shift simulation: ${verdict#SCAN }"
    echo "SCAN FAIL: chain lengths differ by more than 2%"
    exit 1
fi
echo "$verdict"
if [ $status -ne 0 ] || [[ $verdict != "SCAN PASS"* ]]; then
    echo "log: $log"
    exit 1
fi
