#!/usr/bin/env bash
# Every check on inputs made bad on purpose:
#   selftest.sh NETLIST CHAIN_MAP CHAIN_REPORT FLOORPLAN_DEF PLACED_DEF LEF...
# The hand-off views come from VIEWS_LEF, VIEWS_LIB and VIEWS_SDC (slow corner).
set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: selftest.sh NETLIST CHAIN_MAP CHAIN_REPORT FLOORPLAN_DEF PLACED_DEF LEF..."
    exit 2
fi
for input in "$@" "${VIEWS_LEF:?}" "${VIEWS_LIB:?}" "${VIEWS_SDC:?}"; do
    if [ ! -f "$input" ]; then
        echo "selftest: $input not found"
        echo "SELFTEST FAIL: missing input"
        exit 2
    fi
done
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
map=$(realpath "$2")
report=$(realpath "$3")
floorplan=$(realpath "$4")
placed=$(realpath "$5")
shift 5
lefs=()
for lef in "$@"; do
    lefs+=("$(realpath "$lef")")
done
cd "$root"
bad=build/checks/selftest
rm -rf "$bad"
mkdir -p "$bad/logs"

# Netlists: RVT cells renamed SLVT, a copy cut in half, the scan outputs
# no longer held low outside scan test, and one scan input tied low
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$netlist" > "$bad/rvt_as_slvt.v"
head -n $(( $(wc -l < "$netlist") / 2 )) "$netlist" > "$bad/cut.v"
awk '/ scan_out_gate_[0-9]+ / { gate = 1 }
    gate && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(1'"'"'b1)"); gate = 0 }
    { print }' "$netlist" > "$bad/scan_out_open.v"
broken=$(awk '$1 == 3 && $2 == 1000 && $4 != "lockup" { gsub(/\\/, "", $3); print $3 }' "$map")
awk -v name="$broken" '$1 ~ /^SDF/ && ($2 == name || $2 == "\\" name) { flop = 1 }
    flop && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); flop = 0 }
    { print }' "$netlist" > "$bad/si_tied.v"

# Netlists for the maps: the scan inputs of chain 3, positions 1000 and 1200,
# swapped, which closes a loop of 200 flops; one link macro's enables tied
# low, and tied to the enables of the next bank's link macro
first=$(awk '$1 == 3 && $2 == 1000 && $4 != "lockup" { gsub(/\\/, "", $3); print $3 }' "$map")
second=$(awk '$1 == 3 && $2 == 1200 && $4 != "lockup" { gsub(/\\/, "", $3); print $3 }' "$map")
awk -v first="$first" -v second="$second" '
    function flop_of(name) { return name == first || name == "\\" first ? 1 : name == second || name == "\\" second ? 2 : 0 }
    FNR == NR { if ($1 ~ /^SDF/) flop = flop_of($2)
        if (flop && match($0, /\.SI\([^)]*\)/)) { scan_input[flop] = substr($0, RSTART, RLENGTH); flop = 0 }
        next }
    $1 ~ /^SDF/ { flop = flop_of($2) }
    flop && /\.SI\(/ { sub(/\.SI\([^)]*\)/, scan_input[3 - flop]); flop = 0 }
    { print }' "$netlist" "$netlist" > "$bad/si_swapped.v"
# A spare buffer's input moved to the tie net of the next cluster
awk '/ spare_000_buf /{ spare = 1 } spare && /\.A\(/{ sub(/spare_000_low/, "spare_001_low"); spare = 0 } { print }' \
    "$netlist" > "$bad/spare_foreign_tie.v"
link='\\u_egress.u_hold_buffer.g_bank[2].u_bank.u_link.u_macro'
next_link='\\u_egress.u_hold_buffer.g_bank[3].u_bank.u_link.u_macro'
tie=$(awk '$1 ~ /^TIELO/ && match($0, /\.L\([^)]*\)/) { print substr($0, RSTART + 3, RLENGTH - 4); exit }' "$netlist")
awk -v link="$link" -v tie="$tie" '$2 == link { macro = 1 }
    macro { sub(/\.ce_in\([^)]*\)/, ".ce_in(" tie ")"); sub(/\.we_in\([^)]*\)/, ".we_in(" tie ")") }
    macro && /;$/ { macro = 0 }
    { print }' "$netlist" > "$bad/macro_no_controller.v"
awk -v link="$link" -v next_link="$next_link" '
    FNR == NR { if ($2 == next_link) macro = 1
        if (macro && match($0, /\.we_in\([^)]*\)/)) enable = substr($0, RSTART, RLENGTH)
        if (macro && /;$/) macro = 0
        next }
    $2 == link { macro = 1 }
    macro { sub(/\.we_in\([^)]*\)/, enable) }
    macro && /;$/ { macro = 0 }
    { print }' "$netlist" "$netlist" > "$bad/macro_two_controllers.v"

# Chain maps: chain 0 shorter by 40 flops, the last 10 flops of chain 3 on
# another clock with no lockup latch, chain 5 ending on a reset synchronizer,
# a line that is no element, and a map cut short
awk 'FNR == NR { if ($1 == 0 && $4 != "lockup") last = $2; next }
    !($1 == 0 && $2 > last - 40) { print }' "$map" "$map" > "$bad/chain0_short.map"
awk 'FNR == NR { if ($1 == 3 && $4 != "lockup") last = $2; next }
    $1 == 3 && $2 > last - 10 { $4 = "other_clk" } { print }' "$map" "$map" > "$bad/chain3_no_lockup.map"
awk 'FNR == NR { if ($1 == 5 && $4 != "lockup") last = $2; next }
    $1 == 5 && $2 == last && $4 != "lockup" { $3 = "u_core_reset.stage\\[1\\]$_DFF_PN0_" } { print }' \
    "$map" "$map" > "$bad/chain5_reset_end.map"
{ cat "$map"; echo "chain 3 link broken"; } > "$bad/bad_line.map"
head -n $(( $(wc -l < "$map") / 2 )) "$map" > "$bad/cut.map"

# The stitching summary of a changed map, in the form that placement writes
for name in chain0_short chain3_no_lockup chain5_reset_end; do
    python3 - "$bad/$name.map" "$bad/$name.txt" <<'EOF'
import sys
from collections import Counter

chains = {}
lockups = 0
for line in open(sys.argv[1]):
    chain, _, _, domain = line.split()
    if domain == "lockup":
        lockups += 1
    else:
        chains.setdefault(int(chain), Counter())[domain] += 1
lengths = [sum(counter.values()) for counter in chains.values()]
with open(sys.argv[2], "w") as out:
    for chain in sorted(chains):
        domains = ", ".join(f"{domain} {count}" for domain, count in chains[chain].items())
        out.write(f"chain {chain:2d}: {sum(chains[chain].values()):5d} flops, domains {domains}\n")
    out.write(f"{sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
              f"{lockups} lockup latches\n")
EOF
done

# Layouts: the top tenth of the rows taken out of the placed design and the
# top twentieth out of the floorplan, so the same cells fill a smaller core;
# a component of no known master, a placed DEF cut in half, a spare flop's
# clock pin taken off its tie net, and one next-expected macro turned by 90
# degrees
drop_rows() {
    awk -v share="$1" 'FNR == NR { if ($1 == "ROW" && $5 > top) top = $5; next }
        !($1 == "ROW" && $5 > top * (1 - share)) { print }' "$2" "$2"
}
drop_rows 0.10 "$placed" > "$bad/placed_small_core.def"
drop_rows 0.05 "$floorplan" > "$bad/floorplan_small_core.def"
awk '!done && $1 == "-" && $3 ~ /^SDF/ { $3 = "NO_SUCH_CELL"; done = 1 } { print }' "$placed" > "$bad/unknown_master.def"
head -n $(( $(wc -l < "$placed") / 2 )) "$placed" > "$bad/cut.def"
sed 's/( spare_000_sdff CLK )//' "$placed" > "$bad/spare_clock_open.def"
awk '!done && /u_next_expected.*fakeram_256x64 \+ FIXED/ { sub(/\) F?N \+/, ") W +"); done = 1 } { print }' \
    "$placed" > "$bad/macro_turned.def"

# Hand-off views: one pin group gone from the Liberty, one pin from the LEF,
# the setup arcs of the software-return inputs 500 ps longer, and a Liberty
# cut short
awk '/^ *pin\("sw_rx_data\[17\]"\) *\{/ { skip = 1; depth = 0 }
    skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
    { print }' "$VIEWS_LIB" > "$bad/views_no_pin.lib"
awk '$1 == "PIN" && $2 == "ae_tx_data[5]" { skip = 1 }
    skip { if ($1 == "END" && $2 == "ae_tx_data[5]") skip = 0; next }
    { print }' "$VIEWS_LEF" > "$bad/views_no_pin.lef"
python3 - "$VIEWS_LIB" "$bad/views_slow_sw_rx.lib" <<'EOF'
import re
import sys

pin = kind = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
    for line in source:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)", line):
            kind = None
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            kind = found.group(1)
        if pin and pin.startswith("sw_rx_") and pin != "sw_rx_ready" and kind == "setup_rising" \
                and re.match(r'\s*(values\()?"', line):
            line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + 500:g}", line)
        out.write(line)
EOF
head -n $(( $(wc -l < "$VIEWS_LIB") / 2 )) "$VIEWS_LIB" > "$bad/views_cut.lib"

# Each case: the exit status due, a name, a line that its output must hold
# (so that it fails for the planted fault), and the command
passed=0
failed=0
expect() {
    local due=$1 name=$2 reason=$3
    shift 3
    local log="$bad/logs/$name.log" status=0
    "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq "$due" ] && grep -qE -- "$reason" "$log"; then
        passed=$((passed + 1))
        printf 'ok     %-24s exit %d  %s\n' "$name" "$status" "$(grep -m 1 -E -- "$reason" "$log")"
    else
        failed=$((failed + 1))
        printf 'WRONG  %-24s exit %d where %d was due, with "%s"; log %s\n' "$name" "$status" "$due" "$reason" "$log"
    fi
}
export THREADS=${THREADS:-2}

expect 1 vt_rvt_as_slvt 'VT CHECK FAIL: SLVT' \
    scripts/check_vt.py "$bad/rvt_as_slvt.v"
expect 2 vt_cut 'has no endmodule' \
    scripts/check_vt.py "$bad/cut.v"
expect 2 vt_missing 'No such file' \
    scripts/check_vt.py "$bad/none.v"

expect 1 xstate_scan_out_open '^scan_out unknown' \
    scripts/check_xstate.sh "$bad/scan_out_open.v"
expect 2 xstate_cut 'gave no verdict' \
    scripts/check_xstate.sh "$bad/cut.v"
expect 2 xstate_missing 'not found' \
    scripts/check_xstate.sh "$bad/none.v"

expect 1 scan_si_tied '^chain +3: .* [1-9][0-9]* wrong' \
    scripts/scan_shift_sim.sh "$bad/si_tied.v" "$map"
expect 1 scan_chain0_short 'differ by more than 2%' \
    scripts/scan_shift_sim.sh "$netlist" "$bad/chain0_short.map"
expect 2 scan_bad_line 'unparsed line' \
    scripts/scan_shift_sim.sh "$netlist" "$bad/bad_line.map"
expect 2 scan_missing 'not found' \
    scripts/scan_shift_sim.sh "$bad/none.v" "$map"

expect 1 chains_chain0_short 'short: chains \[0\]' \
    scripts/check_scan_chains.py "$bad/chain0_short.map" "$bad/chain0_short.txt"
expect 1 chains_no_lockup 'chain 3: no lockup latch' \
    scripts/check_scan_chains.py "$bad/chain3_no_lockup.map" "$bad/chain3_no_lockup.txt"
expect 1 chains_reset_end 'chain 5: its last flop .* is a reset synchronizer' \
    scripts/check_scan_chains.py "$bad/chain5_reset_end.map" "$bad/chain5_reset_end.txt"
expect 2 chains_bad_line 'unparsed line' \
    scripts/check_scan_chains.py "$bad/bad_line.map" "$report"
expect 2 chains_cut 'disagree' \
    scripts/check_scan_chains.py "$bad/cut.map" "$report"
expect 2 chains_missing 'No such file' \
    scripts/check_scan_chains.py "$bad/none.map" "$report"

expect 1 scan_map_si_swapped 'chain 3: element 1000 is ' \
    scripts/scan_map.py --netlist "$bad/si_swapped.v" --def "$placed" --map "$map" --report "$report" --lef "${lefs[@]}"
expect 2 scan_map_cut 'no endmodule' \
    scripts/scan_map.py --netlist "$bad/cut.v" --def "$placed" --map "$map" --report "$report" --lef "${lefs[@]}"
expect 1 bist_map_no_controller 'g_bank\[2\]\.u_bank\.u_link\.u_macro maps to no controller' \
    scripts/bist_map.py --netlist "$bad/macro_no_controller.v" --def "$placed" --lef "${lefs[@]}"
expect 1 spare_map_foreign_tie "spare_000_buf/A is on spare_001_low, not on its cluster's tie net" \
    scripts/spare_map.py --netlist "$bad/spare_foreign_tie.v" --def "$placed" --lef "${lefs[@]}"
expect 1 bist_map_two_controllers 'g_bank\[2\]\.u_bank\.u_link\.u_macro maps to 2 controllers' \
    scripts/bist_map.py --netlist "$bad/macro_two_controllers.v" --def "$placed" --lef "${lefs[@]}"

expect 1 utilization_ceiling 'above the ceiling' \
    scripts/check_utilization.py "$bad/placed_small_core.def" "${lefs[@]}"
expect 1 utilization_start 'at the floorplan, target' \
    scripts/check_utilization.py --start "$bad/floorplan_small_core.def" "${lefs[@]}"
expect 2 utilization_unknown 'NO_SUCH_CELL is in no LEF' \
    scripts/check_utilization.py "$bad/unknown_master.def" "${lefs[@]}"
expect 2 utilization_cut 'cut short' \
    scripts/check_utilization.py "$bad/cut.def" "${lefs[@]}"
expect 2 utilization_no_lef 'no LEF file given' \
    scripts/check_utilization.py "$placed"

expect 1 floorplan_macro_turned 'FAIL  macro orientation: 1 rotated' \
    scripts/check_floorplan.py --floorplan "$floorplan" --placed "$bad/macro_turned.def"
expect 1 floorplan_spare_clock 'FAIL  spare flops' \
    scripts/check_floorplan.py --floorplan "$floorplan" --placed "$bad/spare_clock_open.def"
expect 2 floorplan_cut 'no END DESIGN' \
    scripts/check_floorplan.py --floorplan "$floorplan" --placed "$bad/cut.def"
expect 2 floorplan_missing 'No such file' \
    scripts/check_floorplan.py --floorplan "$floorplan" --placed "$bad/none.def"

views() {
    local name=$1
    shift
    make --no-print-directory check-views VIEWS_CORNERS=slow VIEWS_LEF="$VIEWS_LEF" VIEWS_LIB_slow="$VIEWS_LIB" \
        VIEWS_SDC_slow="$VIEWS_SDC" VIEWS_WORK="$bad/$name" VIEWS_REPORT="$bad/$name.txt" "$@"
}
expect 2 views_lib_no_pin 'port sw_rx_data\[17\] is missing from the Liberty' \
    views views_lib_no_pin VIEWS_LIB_slow="$bad/views_no_pin.lib"
expect 2 views_lef_no_pin 'port ae_tx_data\[5\] is missing from the LEF' \
    views views_lef_no_pin VIEWS_LEF="$bad/views_no_pin.lef"
expect 2 views_sw_rx_late 'sw_rx in leaves its budget of 475 ps: setup slack -' \
    views views_sw_rx_late VIEWS_LIB_slow="$bad/views_slow_sw_rx.lib"
expect 2 views_lib_cut 'Liberty .* did not load' \
    views views_lib_cut VIEWS_LIB_slow="$bad/views_cut.lib"
expect 2 views_missing 'lef .*none.lef not found' \
    views views_missing VIEWS_LEF="$bad/none.lef"

# Stage reports: a setup miss, a hold miss and router DRC violations that
# no open item lists, a table without the shift row, a figure that is no
# number, and a listed miss, which passes
header='mode    setup_wns    setup_tns  failing  hold_slow   hold_tns  hold_fast   hold_tns  failing'
printf '%s\nfunc -12.0 -40.0 5 0.0 0.0 0.0 0.0 0\nmbist 0.0 0.0 0 0.0 0.0 0.0 0.0 0\nshift 0.0 0.0 0 0.0 0.0 0.0 0.0 0\n' \
    "$header" > "$bad/stage_setup.txt"
printf '%s\nfunc 1.0 0.0 0 0.0 0.0 -3.5 -7.0 2\nmbist 0.0 0.0 0 0.0 0.0 0.0 0.0 0\nshift 0.0 0.0 0 0.0 0.0 0.0 0.0 0\n' \
    "$header" > "$bad/stage_hold.txt"
printf '%s\nfunc 1.0 0.0 0 0.0 0.0 0.0 0.0 0\nmbist 0.0 0.0 0 0.0 0.0 0.0 0.0 0\n' "$header" > "$bad/stage_no_shift.txt"
printf '%s\nfunc x 0.0 0 0.0 0.0 0.0 0.0 0\nmbist 0.0 0.0 0 0.0 0.0 0.0 0.0 0\nshift 0.0 0.0 0 0.0 0.0 0.0 0.0 0\n' \
    "$header" > "$bad/stage_not_number.txt"
printf 'stage 8_route\ndrc 0\n' > "$bad/stage_clean.sum"
printf 'stage 8_route\ndrc 3\n' > "$bad/stage_drc.sum"
printf '# none\n' > "$bad/stage_pending_none"
printf 'route_setup_func  -12 ps, the cause\n' > "$bad/stage_pending_setup"
expect 1 stage_setup 'route_setup_func: NOT listed' \
    scripts/check_stage.py route "$bad/stage_setup.txt" "$bad/stage_clean.sum" "$bad/stage_pending_none"
expect 1 stage_hold 'route_hold_func: NOT listed' \
    scripts/check_stage.py route "$bad/stage_hold.txt" "$bad/stage_clean.sum" "$bad/stage_pending_none"
expect 1 stage_drc 'route_drc: NOT listed' \
    scripts/check_stage.py route "$bad/stage_setup.txt" "$bad/stage_drc.sum" "$bad/stage_pending_setup"
expect 2 stage_no_shift 'no row for mode shift' \
    scripts/check_stage.py route "$bad/stage_no_shift.txt" "$bad/stage_clean.sum" "$bad/stage_pending_none"
expect 2 stage_not_number 'not a number' \
    scripts/check_stage.py route "$bad/stage_not_number.txt" "$bad/stage_clean.sum" "$bad/stage_pending_none"
expect 0 stage_listed 'STAGE CHECK PASS: 1 miss' \
    scripts/check_stage.py route "$bad/stage_setup.txt" "$bad/stage_clean.sum" "$bad/stage_pending_setup"

echo "selftest: $passed passed, $failed failed"
test "$failed" -eq 0
