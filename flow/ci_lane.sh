#!/bin/sh
# One revision's lane of the CI run: make targets in the order that their inputs allow, each with its
# log shown once it ends and a line "STAGE <run> <target> <seconds> s, exit <status>".
#
#   synthesis, floorplan, placement                  one after the other
#   early check, floorplan and placed-slack checks   beside the clock tree, routing and ECO stage
#   routed-layout checks, one sign-off run each,     side by side once the ECO stage has written the
#   equivalence, cell-mix and macro checks           final layout
#
# Usage: flow/ci_lane.sh REVISION; MAKE and OUT come from the calling make.
revision=$1
make_cmd="${MAKE:-make} --no-print-directory REVISION=$revision"
out=${OUT:-build}
run=$(${MAKE:-make} --no-print-directory -s REVISION=$revision print-run-name)

stage() {
  start=$(date +%s)
  $make_cmd "$1" > "$out/ci_${run}_$1.log" 2>&1
  status=$?
  cat "$out/ci_${run}_$1.log"
  echo "STAGE $run $1 $(( $(date +%s) - start )) s, exit $status"
  return $status
}

# Each argument a stage; the first that fails ends the group.
group() {
  for target in "$@"; do
    stage "$target" || return 1
  done
}

group synth floorplan place || exit 1

group early check-floorplan check-slack &
early=$!

if ! group cts route eco; then
  wait $early
  exit 1
fi

pids=""
for target in $CI_ROUTED_STAGES; do
  stage "$target" &
  pids="$pids $!"
done

status=0
for pid in $early $pids; do
  wait $pid || status=1
done
exit $status
