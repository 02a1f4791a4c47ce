#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Continuous-integration checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
CONFIG=signoff/mildura_ldec.toml
JOBS=${SIGNOFF_JOBS:-12}

passed=0
failed=0
failures=()

# Each step runs to the end; a step that cannot run counts as failed
step() {
    local name=$1
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Signoff verdicts other than PASS and PARTIAL fail the step
signoff_step() {
    local log=$1
    local config=$CONFIG
    shift
    if [ "${1:-}" = "--config" ]; then
        config=$2
        shift 2
    fi
    signoff run "$config" -j "$JOBS" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Model, vectors and documents
# ----------------------------------------------------------------------------

step model     $PYTHON -m pytest -q model
step vectors   $PYTHON model/gen_cases.py --check
for doc in doc/*.rst tests/cases/README.rst; do
    step "document $doc" $PYTHON -m docutils --strict --report=2 "$doc" /dev/null
done

# ----------------------------------------------------------------------------
# Bench and mutants
# ----------------------------------------------------------------------------

step bench   signoff_step build/ci/bench.log   --only lock,design,bench,coverage --out build/signoff/ci_bench
step mutants signoff_step build/ci/mutants.log --only mutants --out build/signoff/ci_mutants
step tap-unit make tap-unit

# ----------------------------------------------------------------------------
# ECO sources: patched RTL and bench
# ----------------------------------------------------------------------------

ECO_CONFIG=signoff/mildura_ldec_eco.toml
step eco-src      make eco-src
step eco-tap-unit make eco-tap-unit
step eco-bench    signoff_step build/ci/eco_bench.log   --config "$ECO_CONFIG" --only lock,design,bench,coverage \
                  --out build/signoff/ci_eco_bench
step eco-mutants  signoff_step build/ci/eco_mutants.log --config "$ECO_CONFIG" --only mutants --out build/signoff/ci_eco_mutants

# ----------------------------------------------------------------------------
# Threshold-voltage swap configuration
# ----------------------------------------------------------------------------

# The swap reuses the ECO's sources, so its bench is the ECO's; only the
# configuration itself and its lock are checked without a layout
VT_CONFIG=signoff/mildura_ldec_vt.toml
step vt-validate  signoff validate "$VT_CONFIG"
step vt-lock      signoff_step build/ci/vt_lock.log --config "$VT_CONFIG" --only lock --out build/signoff/ci_vt_lock

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

step place          make place
step timing         make timing
step check-targets  make check-targets
step early          signoff_step build/ci/early.log --early build/flow/place.odb --out build/signoff/ci_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
