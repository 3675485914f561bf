#!/usr/bin/env bash
# Scan shift simulation
#
# make scan-shift-lane, scan-shift-top and scan-shift-selftest pass the
# netlists, chain reports and Liberty files. A netlist given as .odb is written
# out first.

set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

# read the options
design=""
netlist=""
lane_netlist=""
lane_chains=""
top_chains=""
liberty=""
build=""
broken=""
seed=1
threads=4
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --design) design=$2 ;;
        --netlist) netlist=$2 ;;
        --lane-netlist) lane_netlist=$2 ;;
        --lane-chains) lane_chains=$2 ;;
        --top-chains) top_chains=$2 ;;
        --liberty) liberty=$2 ;;
        --build) build=$2 ;;
        --break) broken=$2 ;;
        --seed) seed=$2 ;;
        --threads) threads=$2 ;;
        *) fail "unknown option $1" ;;
    esac
    shift 2
done
[ -n "$design" ] || fail "--design not given"
[ -n "$netlist" ] || fail "--netlist not given"
[ -n "$lane_chains" ] || fail "--lane-chains not given"
[ -n "$liberty" ] || fail "--liberty not given"
[ -n "$build" ] || build=build/scan_shift/$design
case "$build" in
    build/scan_shift/?*) ;;
    *) fail "--build must lie under build/scan_shift" ;;
esac
case "$broken" in
    "" | [0-9] | [0-9][0-9]) ;;
    *) fail "--break takes a chain number" ;;
esac

# check the tools and inputs
for tool in yosys verilator tclsh openroad timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in $netlist $lane_netlist $lane_chains $liberty; do
    [ -f "$file" ] || fail "missing $file"
done

# run a top without its own chain report
# Every chain is still shown, and those that the report should list fail.
if [ -n "$top_chains" ] && [ ! -f "$top_chains" ]; then
    echo "scan_shift: no $top_chains, the top's own chains will fail"
    top_chains=""
fi
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"
start=$(date +%s)

# write a netlist from each database
from_database() {
    local database=$1 output=$2
    echo "scan_shift: writing $output from $database" >&2
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$output" > "$build/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads "$threads" "$build/write_netlist.tcl" \
        > "$build/write_netlist.log" 2>&1 || fail "openroad could not write $output, see $build/write_netlist.log"
    [ -s "$output" ] || fail "openroad wrote no $output"
    echo "$output"
}
case "$netlist" in
    *.odb) netlist=$(from_database "$netlist" "$build/$design.v") || exit 1 ;;
esac
case "$lane_netlist" in
    *.odb) lane_netlist=$(from_database "$lane_netlist" "$build/bfe_lane.v") || exit 1 ;;
esac

# break one chain in a copy
# The SI of the chain's last flip-flop, as the chain report names it, is tied
# low. The run then passes only if that chain alone fails.
if [ -n "$broken" ]; then
    report=$lane_chains
    [ -n "$top_chains" ] && report=$top_chains
    last=$(awk -v chain="$broken" '$1 == chain { print $5 }' "$report")
    [ -n "$last" ] || fail "chain $broken is not in $report"
    instance=$(echo "$last" | sed 's/\\//g')
    echo "scan_shift: breaking chain $broken at the SI pin of $instance"
    tclsh tests/scan_shift/break_chain.tcl "$netlist" "$instance" "$build/broken.v" \
        || fail "cannot break chain $broken"
    netlist=$build/broken.v
fi

# build the cell models from Liberty
# SRAMs are not on any chain, so they stay empty modules with the Liberty's ports.
echo "scan_shift: reading $(echo $liberty | wc -w) Liberty files"
commands=""
sram_commands=""
for file in $liberty; do
    case "$(basename "$file")" in
        fake*) sram_commands+="read_liberty -lib $file; " ;;
        *) commands+="read_liberty -ignore_miss_func $file; " ;;
    esac
done
yosys -q -l "$build/models.log" -p "$commands write_verilog -noattr $build/cells.v" > /dev/null \
    || fail "yosys could not read the cells, see $build/models.log"
yosys -q -l "$build/srams.log" -p "$sram_commands write_verilog -noattr -blackboxes $build/srams.v" > /dev/null \
    || fail "yosys could not read the SRAMs, see $build/srams.log"

# generate the bench
tclsh tests/scan_shift/bench.tcl -design "$design" -netlist "$netlist" -lane-netlist "$lane_netlist" \
    -lane-chains "$lane_chains" -top-chains "$top_chains" -models "$build/cells.v $build/srams.v" \
    -seed "$seed" -out "$build" || exit 1

# compile with Verilator
# Flip-flops start from random values, so a chain that loses the pattern shows
# a mismatch where a four-state simulator would show X.
echo "scan_shift: compiling with $(verilator --version | head -n 1)"
compile_start=$(date +%s)
sources=("$build/scan_shift_tb.sv" "$build/support.sv" "$build/cells.v" "$build/srams.v" "$netlist")
[ -n "$lane_netlist" ] && sources+=("$lane_netlist")
timeout 1800 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -CFLAGS -O1 --Mdir "$build/obj" -o scan_shift "${sources[@]}" \
    > "$build/compile.log" 2>&1 \
    || { tail -n 20 "$build/compile.log"; fail "compile, see $build/compile.log"; }
echo "scan_shift: compiled in $(( $(date +%s) - compile_start )) s"

# simulate
echo "scan_shift: simulating, log in $build/simulation.log"
simulation_start=$(date +%s)
timeout 900 "$build/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 \
    | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated in $(( $(date +%s) - simulation_start )) s, $(( $(date +%s) - start )) s in all"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"

# judge by the bench's verdict
verdict=$(grep '^scan_shift: \(PASS\|FAIL\)$' "$build/simulation.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict from the simulation"
if [ -n "$broken" ]; then
    chain_lines=$(grep -c '^scan_shift: chain ' "$build/simulation.log")
    failing=$(grep '^scan_shift: chain .* FAIL' "$build/simulation.log" | awk '{print $3}' | tr '\n' ' ')
    [ "$chain_lines" -gt 1 ] || fail "selftest saw $chain_lines chains"
    if [ "$verdict" = "scan_shift: FAIL" ] && [ "$failing" = "$broken " ]; then
        echo "scan_shift: selftest PASS, the check failed on broken chain $broken alone"
        exit 0
    fi
    fail "selftest, broken chain $broken but failing chains: ${failing:-none}"
fi
[ "$verdict" = "scan_shift: PASS" ]
