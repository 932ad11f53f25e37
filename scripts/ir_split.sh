#!/usr/bin/env bash
# IR drop split driver

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${IR_OUT:?IR_OUT is not set}
mkdir -p "$out"

status=0
reasons=""
for level in "$@"; do
  # Pick the level's database, views and limit
  case $level in
    part)
      odb=${PART_ODB:?}; sdc=${PART_SDC:?}; libs=${PART_LIBS:?}; limit=${IR_PART_LIMIT_PCT:?} ;;
    top)
      odb=${TOP_ODB:?}; sdc=${TOP_SDC:?}; libs=${TOP_LIBS:?}; limit=${IR_TOP_LIMIT_PCT:?} ;;
    *)
      echo "ir-split: FAIL unknown level $level"; exit 1 ;;
  esac
  rm -rf "${out:?}/$level"
  mkdir -p "$out/$level"

  # Run one OpenROAD session per level
  echo "ir-split: running $level, log in $out/$level/openroad.log"
  start=$(date +%s)
  IR_LEVEL=$level IR_ODB=$odb IR_SDC=$sdc IR_LIBS=$libs IR_LIMIT_PCT=$limit IR_OUT=$out/$level \
  IR_PART_POWER=$out/part/power.txt \
    timeout "${IR_TIMEOUT:-1800}" openroad -no_init -no_splash -exit -threads "${IR_THREADS:-2}" \
    "$here/ir_split.tcl" > "$out/$level/openroad.log" 2>&1
  code=$?
  grep '^ir-split:' "$out/$level/openroad.log" | grep -v ' PASS$\| FAIL '
  echo "ir-split: $level took $(( $(date +%s) - start )) s"

  # Judge the session
  if [ $code -ne 0 ]; then
    status=1
    reason=$(grep -h -m1 '^ir-split: FAIL' "$out/$level/openroad.log" | sed 's/^ir-split: FAIL //')
    [ -n "$reason" ] || reason="$level: openroad exited with $code, $(grep -h -m1 '^\[ERROR' "$out/$level/openroad.log")"
    reasons="$reasons${reasons:+, }$reason"
  elif ! grep -q "^ir-split: $level PASS" "$out/$level/openroad.log"; then
    status=1
    reasons="$reasons${reasons:+, }$level: no verdict in $out/$level/openroad.log"
  fi
done

# Print the table of every level run
{
  printf '%-6s %-4s %-15s %9s %8s %7s %s\n' level net load "drop mV" "percent" limit result
  for level in "$@"; do
    [ -f "$out/$level/table.txt" ] && cat "$out/$level/table.txt"
  done
} > "$out/table.txt"
cat "$out/table.txt"

if [ $status -ne 0 ]; then
  echo "ir-split: FAIL $reasons"
  exit 1
fi
echo "ir-split: PASS"
