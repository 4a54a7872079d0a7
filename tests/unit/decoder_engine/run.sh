#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/engine/unit"
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7"
cells="$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

mkdir -p "$build"
rm -f "$build"/*.log
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module decoder_engine_tb -Irtl -Mdir "$build" -o engine_tb \
  tests/unit/decoder_engine/decoder_engine_tb.sv tests/unit/decoder_engine/slot_memory.sv \
  rtl/decoder_engine.sv rtl/escalation_control.sv rtl/flip_pipeline.sv rtl/circulant_rotator.sv \
  rtl/syndrome_bank.sv rtl/weight_monitor.sv rtl/code_table.sv rtl/clock_gate.sv "$cells" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

python3 tests/unit/decoder_engine/extra_cases.py "$build/cases" > "$build/cases.log" 2>&1 \
  || { cat "$build/cases.log"; exit 1; }

failed=0
extra="cases=$build/cases"
for run in "case=workload" "case=soft" "case=soft seed=2 overlap=1 egress_wait=900" "case=limit clear=1" \
           "case=dr5" "case=dr7" "case=dr8" "case=mixed overlap=1 clear=2" "case=soft stall=4500" \
           "case=mixed stall=2700 order=26340157" "$extra case=single" "$extra case=zero_limit clear=1" \
           "$extra case=pair" "$extra case=pair seed=4 overlap=1"; do
  name=$(echo "$run" | sed 's|cases=[^ ]* ||' | tr ' =' '_-')
  set -- $(for word in $run; do printf '+%s ' "$word"; done)
  if "$build/engine_tb" "$@" > "$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log" \
     && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    echo "pass $run"
  else
    echo "FAIL $run"
    grep -m 10 "BENCH FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
echo "all runs passed"
