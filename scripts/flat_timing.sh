#!/bin/bash
# Flat timing of nprach_top
set -u -o pipefail

flat_dir=${FLAT_DIR:?}
platform=${PLATFORM_DIR:?}
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/.."

fail() {
  echo "flat-timing: FAIL ($*)"
  exit 1
}

# Run one mode at one corner in a session of its own
if [ "${1:-}" = "--session" ]; then
  mode=$2
  corner=$3
  case $corner in
    slow) cells=sg13g2_stdcell_slow_1p08V_125C; srams=slow_1p08V_125C ;;
    fast) cells=sg13g2_stdcell_fast_1p32V_m40C; srams=fast_1p32V_m55C ;;
  esac
  spef_top=TOP_SPEF_$corner
  spef_part=PART_SPEF_$corner
  log=$flat_dir/${mode}_$corner.log
  FLAT_LIBERTY="$platform/lib/$cells.lib $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$srams.lib
    $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$srams.lib" \
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$flat_dir \
  TOP_SPEF=${!spef_top} PART_SPEF=${!spef_part} \
    timeout --kill-after=60 "${FLAT_TIMEOUT:?}" \
    sta -no_init -no_splash -threads "${FLAT_THREADS:?}" -exit "$here/flat_timing.tcl" 2>&1 \
    | tee "$log" | grep --line-buffered '^flat-timing '
  status=${PIPESTATUS[0]}
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    printf 'error\ttimed out after %s s\n' "$FLAT_TIMEOUT" > "$flat_dir/${mode}_$corner.summary"
  fi
  exit 0
fi

mkdir -p "$flat_dir"
rm -f "$flat_dir"/*.summary "$flat_dir"/*.rpt

# Write a netlist, and estimated parasitics if asked, from a database
from_database() {
  local odb=$1 stem=$2 estimate=$3
  [ -s "$odb" ] || fail "missing database $odb"
  echo "flat-timing: writing $stem from $odb"
  cat > "$flat_dir/$stem.write.tcl" <<EOF
foreach library {$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib} {
  read_liberty \$library
}
read_db $odb

# Leave out fillers and decaps, which have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signal 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!\$signal} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $flat_dir/$stem.v

if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $flat_dir/$stem.estimate.spef
}
EOF
  openroad -no_splash -no_init -threads 2 -exit "$flat_dir/$stem.write.tcl" > "$flat_dir/$stem.write.log" 2>&1 \
    || fail "openroad could not write $stem from $odb, see $flat_dir/$stem.write.log"
}

estimate=0
[ "${FLAT_PARASITICS:?}" = estimate ] && estimate=1
if [ -z "${TOP_NETLIST:-}" ] || [ $estimate = 1 ]; then
  from_database "${TOP_ODB:?}" nprach_top $estimate
  [ -n "${TOP_NETLIST:-}" ] || export TOP_NETLIST=$flat_dir/nprach_top.v
fi
if [ -z "${PART_NETLIST:-}" ] || [ $estimate = 1 ]; then
  from_database "${PART_ODB:?}" nprach_part $estimate
  [ -n "${PART_NETLIST:-}" ] || export PART_NETLIST=$flat_dir/nprach_part.v
fi

# Stand the placement estimate in for every corner's extraction
if [ $estimate = 1 ]; then
  export TOP_SPEF_slow=$flat_dir/nprach_top.estimate.spef TOP_SPEF_fast=$flat_dir/nprach_top.estimate.spef
  export PART_SPEF_slow=$flat_dir/nprach_part.estimate.spef PART_SPEF_fast=$flat_dir/nprach_part.estimate.spef
fi
export TOP_SPEF_slow TOP_SPEF_fast PART_SPEF_slow PART_SPEF_fast FLAT_TIMEOUT FLAT_THREADS

# Time both modes at both corners
started=$(date +%s)
printf '%s\n' "func slow" "shift slow" "func fast" "shift fast" \
  | xargs -P "${FLAT_JOBS:?}" -L 1 "$0" --session
elapsed=$(( $(date +%s) - started ))

# Tabulate the sessions
verdict=PASS
printf '\n%-6s %-5s %9s %11s %6s %9s %11s %6s %10s %10s %10s %10s %6s\n' mode corner "setup WS" "setup TNS" fail \
  "hold WS" "hold TNS" fail "cross set" "cross hold" "in setup" "in hold" "time"
for pair in "func slow" "shift slow" "func fast" "shift fast"; do
  set -- $pair
  summary=$flat_dir/$1_$2.summary
  if [ ! -s "$summary" ]; then
    printf '%-6s %-5s error: no summary, see %s\n' "$1" "$2" "$flat_dir/$1_$2.log"
    verdict=FAIL
    continue
  fi
  IFS=$'\t' read -r status setup_ws setup_tns setup_fail hold_ws hold_tns hold_fail cross_setup cross_hold \
    in_setup in_hold lost partial seconds < "$summary"
  if [ "$status" = error ]; then
    printf '%-6s %-5s error: %s\n' "$1" "$2" "$setup_ws"
    verdict=FAIL
    continue
  fi
  [ "$status" = met ] || verdict=FAIL
  printf '%-6s %-5s %9s %11s %6s %9s %11s %6s %10s %10s %10s %10s %5ss\n' "$1" "$2" "$setup_ws" "$setup_tns" \
    "$setup_fail" "$hold_ws" "$hold_tns" "$hold_fail" "$cross_setup" "$cross_hold" "$in_setup" "$in_hold" "$seconds"
done
echo "slack in ns, reports and logs in $flat_dir, $elapsed s in all"
echo "flat-timing: $verdict"
[ $verdict = PASS ]
