#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh
# Four-state reset simulation with Icarus
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${RESET_SIM_BENCH:-$root/tests/reset_sim/reset_sim_tb.sv}
design=${RESET_SIM_DESIGN:-$root/design.json}
start=$SECONDS

fail() {
    echo "reset_sim: FAIL ($1)"
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

usage() {
    echo "usage: $0 [--no-core-reset | --no-cfg-reset] [--netlist FILE]"
    exit 2
}

plusargs=()
skipped=none
netlist=
while [ $# -gt 0 ]; do
    case $1 in
        --no-core-reset) [ "$skipped" = none ] || usage; plusargs=(+no_core_reset); skipped=rst_core_n ;;
        --no-cfg-reset)  [ "$skipped" = none ] || usage; plusargs=(+no_cfg_reset);  skipped=rst_cfg_n ;;
        --netlist)       [ $# -ge 2 ] || usage; netlist=$2; shift ;;
        *)               usage ;;
    esac
    shift
done

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"

kit_verilog=$FLOW_HOME/platforms/asap7/verilog
cell_model=$(ls "$kit_verilog"/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -n 1)
[ -n "$cell_model" ] || fail "no ASAP7 sequential cell model in $kit_verilog/stdcell"

sources=("$bench")
defines=()
if [ -z "$netlist" ]; then
    rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
        || fail "cannot read $design"
    for file in $rtl; do
        sources+=("$root/$file")
    done
else
    # A netlist has no parameters, so the bench is given the tap count that
    # the design's top level takes by default.
    taps=$(python3 - "$design" "$root" <<'PY'
import json
import re
import sys

design = json.load(open(sys.argv[1]))
top = [path for path in design["files"] if path.split("/")[-1] == design["top"] + ".sv"]
found = re.search(r"parameter\s+int\s+N_TAPS\s*=\s*(\d+)", open(f"{sys.argv[2]}/{top[0]}").read())
print(found.group(1))
PY
    ) || fail "no N_TAPS default in the top level of $design"
    sources+=("$netlist")
    defines=(-DNETLIST -DNETLIST_TAPS="$taps")
fi
for file in "${sources[@]}" "$kit_verilog/fakeram_256x128.v" "$kit_verilog/fakeram_256x64.v"; do
    [ -f "$file" ] || fail "missing $file"
done

build=${RESET_SIM_BUILD:-$root/build/reset_sim${netlist:+_netlist}}
mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# Icarus rejects the specify blocks of the kit models, so they are stripped
# in the build folder. The clock gate cell is taken with its latch primitive,
# and its delayed_ nets, which only timing checks would drive, become the pins.
models=$build/kit_models.v
{
    sed '/^\s*specify/,/^\s*endspecify/d' "$kit_verilog/fakeram_256x128.v"
    sed '/^\s*specify/,/^\s*endspecify/d' "$kit_verilog/fakeram_256x64.v"
    [ -n "$netlist" ] || awk '
        /^primitive altos_latch / && !latch { keep = 1; latch = 1 }
        /^module ICGx1_ASAP7_75t_R / { keep = 1 }
        /^[ \t]*specify/ { timing = 1 }
        keep && !timing && !/wire delayed_/ { gsub(/delayed_/, ""); print }
        /^[ \t]*endspecify/ { timing = 0 }
        /^(endprimitive|endmodule)/ { keep = 0 }
    ' "$cell_model"
} > "$models" || fail "cannot write $models"

# A netlist gets every cell model, once for each threshold voltage that it
# uses. The kit has RVT models only, and they also serve the LVT and SLVT
# cells, whose function is the same. Flop outputs get 10 ps, so that a flop
# whose clock comes through more buffers of the tree still samples the old
# value of the flop before it.
if [ -z "$netlist" ]; then
    grep -q "^module ICGx1_ASAP7_75t_R " "$models" || fail "ICGx1_ASAP7_75t_R not found in $cell_model"
    grep -q "^primitive altos_latch " "$models" || fail "altos_latch not found in $cell_model"
else
    cell_models=$(ls "$kit_verilog"/stdcell/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
    [ $(echo "$cell_models" | wc -w) -eq 5 ] || fail "expected five ASAP7 cell models in $kit_verilog/stdcell"
    flavours=$(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
    [ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"

    for vt in $flavours; do
        awk '
            /\/\/ Timing/ { timing = 1 }
            !timing && !/wire delayed_/ { gsub(/delayed_/, ""); print }
            /endspecify/ { timing = 0 }
        ' $cell_models | sed -e 's/^\(\s*\)buf (QN, \(\w*\));/\1assign #0.01 QN = \2;/' \
                             -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    done >> "$models" || fail "cannot write $models"

    flops=$(grep -c "assign #0.01 QN" "$models")
    [ "$flops" -eq $((15 * $(echo $flavours | wc -w))) ] || fail "expected 15 flop outputs per threshold voltage, found $flops"

    missing=$(awk '
        FNR == NR { if ($1 == "module") { sub(/\(.*/, "", $2); known[$2] = 1 }; next }
        $1 ~ /_ASAP7_75t_|^fakeram/ && !($1 in known) { print $1 }
    ' "$models" "$netlist" | sort -u)
    [ -z "$missing" ] || fail "no model for $(echo $missing)"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

image=$build/reset_sim.vvp
build_log=$build/build.log
run_log=$build/run.log
# A netlist takes about 6 s to build and 13 s to run on two cores.
time_limit=120
[ -z "$netlist" ] || time_limit=300

timeout "$time_limit" iverilog -g2012 -s reset_sim_tb "${defines[@]}" -o "$image" "${sources[@]}" "$models" > "$build_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out, see $build_log"
[ $status -eq 0 ] || { grep -m 5 -E "error|syntax|not supported yet" "$build_log"; fail "build failed, see $build_log"; }

timeout "$time_limit" vvp -n "$image" "${plusargs[@]}" > "$run_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "run timed out, see $run_log"

grep "^ERROR" "$run_log"
verdict=$(grep -m 1 "^RESET_SIM " "$run_log")
seconds=$((SECONDS - start))

if [ $status -eq 0 ] && [[ $verdict == "RESET_SIM PASS"* ]]; then
    echo "reset_sim: PASS (${verdict#RESET_SIM PASS }, reset skipped $skipped, ${seconds} s)"
    exit 0
fi
[ -n "$verdict" ] || verdict="no verdict, vvp status $status"
fail "${verdict#RESET_SIM FAIL }, reset skipped $skipped, see $run_log"
