#!/usr/bin/env bash
# RTL bench of nprach_top from random starts
#
# Builds the top's RTL bench with Verilator and runs it with every register, memory and uninitialised bench
# variable set to random values at time 0 (+verilator+rand+reset+2), once for each Verilator seed. A run
# passes when its last printed line is BENCH PASS. Any failed run, a failed build or a missing file fails the
# script. RTL_ROOT points at another checkout's RTL, which is how the check is shown failing on an older RTL.
set -u -o pipefail

out_dir=${RANDOM_START_OUT:-build/random_start}
seeds=${RANDOM_START_SEEDS:-"1 2 3 4 5 6"}
tests=${RANDOM_START_TESTS:-"+test=workload"}
rtl_root=${RTL_ROOT:-.}
design=designs/nprach_top.json
sram_models=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
mkdir -p "$out_dir"

fail() { echo "random_start: FAIL $*"; exit 1; }

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design" "$rtl_root") || fail "cannot read $design"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "cannot read the clock period of $design"
models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
models="$models $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/models/sg13g2_slgcp_1.sv"
for file in $rtl $bench $models; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator not found"

echo "random_start: building the bench from $(echo $rtl | wc -w) RTL files under $rtl_root"
rm -rf "$out_dir/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out_dir/obj" --top-module nprach_tb -o bench -j 4 $models $rtl $bench > "$out_dir/build.log" 2>&1; then
  grep %Error "$out_dir/build.log" | head -20
  fail "build, see $out_dir/build.log"
fi

passed=0
failed=0
for test in $tests; do
  for seed in $seeds; do
    name="${test#+}_seed$seed"
    log="$out_dir/$name.log"
    timeout 300 "$out_dir/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed $test +period_ns=$period \
      > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "random_start: pass $test from random seed $seed"
    else
      failed=$((failed + 1))
      echo "random_start: fail $test from random seed $seed (exit $status, $(grep -c ' ERROR ' "$log") errors, see $log)"
      grep ' ERROR ' "$log" | head -n 2
    fi
  done
done

echo "random_start: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ] || exit 1
