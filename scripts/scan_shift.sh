#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain with Verilator
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS
time_limit=600

fail() {
    echo "scan_shift: FAIL ($1)"
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# With --long-chain the testbench is told that chain 0 holds one flop more
# than the netlist, so the run must fail.
long_chain=0
if [ "${1:-}" = --long-chain ]; then
    long_chain=1
    shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 [--long-chain] NETLIST [BUILD]"
    exit 2
fi
netlist=$1
build=${2:-$root/build/scan_shift}
bench=$root/tests/scan_shift/scan_shift_tb.sv

for tool in verilator make awk sha256sum timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
for file in "$netlist" "$bench" "$kit_verilog/fakeram_256x128.v" "$kit_verilog/fakeram_256x64.v"; do
    [ -f "$file" ] || fail "missing $file"
done
cell_models=$(ls "$kit_verilog"/stdcell/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ $(echo "$cell_models" | wc -w) -eq 5 ] || fail "expected five ASAP7 cell models in $kit_verilog/stdcell"
mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Each chain is followed back from its scan_out through QN to SI of every
# flop, and through buffers and inverters. Every scan flop must lie on
# exactly one chain.

chains=$build/chains.txt
awk -v RS=';' '
    function trim(text) { gsub(/^[ \t\n]+|[ \t\n]+$/, "", text); return text }
    function pin(name,    found) {
        if (!match($0, "\\." name "\\([^()]*\\)")) return ""
        found = substr($0, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
        return trim(found)
    }
    function drive(net, cell) { drivers[net]++; driver[net] = cell }
    $1 == "assign" {
        split($0, sides, "=")
        drive($2, "assign " trim(sides[2]))
        next
    }
    $1 ~ /^SDFHx/ {
        flops++
        drive(pin("QN"), $2)
        kind[$2] = "flop"
        source[$2] = pin("SI")
        next
    }
    $1 ~ /^(BUFx|HB[0-9]x|INVx)/ {
        drive(pin("Y"), $2)
        kind[$2] = ($1 ~ /^INV/) ? "inverter" : "buffer"
        source[$2] = pin("A")
        next
    }
    { drive(pin("Y"), $2) }
    END {
        for (chain = 0; chain < 16; chain++) {
            net = "scan_out[" chain "]"
            count = 0
            inversions = 0
            while (net != "scan_in[" chain "]") {
                if (drivers[net] != 1) { print "error chain " chain ": net " net " has " drivers[net] + 0 " drivers"; exit 1 }
                cell = driver[net]
                if (cell ~ /^assign /) { net = substr(cell, 8); continue }
                if (!(cell in kind)) { print "error chain " chain ": net " net " is driven by " cell; exit 1 }
                if (seen[cell]++) { print "error chain " chain " meets " cell " again"; exit 1 }
                if (kind[cell] == "flop") count++
                if (kind[cell] != "buffer") inversions++
                net = source[cell]
            }
            total += count
            print chain, count, inversions % 2
        }
        if (total != flops) { print "error " flops - total " of " flops " scan flops are on no chain"; exit 1 }
    }
' "$netlist" > "$chains"
status=$?
grep "^error" "$chains"
[ $status -eq 0 ] || fail "chain tracing"
[ $(wc -l < "$chains") -eq 16 ] || fail "expected 16 chains in $chains"

plusargs=()
while read -r chain length invert; do
    [ "$chain" -eq 0 ] && length=$((length + long_chain))
    plusargs+=("+length_$chain=$length" "+invert_$chain=$invert")
done < "$chains"

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
# Timing blocks are stripped, and the delayed_ nets that only timing checks
# drive become the pins. Flop outputs get 10 ps so that a flop behind a clock
# gate, whose edge arrives some delta cycles late, still samples the old value
# of the flop before it. The RVT models also serve the LVT and SLVT cells,
# whose function is the same. The macro models print a line on every access
# with an unknown address, which shift makes on every cycle.

models=$build/kit_models.v
{
    for vt in R L SL; do
        awk '
            /\/\/ Timing/ { timing = 1 }
            !timing { gsub(/delayed_/, ""); print }
            /endspecify/ { timing = 0 }
        ' $cell_models | sed -e 's/^\(\s*\)buf (QN, \(\w*\));/\1assign #0.01 QN = \2;/' \
                             -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    done
    for macro in fakeram_256x128 fakeram_256x64; do
        sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/\$display/d' "$kit_verilog/$macro.v"
    done
} > "$models" || fail "cannot write $models"
[ $(grep -c "assign #0.01 QN" "$models") -eq 45 ] || fail "expected 15 flop outputs per threshold voltage in the cell models"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# C++ is compiled without optimization, which saves about four minutes of
# build and costs half a minute of run. An image built from the same sources
# is reused, so the second mode costs only its run.

image=$build/obj_dir/Vscan_shift_tb
build_log=$build/build.log
run_log=$build/run.log
digest=$(cat "$netlist" "$bench" "$models" | sha256sum)

if [ ! -x "$image" ] || [ "$digest" != "$(cat "$build/sources.sha256" 2> /dev/null)" ]; then
    rm -rf "$build/obj_dir" "$build/sources.sha256"
    timeout $((time_limit - SECONDS + start)) verilator --binary --timing -O1 -j 4 \
        -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$build/obj_dir" --top-module scan_shift_tb "$bench" "$models" "$netlist" > "$build_log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "build timed out, see $build_log"
    [ $status -eq 0 ] || { grep -m 5 "^%Error" "$build_log"; fail "build failed, see $build_log"; }
    echo "$digest" > "$build/sources.sha256"
fi

timeout $((time_limit - SECONDS + start)) "$image" "${plusargs[@]}" > "$run_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "run timed out, see $run_log"

grep -E "^(chain|ERROR)" "$run_log"
verdict=$(grep -m 1 "^SCAN_SHIFT " "$run_log")
seconds=$((SECONDS - start))

if [ $status -eq 0 ] && [ "$verdict" = "SCAN_SHIFT PASS" ] && [ $(grep -c "^chain .* PASS$" "$run_log") -eq 16 ]; then
    echo "scan_shift: PASS (16 chains, ${seconds} s)"
    exit 0
fi
[ -n "$verdict" ] || verdict="no verdict, status $status"
fail "${verdict#SCAN_SHIFT FAIL }, see $run_log"
