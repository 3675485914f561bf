#!/usr/bin/env bash
# Four-state reset check
#
# --swap FILE compiles FILE in place of the design file with the same name, and
# can be given more than once. To see the check fail, remove the reset from the
# formatter's beam counter in a copy and compile that copy:
#   mkdir -p build/reset_x
#   grep -v "run_q <= 1'b0;" rtl/top/bfe_formatter.sv > build/reset_x/bfe_formatter.sv
#   tests/reset_x/run.sh --swap build/reset_x/bfe_formatter.sv
# beam_tvalid then stays unknown and the run ends in "reset_x: FAIL".

set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
    echo "reset_x: FAIL $*"
    exit 1
}

# read the options
swaps=()
while [ $# -gt 0 ]; do
    case "$1" in
        --swap)
            [ $# -ge 2 ] || fail "--swap needs a file"
            [ -f "$2" ] || fail "no file $2"
            swaps+=("$2")
            shift 2
            ;;
        *)
            fail "unknown option $1"
            ;;
    esac
done

# check the tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

build=build/reset_x
if [ ${#swaps[@]} -gt 0 ]; then
    build=build/reset_x/swap
fi
mkdir -p "$build" || fail "cannot make $build"

# collect the design files and put each swapped file in its place
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
[ ${#design[@]} -gt 0 ] || fail "no design files in design.json"
for swap in "${swaps[@]+"${swaps[@]}"}"; do
    found=0
    for index in "${!design[@]}"; do
        if [ "$(basename "${design[$index]}")" = "$(basename "$swap")" ]; then
            echo "reset_x: compiling $swap in place of ${design[$index]}"
            design[$index]=$swap
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$swap matches no design file"
done

# Icarus 12 leaves the delayed nets of the cells' timing checks undriven, so
# the kit's clock gate drives an unknown axi_clk there. Version 13 copies them
# from the checked pins.
version=$(iverilog -V 2>&1 | head -n 1 | awk '{print $4}')
[ "${version%%.*}" -ge 13 ] 2> /dev/null || fail "iverilog ${version:-of unknown version} found, 13 or later needed"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=(
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
)
for file in "${design[@]}" rtl/models/*.sv "${libraries[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# compile with the kit's cell models
# Icarus reports the cells' edge-sensitive specify paths and some bit selects
# in always_comb as "sorry". Neither changes zero-delay function, so only the
# exit status counts.
echo "reset_x: compiling ${#design[@]} design files with iverilog $version"
start=$(date +%s%N)
iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
    tests/reset_x/reset_x_tb.sv "${design[@]}" rtl/models/*.sv \
    $(printf -- '-l %s ' "${libraries[@]}") \
    > "$build/compile.log" 2>&1 \
    || { tail -n 20 "$build/compile.log"; fail "compile, see $build/compile.log"; }

# simulate
echo "reset_x: simulating, log in $build/simulation.log"
timeout 600 vvp -n "$build/reset_x.vvp" 2>&1 | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
echo "reset_x: compile and simulation took $(( ($(date +%s%N) - start) / 1000000 )) ms"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"

# judge by the bench's verdict
verdict=$(grep '^reset_x: \(PASS\|FAIL\)' "$build/simulation.log" | tail -n 1)
case "$verdict" in
    "reset_x: PASS")
        echo "$verdict"
        ;;
    "reset_x: FAIL"*)
        echo "$verdict"
        exit 1
        ;;
    *)
        fail "no verdict from the simulation"
        ;;
esac
