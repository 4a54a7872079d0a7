#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/periph
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $models/asap7sc7p5t_OA_RVT_TT_201020.v"

for model in $cells; do
  if [ ! -f "$model" ]; then
    echo "FAIL: cell models not found at $model"
    exit 1
  fi
done

cd "$root"

common="rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv"
declare -A sources=(
  [apb_crossing_tb]="$common rtl/apb_registers.sv rtl/cdc_handshake.sv rtl/config_cdc.sv rtl/status_cdc.sv"
  [ingest_tb]="$common rtl/sram_64x256.sv rtl/codeword_slot.sv rtl/ingest_merge.sv tb/models/fakeram7_64x256.sv"
  [egress_tb]="$common rtl/sram_64x256.sv rtl/codeword_slot.sv rtl/egress.sv tb/models/fakeram7_64x256.sv"
)

failed=0
for bench in apb_crossing_tb ingest_tb egress_tb; do
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
       --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
       "tests/unit/periphery/$bench.sv" ${sources[$bench]} $cells > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench/build.log"
    failed=1
    continue
  fi
  # once from zeros and once from a random start
  for start in zero random; do
    options=""
    if [ $start = random ]; then
      options="+verilator+rand+reset+2 +verilator+seed+7"
    fi
    log="$build/$bench/run_$start.log"
    "$build/$bench/$bench" $options "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
      echo "$(grep "^PASS" "$log"), $start start"
    else
      echo "FAIL $bench, $start start: exit $status, see $log"
      grep -E "ERROR|FAIL|%Error" "$log" | head -5
      failed=1
    fi
  done
done

exit $failed
