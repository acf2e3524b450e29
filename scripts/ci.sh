#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks of every landing, run by make ci
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# Tools may write caches under HOME, which CI leaves empty
if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
    export HOME="$(mktemp -d)"
fi
export TMPDIR=/tmp

# ============================================================================
# Steps
# ============================================================================

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== ${name}"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- ${name}: pass, $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "--- ${name}: FAIL, $((SECONDS - start)) s"
    fi
}

# Each sign-off run gets its own output folder. An open verdict is an exit 0
# only while every miss is listed as pending.
signoff_step() {
    local out="$1"
    shift
    signoff run "$@" --out "build/ci/${out}" -j 8
}

step kit            make kit
step lock           signoff lock
step bench          signoff_step bench signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants
step synth-slice    make synth-slice
step place-slice    make slice-place slice-views-placed
step floorplan      make slice-check
step eq-slice       make eq-slice sf_slice_EQ_NETLIST=build/sf_slice/layout/5_place.v
step early-slice    signoff_step early_slice signoff/sf_slice.toml --early build/sf_slice/layout/5_place.def
step synth-top      make synth-top
step early-top      signoff_step early_top signoff/snoop_filter.toml --early build/snoop_filter/synth/snoop_filter.v

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
