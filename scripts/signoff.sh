#!/usr/bin/env bash
# Both levels from a clean checkout to GDS before and after the ECO, the sign-off of
# all four configurations, then the project's own checks on both pairs of layouts.
# Every sign-off run writes its figures to runs/signoff.csv (--record), which goes
# into the repository with the run's record. Work that does not wait on the step
# before it runs in the background with a share of the threads (CORES, all by
# default): the slice's sign-off, its ECO and the ECO'd slice's sign-off while the
# top is built, the top's sign-off beside its ECO stage and the own checks, the
# ECO'd top's beside flat timing. A top's sign-off must start
# after its slice's, whose verdict its 'levels' check reads. Every step runs, and the
# last line counts them. A step that cannot run counts as failed. The further DRC
# draws on the ECO'd layouts are make drc-seeds (scripts/drc_seeds.sh), after this.
# The layout stages run at the Makefile's own thread counts, 12 for the top's and 4
# for its ECO stage, which the shares below leave room for.
set -u
top_threads=12
eco_top_threads=4
slice_threads=${SLICE_SIGNOFF_THREADS:-3}
cores=${CORES:-$(nproc)}
check_threads=${CHECK_THREADS:-4}
source "$(dirname "$0")/steps.sh"

# at least one thread
share() {
  echo $(( $1 > 1 ? $1 : 1 ))
}

# background jobs
#
# background NAME FUNCTION [NAME FUNCTION ...] runs the functions one after the
# other in the background, each with its log in build/NAME.log, and join with the
# same names waits for them and counts each as a step.
status_dir=$(mktemp -d)
declare -A job_pid
background() {
  local first=$1 index names=""
  for ((index = 1; index <= $#; index += 2)); do
    names+=" ${!index}"
  done
  echo "==$names: started in the background"
  (
    while [ $# -gt 1 ]; do
      if "$2" > "build/$1.log" 2>&1; then echo 0; else echo 1; fi > "$status_dir/$1"
      shift 2
    done
  ) &
  job_pid[$first]=$!
}

join() {
  wait "${job_pid[$1]}"
  local name
  for name in "$@"; do
    step "$name" test "$(cat "$status_dir/$name" 2>/dev/null)" = 0
    tail -n 3 "build/$name.log"
  done
}

signoff_run() {
  local config=$1 cores=$2
  signoff run "signoff/$config.toml" --record --out "build/signoff/$config" -j "$cores"
}

# before the ECO
#
# The slice's sign-off and its ECO beside the top's build
slice_signoff() { signoff_run hje_slice "$slice_threads"; }
eco_slice() { make eco-slice; }
eco_frozen() { make eco-frozen-check; }
slice_eco_signoff() { signoff_run hje_slice_eco "$slice_threads"; }
step slice-views make slice-gds slice-abstract
background slice-signoff slice_signoff
background eco-slice eco_slice
step top-views make top-gds
join slice-signoff

# The top's ECO stage starts only once the slice's ECO has ended, since it depends on
# the ECO'd slice's views and would otherwise start the slice's ECO a second time.
# The top's sign-off, the ECO'd slice's frozen list check and sign-off, and the own
# checks that read no sign-off run go beside it.
join eco-slice
top_signoff() { signoff_run hje_top "$(share $(( cores - eco_top_threads - slice_threads )))"; }
background top-signoff top_signoff
background eco-frozen eco_frozen slice-eco-signoff slice_eco_signoff
step eco-top make eco-top
eco_layouts=(SLICE_NETLIST=build/hje_slice_eco/final.v TOP_NETLIST=build/hje_top_eco/final.v
  SLICE_DB=build/hje_slice_eco/final.odb TOP_DB=build/hje_top_eco/final.odb
  SLICE_SIGNOFF=build/signoff/hje_slice_eco TOP_SIGNOFF=build/signoff/hje_top_eco IR_SUM_ARGS=--eco)
step scan-shift make scan-shift-check THREADS="$check_threads"
step four-state make four-state-check
step clock-gate make clock-gate-check THREADS="$check_threads"
step top-outline make top-outline-check OUTLINE_DB=build/hje_top/final.odb
step top-outline-faults make top-outline-check-faults OUTLINE_DB=build/hje_top/final.odb
step scan-shift-eco make scan-shift-check "${eco_layouts[@]}" SIMCHECK_BUILD=build/simcheck_eco \
  THREADS="$check_threads"
step four-state-eco make four-state-check "${eco_layouts[@]}" SIMCHECK_BUILD=build/simcheck_eco
step top-outline-eco make top-outline-check OUTLINE_DB=build/hje_top_eco/final.odb
join top-signoff
step layout make layout-checks
join eco-frozen slice-eco-signoff

# The ECO'd top's sign-off beside flat timing before the ECO
top_eco_signoff() { signoff_run hje_top_eco "$(share $(( cores - check_threads )))"; }
background top-eco-signoff top_eco_signoff
step flat-timing make flat-timing-check THREADS="$check_threads"
step early-view make early-view-check THREADS="$check_threads"
join top-eco-signoff
step layout-eco make layout-checks "${eco_layouts[@]}"
step flat-timing-eco make flat-timing-check "${eco_layouts[@]}" FLAT_OUT=build/flattiming/check_eco \
  THREADS="$top_threads"
step early-view-eco make early-view-check "${eco_layouts[@]}" EARLY_VIEW_SLICE_VIEWS=build/hje_slice_eco/abstract \
  EARLY_VIEW_OUT=build/flattiming/early_view_eco THREADS="$top_threads"

# hand-off views of all four layouts
step views make views THREADS="$top_threads" VIEWS_RUN="make signoff"
step views-eco make views-eco THREADS="$top_threads" VIEWS_RUN="make signoff"
step views-sdc make views-sdc-check THREADS="$top_threads"
step views-sdc-faults make views-sdc-check-faults

finish
