#!/usr/bin/env bash
# Two further draws of DRC windows (--seed 2 and 3) on each level's layout after the
# ECO, after make signoff has written them. The slice's draws run one after the
# other beside the top's two. Each draw has its own output folder, and the last line
# counts the draws that passed.
set -u
threads=${THREADS:-8}
source "$(dirname "$0")/steps.sh"

drc_seed() {
  local config=$1 seed=$2 cores=$3
  signoff run "signoff/$config.toml" --only drc --seed "$seed" --out "build/signoff/${config}_drc_seed$seed" -j "$cores"
}

share=$(( threads / 3 > 1 ? threads / 3 : 1 ))
pids=()
statuses=()
for seed in 2 3; do
  status=$(mktemp)
  ( if drc_seed hje_top_eco "$seed" "$share" > "build/hje_top_eco_drc_seed$seed.log" 2>&1; then echo 0; else echo 1; fi > "$status" ) &
  pids+=($!)
  statuses+=("$status")
done
for seed in 2 3; do
  step "slice-eco-drc-seed$seed" drc_seed hje_slice_eco "$seed" "$share"
done
for index in 0 1; do
  seed=$((index + 2))
  wait "${pids[$index]}"
  step "top-eco-drc-seed$seed" test "$(cat "${statuses[$index]}")" = 0
  rm -f "${statuses[$index]}"
  tail -n 3 "build/hje_top_eco_drc_seed$seed.log"
done
finish
