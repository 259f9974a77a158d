#!/usr/bin/env bash
# ============================================================================
# crossing.sh
# Lane crossing simulation with Icarus
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$(cd "${1:-$root}" 2> /dev/null && pwd) || { echo "crossing: FAIL (no folder ${1:-})"; exit 1; }
build=${2:-$root/build/crossing}
bench=$root/tests/crossing/crossing_tb.sv
start=$SECONDS

fail() {
    echo "crossing: FAIL ($1)"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"

cell_model=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -n 1)
[ -n "$cell_model" ] || fail "no ASAP7 sequential cell model under $FLOW_HOME"

files=("$bench")
for unit in reset_chain sync_2ff clock_gate lane_capture lane_align; do
    files+=("$sources/rtl/$unit.sv")
done
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# The read_restart ports are connected only where both units have them.
ports=0
grep -Eq '^\s*output\s+logic\s+read_restart\s*,' "$sources/rtl/lane_align.sv" && ports=$((ports + 1))
grep -Eq '^\s*input\s+logic\s+read_restart\s*,' "$sources/rtl/lane_capture.sv" && ports=$((ports + 1))
case $ports in
    0) defines=();               restart_text="no read_restart ports" ;;
    2) defines=(-DREAD_RESTART); restart_text="read_restart connected" ;;
    *) fail "read_restart is a port of only one of lane_align and lane_capture in $sources/rtl" ;;
esac

mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Kit model
# ----------------------------------------------------------------------------

# Icarus rejects the specify blocks of the kit models, so the clock gate
# cell is taken with its latch primitive, and its delayed_ nets, which only
# timing checks would drive, become the pins.
models=$build/kit_models.v
awk '
    /^primitive altos_latch / && !latch { keep = 1; latch = 1 }
    /^module ICGx1_ASAP7_75t_R / { keep = 1 }
    /^[ \t]*specify/ { timing = 1 }
    keep && !timing && !/wire delayed_/ { gsub(/delayed_/, ""); print }
    /^[ \t]*endspecify/ { timing = 0 }
    /^(endprimitive|endmodule)/ { keep = 0 }
' "$cell_model" > "$models" || fail "cannot write $models"
grep -q "^module ICGx1_ASAP7_75t_R " "$models" || fail "ICGx1_ASAP7_75t_R not found in $cell_model"
grep -q "^primitive altos_latch " "$models" || fail "altos_latch not found in $cell_model"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

image=$build/crossing.vvp
build_log=$build/build.log
run_log=$build/run.log

timeout 60 iverilog -g2012 -s crossing_tb "${defines[@]}" -o "$image" "${files[@]}" "$models" > "$build_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out, see $build_log"
[ $status -eq 0 ] || { grep -m 5 -E "error|syntax|not supported yet" "$build_log"; fail "build failed, see $build_log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Lane A takes each phase from 0 to 800 ps and lane B runs 400 ps later.
# A run of 40 rounds takes about 5 s.
rounds=40
: > "$run_log"
runs=0
for phase_a in 0 100 200 300 400 500 600 700 800; do
    phase_b=$(( (phase_a + 400) % 900 ))
    timeout 60 vvp -n "$image" +phase_a=$phase_a +phase_b=$phase_b +rounds=$rounds >> "$run_log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "run at $phase_a and $phase_b ps timed out, see $run_log"
    [ $status -eq 0 ] || fail "run at $phase_a and $phase_b ps ended with status $status, see $run_log"
    grep -q "^CROSSING phase_a $phase_a phase_b $phase_b rounds $rounds " "$run_log" \
        || fail "no result from the run at $phase_a and $phase_b ps, see $run_log"
    runs=$((runs + 1))
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

read -r restarts fulls mixed false_overflows false_errors flags reported missed errors < <(awk '
    $1 == "CROSSING" {
        for (i = 2; i < NF; i += 2) total[$i] += $(i + 1)
    }
    END {
        print total["restarts"] + 0, total["false_fulls"] + 0, total["mixed_writes"] + 0, total["false_overflows"] + 0,
              total["false_errors"] + 0, total["flags_set"] + 0, total["real_reported"] + 0, total["real_missed"] + 0,
              total["errors"] + 0
    }
' "$run_log")

seconds=$((SECONDS - start))
counts="$restarts restarts at $runs phase pairs, $false_overflows false overflows, $false_errors false FIFO errors, $flags restarts with a flag left set, real overflows $reported reported and $missed missed, $fulls mid-jump full compares, $mixed mixed write pointer samples in a reset, $restart_text"

problems=()
[ "$restarts" -eq $((runs * rounds * 5)) ] || problems+=("expected $((runs * rounds * 5)) restarts")
[ "$((reported + missed))" -eq $((runs * rounds * 2)) ] || problems+=("expected $((runs * rounds * 2)) real overflows")
[ "$errors" -eq 0 ] || problems+=("$errors sequence errors")
[ "$fulls" -gt 0 ] || problems+=("no full compare in mid-jump, so the delays never reached the hazard")
[ "$mixed" -gt 0 ] || problems+=("no mixed write pointer sample in a reset, so the delays never reached the case")

if [ "$false_overflows" -eq 0 ] && [ "$false_errors" -eq 0 ] && [ "$flags" -eq 0 ] && [ "$missed" -eq 0 ] && [ ${#problems[@]} -eq 0 ]; then
    echo "crossing: PASS ($counts, ${seconds} s)"
    exit 0
fi
extra=""
for problem in "${problems[@]}"; do
    extra="$extra, $problem"
done
fail "$counts$extra, see $run_log"
