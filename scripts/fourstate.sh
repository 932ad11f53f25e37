#!/usr/bin/env bash
# Four-state reset simulation of nprach_top
set -u -o pipefail

usage() {
  echo "usage: $0 [--skip-reset rst_n|bus_rst_n|reg_rst_n] [--out DIR]" >&2
  exit 2
}

out_dir=build/fourstate
skip_reset=""
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-reset) [ $# -ge 2 ] || usage; skip_reset=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
    *) usage ;;
  esac
done

design=${DESIGN_JSON:-designs/nprach_top.json}
sram_models=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
cell_models=${CELL_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog}
run_seconds=${FOURSTATE_SECONDS:-60}
run_name=${skip_reset:-all_resets}
mkdir -p "$out_dir"

# list the RTL and the macro models
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' "$design"); do
  models="$models $sram_models/$macro.v"
done
for file in $rtl $models "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "fourstate: missing $file"; echo "fourstate: FAIL compile"; exit 1; }
done

# compile
echo "fourstate: compiling $(echo $rtl | wc -w) RTL files with the kit's behavioural SRAM models"
# The cell models are read as libraries, so only the clock gate cell is elaborated.
if ! iverilog -g2012 -DFUNCTIONAL -o "$out_dir/fourstate.vvp" -s fourstate_tb \
    tb/fourstate_tb.sv $rtl $models -l "$cell_models/sg13g2_stdcell.v" -l "$cell_models/sg13g2_udp.v" \
    > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry:" "$out_dir/compile.log" | head -40
  echo "fourstate: FAIL compile, see $out_dir/compile.log"
  exit 1
fi

# Accept only the known notes: ignored specify paths of the cell models and a wider always_comb sensitivity.
# Any other construct that Icarus leaves out could change the result.
other=$(grep "sorry:" "$out_dir/compile.log" | grep -v -e "ifnone with an edge-sensitive path" \
  -e "constant selects in always_\* processes")
if [ -n "$other" ]; then
  echo "$other" | head -20
  echo "fourstate: FAIL compile, unsupported constructs"
  exit 1
fi
echo "fourstate: compiled, $(grep -c "sorry:" "$out_dir/compile.log") known sorry notes in $out_dir/compile.log"

# simulate
plusargs=()
[ -n "$skip_reset" ] && plusargs+=("+skip_reset=$skip_reset")
log="$out_dir/$run_name.log"
echo "fourstate: running ($run_name), log in $log"
timeout "$run_seconds" vvp -n "$out_dir/fourstate.vvp" "${plusargs[@]}" 2>&1 | tee "$log"
status=$?
if [ "$status" -eq 124 ]; then
  echo "fourstate: FAIL time-out after $run_seconds s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "fourstate: FAIL vvp exit status $status"
  exit 1
fi

# demand the verdict
if grep -q "^fourstate: PASS$" "$log"; then
  exit 0
fi
grep -q "^fourstate: FAIL" "$log" || echo "fourstate: FAIL no verdict line in $log"
exit 1
