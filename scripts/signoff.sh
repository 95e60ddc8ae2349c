#!/usr/bin/env bash
# Both levels from a clean checkout to GDS before and after the ECO, the sign-off of
# all four configurations, then the project's own checks on both pairs of layouts.
# Every sign-off run writes its figures to runs/signoff.csv (--record), which goes
# into the repository with the run's record. Work that does not wait on the step
# before it runs in the background with a share of the threads: the slice's sign-off
# and its ECO while the top is built, the ECO'd slice's sign-off while the top takes
# its ECO stage, the ECO'd top's beside the own checks. A top's sign-off must start
# after its slice's, whose verdict its 'levels' check reads. Every step runs, and the
# last line counts them. A step that cannot run counts as failed. The further DRC
# draws on the ECO'd layouts are make drc-seeds (scripts/drc_seeds.sh), after this.
set -u
threads=${THREADS:-8}
top_threads=${TOP_THREADS:-$threads}
slice_threads=${SLICE_SIGNOFF_THREADS:-4}
eco_threads=${ECO_THREADS:-4}
eco_top_threads=${ECO_TOP_THREADS:-4}
check_threads=${CHECK_THREADS:-4}
if [ "$check_threads" -gt "$top_threads" ]; then
  check_threads=$top_threads
fi
source "$(dirname "$0")/steps.sh"

# background jobs
declare -A job_pid job_status
background() {
  local name=$1
  shift
  job_status[$name]=$(mktemp)
  echo "== $name: started in the background, log in build/$name.log"
  ( if "$@" > "build/$name.log" 2>&1; then echo 0; else echo 1; fi > "${job_status[$name]}" ) &
  job_pid[$name]=$!
}

join() {
  local name=$1
  wait "${job_pid[$name]}"
  step "$name" test "$(cat "${job_status[$name]}")" = 0
  rm -f "${job_status[$name]}"
  tail -n 3 "build/$name.log"
}

signoff_run() {
  local config=$1 cores=$2
  signoff run "signoff/$config.toml" --record --out "build/signoff/$config" -j "$cores"
}

# before the ECO
step slice-views make slice-gds slice-abstract THREADS="$threads"
background slice-signoff signoff_run hje_slice "$slice_threads"
background eco-slice make eco-slice THREADS="$eco_threads"
step top-views make top-gds THREADS="$top_threads"
join slice-signoff
join eco-slice
step eco-frozen make eco-frozen-check

# The top's sign-off and the ECO'd slice's run beside the top's ECO stage, within
# the top's share of threads.
beside_threads=$(( top_threads - slice_threads - eco_top_threads > 1 ? top_threads - slice_threads - eco_top_threads : 1 ))
background top-signoff signoff_run hje_top "$beside_threads"
background slice-eco-signoff signoff_run hje_slice_eco "$slice_threads"
step eco-top make eco-top THREADS="$eco_top_threads"
join top-signoff
join slice-eco-signoff

# The ECO'd top's sign-off beside the own checks on the layouts before the ECO
background top-eco-signoff signoff_run hje_top_eco "$(( top_threads - check_threads > 1 ? top_threads - check_threads : 1 ))"
eco_layouts=(SLICE_NETLIST=build/hje_slice_eco/final.v TOP_NETLIST=build/hje_top_eco/final.v
  SLICE_DB=build/hje_slice_eco/final.odb TOP_DB=build/hje_top_eco/final.odb
  SLICE_SIGNOFF=build/signoff/hje_slice_eco TOP_SIGNOFF=build/signoff/hje_top_eco IR_SUM_ARGS=--eco)
step scan-shift make scan-shift-check THREADS="$check_threads"
step four-state make four-state-check
step clock-gate make clock-gate-check THREADS="$check_threads"
step layout make layout-checks
step top-outline make top-outline-check OUTLINE_DB=build/hje_top/final.odb
step flat-timing make flat-timing-check THREADS="$check_threads"
step scan-shift-eco make scan-shift-check "${eco_layouts[@]}" SIMCHECK_BUILD=build/simcheck_eco \
  THREADS="$check_threads"
step four-state-eco make four-state-check "${eco_layouts[@]}" SIMCHECK_BUILD=build/simcheck_eco
step top-outline-eco make top-outline-check OUTLINE_DB=build/hje_top_eco/final.odb
join top-eco-signoff

# own checks that read the ECO'd sign-off runs
step layout-eco make layout-checks "${eco_layouts[@]}"
step flat-timing-eco make flat-timing-check "${eco_layouts[@]}" FLAT_OUT=build/flattiming/check_eco \
  THREADS="$top_threads"

# hand-off views of all four layouts
step views make views THREADS="$top_threads" VIEWS_RUN="make signoff"
step views-eco make views-eco THREADS="$top_threads" VIEWS_RUN="make signoff"

finish
