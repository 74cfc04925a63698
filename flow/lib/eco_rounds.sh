#!/bin/bash
# Run the ECO's sessions one after another
#
# A round that ends with something left to repair, or whose detailed route fails, writes the settings of
# the next session to BUILD/5_eco_next, one NAME=VALUE a line, and exits; this loop then starts that
# session. Started from inside the round instead, every session stayed in memory under the next: on the
# top, the first round, its full route and three more rounds held about 15 GB each, and the kernel killed
# the fourth round's extraction for memory (iac_top_route_11).
# Needs BUILD and THREADS, as the flow's stages set them, and takes OpenROAD from OPENROAD.
set -o pipefail
openroad_command=${OPENROAD:-openroad}
next=$BUILD/5_eco_next
rm -f "$next"
sessions=1
env -u ECO_ROUND -u ECO_FULL_ROUTE -u ECO_RETRY_ROUTE -u ECO_RETRY -u ECO_BEFORE \
  "$openroad_command" -no_init -no_splash -exit -threads "$THREADS" flow/lib/eco.tcl || exit 1
while [ -f "$next" ]; do
  mapfile -t settings <"$next"
  rm -f "$next"
  sessions=$((sessions + 1))
  if [ "$sessions" -gt 24 ]; then
    echo "eco_rounds: more than 24 sessions, stopped"
    exit 1
  fi
  echo "eco_rounds: session $sessions with ${settings[*]}"
  env -u ECO_ROUND -u ECO_FULL_ROUTE -u ECO_RETRY_ROUTE -u ECO_RETRY -u ECO_BEFORE "${settings[@]}" \
    "$openroad_command" -no_init -no_splash -exit -threads "$THREADS" flow/lib/eco.tcl || exit 1
done
echo "eco_rounds: $sessions sessions"
