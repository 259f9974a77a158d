#!/usr/bin/env bash
# ============================================================================
# run.sh
# Proofs that two valid-pipe reset mutants cannot be seen
# ============================================================================
# Each unit is proved equal to its copy with rst_leaf stuck at 0, with the
# registers downstream of it and every core reset at least 16 cycles long.
# The same proofs with resets of 8 (a_match) and 3 (halfband) cycles must
# find a counterexample, or the proofs show nothing.

set -u -o pipefail
cd "$(dirname "$0")"
command -v sby > /dev/null || { echo "proof: FAIL (sby not found)"; exit 1; }

build=${PROOF_BUILD:-../../../build/survivor_proofs}
mkdir -p "$build"
status=0

run() {
    local name=$1 expected=$2
    timeout 1200 sby -f -d "$build/$name" "$name.sby" > "$build/$name.log" 2>&1
    local code=$?
    local verdict
    verdict=$(grep -o 'DONE (PASS\|DONE (FAIL' "$build/$name.log" | tail -n 1 | sed 's/DONE (//')
    if [ "$verdict" = "$expected" ]; then
        echo "proof $name: $verdict as expected"
    else
        echo "proof $name: FAIL (expected $expected, got '${verdict:-none}', exit $code)"
        status=1
    fi
}

run a_match PASS
run a_match_free PASS
run halfband PASS
run a_match_free_len8 FAIL
run halfband_len3 FAIL
exit $status
