#!/usr/bin/env bash
# ECO round in up to three sessions. When the router stops on a pin without an
# access point (DRT-1231), the pin goes into the pin file and the next session
# destroys the wires of its net as well as the touched ones. After a second stop,
# the last session destroys every signal wire and routes again on the guides. A
# session that completes but leaves router violations is followed, while sessions
# remain, by one on its database that routes the nets of its markers again (run
# release-3's top: four markers between two M2 wires after the first session).
# A top, whose full route takes hours, passes 2 as ATTEMPTS and so never reaches
# the last session.
# Usage: eco_attempts.sh BUILD_DIR 'openroad command for eco.tcl' [ATTEMPTS]
set -u
build=$1
command=$2
attempts=${3:-3}
pin_file=$build/final_eco_pins
rm -f "$pin_file"
export ECO_REROUTE=
export ECO_MARKERS=

# A second round (ECO_ROUND=2) starts from the markers that the first one left.
if [ "${ECO_ROUND:-1}" -gt 1 ] && [ -s "$build/final_eco_drc.rpt" ]; then
  cp "$build/final_eco_drc.rpt" "$build/final_eco_markers.rpt"
  ECO_MARKERS=$build/final_eco_markers.rpt
fi

for attempt in $(seq 1 "$attempts"); do
  rm -f "$build/final_eco_failed" "$build/final_eco_drc.rpt"
  log=$build/final_eco_$attempt.log
  echo "eco: attempt $attempt, nets beyond the touched ones: $(echo "${ECO_REROUTE:-none}" | paste -sd ' ')"
  bash -c "$command" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    exit "$status"
  fi
  if [ ! -f "$build/final_eco_failed" ]; then
    left=$(grep -c "violation type:" "$build/final_eco_drc.rpt" 2>/dev/null) || left=0
    if [ "$left" -gt 0 ] && [ "$attempt" -lt "$attempts" ]; then
      cp "$build/final_eco_drc.rpt" "$build/final_eco_markers.rpt"
      ECO_MARKERS=$build/final_eco_markers.rpt
      ECO_REROUTE=
      echo "eco: attempt $attempt left $left router violations, whose nets the next attempt routes again"
      continue
    fi
    exit 0
  fi

  # Any other failure ends the round, and the final pass reports it.
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ]; then
    exit 0
  fi
  echo "$pins" >> "$pin_file"
  echo "$pins" | sed "s/^/eco: attempt $attempt stopped on /"
  if [ "$attempt" -eq 1 ]; then
    ECO_REROUTE=$(sort -u "$pin_file")
  else
    ECO_REROUTE=all
  fi
done
echo "eco: no attempt routed"
