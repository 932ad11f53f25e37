#!/usr/bin/env bash
# make signoff: both levels from committed files to sign-off and hand-off, with the time of each stage
#
# The partition is built first. Its sign-off, own checks and release run then go beside the top's build, since
# the top needs only the partition's views and GDS. The strict antenna check of the top's merged GDS and the pin
# antenna check (over half an hour each) go beside everything after the top's build. The top's sign-off follows; then its release run goes beside
# its own checks and the hand-off views, which read the sign-off's parasitics. The sign-off runs renew
# runs/signoff.csv (--record); the release runs ('signoff run --release') write to build/signoff_release/, and
# their verdicts count as the stage's exit status.
# Every stage runs even when an earlier one fails, where its inputs exist; the script fails at the end if any
# stage did. Each stage's log and the times are in build/signoff_logs/. Thread counts are pinned in each
# level's config.mk (flow) and by the sign-off tool.

set -u
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
times=$logs/times.txt
: > "$times"
rm -f "$logs/failed"

step() {
  local name=$1
  local start status
  start=$(date +%s)
  echo "signoff: $name started at $(date -u +%H:%M:%S)"
  make --no-print-directory "$name" SIGNOFF_FLAGS=--record > "$logs/$name.log" 2>&1
  status=$?
  echo "$name $(( $(date +%s) - start )) s, exit status $status" >> "$times"
  echo "signoff: $name ended after $(( $(date +%s) - start )) s with exit status $status"
  [ "$status" -eq 0 ] || echo "$name" >> "$logs/failed"
  return "$status"
}

total_start=$(date +%s)
if step part-gds; then
  { step signoff-part; step own-checks-part; step signoff-release-part; } &
  part_checks=$!
  if step top-gds; then
    step antenna-strict-top &
    top_antenna=$!
    step antenna-pins-top &
    top_pins=$!
    wait "$part_checks"
    step signoff-top
    step signoff-release-top &
    top_release=$!
    step own-checks-top
    step handoff
    wait "$top_release"
    wait "$top_antenna"
    wait "$top_pins"
  else
    wait "$part_checks"
  fi
fi
echo "total $(( $(date +%s) - total_start )) s" >> "$times"
cat "$times"
if [ -s "$logs/failed" ]; then
  echo "signoff: failed in: $(tr '\n' ' ' < "$logs/failed")"
  exit 1
fi
echo "signoff: every stage ended with exit status 0"
