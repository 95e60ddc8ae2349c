#!/usr/bin/env bash
# The checks that continuous integration runs, in order. Every step runs, and the
# last line counts them. A step that cannot run counts as failed.
set -u
threads=${THREADS:-8}
source "$(dirname "$0")/steps.sh"

# signoff ends with SIGNOFF FAIL or ERROR on a failed check, with a non-zero exit.
signoff_step() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" -j "$threads"
}

step model python3 model/test_model.py
step stage-lock scripts/stage_lock_check.sh
step bump-sources make bump-sources-check
step bump-sources-faults make bump-sources-check-faults
step slice-function signoff_step signoff/hje_slice.toml build/signoff/ci_slice_function --only lock,design,bench,mutants,coverage
step clock-gate-check make clock-gate-check THREADS="$threads"
step clock-gate-faults make clock-gate-check-faults THREADS="$threads"
step eco-src make eco-src
step slice-eco-function signoff_step signoff/hje_slice_eco.toml build/signoff/ci_slice_eco_function --only lock,design,bench
step eco-frozen-faults make eco-frozen-check-faults
step eco-top-synth-faults make eco-top-synth-faults
step top-function signoff_step signoff/hje_top.toml build/signoff/ci_top_function --only lock,design,bench,mutants,coverage
step slice-global-place make slice-global-place THREADS="$threads"
step slice-early signoff_step signoff/hje_slice.toml build/signoff/ci_slice_early --early build/hje_slice/global_place.odb
step slice-place make slice-abstract SLICE_VIEWS=placed THREADS="$threads"
step slice-floorplan-check make slice-floorplan-check
step slice-floorplan-faults make slice-floorplan-check-faults
step top-synth make top-synth SLICE_VIEWS=placed THREADS="$threads"
step top-early signoff_step signoff/hje_top.toml build/signoff/ci_top_early --early build/hje_top/synth.v

finish
