#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh
# Four-state reset simulation with Icarus
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_SIM_BUILD:-$root/build/reset_sim}
bench=${RESET_SIM_BENCH:-$root/tests/reset_sim/reset_sim_tb.sv}
design=${RESET_SIM_DESIGN:-$root/design.json}
time_limit=120
start=$SECONDS

fail() {
    echo "reset_sim: FAIL ($1)"
    exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

plusargs=()
skipped=none
case "${1:-}" in
    "")              ;;
    --no-core-reset) plusargs=(+no_core_reset); skipped=rst_core_n ;;
    --no-cfg-reset)  plusargs=(+no_cfg_reset);  skipped=rst_cfg_n ;;
    *)
        echo "usage: $0 [--no-core-reset | --no-cfg-reset]"
        exit 2
        ;;
esac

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

rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || fail "cannot read $design"

sources=("$bench")
for file in $rtl; do
    sources+=("$root/$file")
done
for file in "${sources[@]}" "$kit_verilog/fakeram_256x128.v" "$kit_verilog/fakeram_256x64.v"; do
    [ -f "$file" ] || fail "missing $file"
done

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
    awk '
        /^primitive altos_latch / && !latch { keep = 1; latch = 1 }
        /^module ICGx1_ASAP7_75t_R / { keep = 1 }
        /^[ \t]*specify/ { timing = 1 }
        keep && !timing && !/wire delayed_/ { gsub(/delayed_/, ""); print }
        /^[ \t]*endspecify/ { timing = 0 }
        /^(endprimitive|endmodule)/ { keep = 0 }
    ' "$cell_model"
} > "$models" || fail "cannot write $models"
grep -q "^module ICGx1_ASAP7_75t_R " "$models" || fail "ICGx1_ASAP7_75t_R not found in $cell_model"
grep -q "^primitive altos_latch " "$models" || fail "altos_latch not found in $cell_model"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

image=$build/reset_sim.vvp
build_log=$build/build.log
run_log=$build/run.log

timeout "$time_limit" iverilog -g2012 -s reset_sim_tb -o "$image" "${sources[@]}" "$models" > "$build_log" 2>&1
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
