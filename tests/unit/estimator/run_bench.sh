#!/bin/bash
# Estimator core unit bench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/estimator
cases=$root/tests/unit/estimator/cases
mkdir -p $build

# Check the committed cases against the model
echo "run_bench: regenerating the cases from the model"
python3 $root/tests/unit/estimator/gen_cases.py --out $build/cases > $build/gen_cases.log
for file in $cases/*.hex; do
  cmp -s $file $build/cases/$(basename $file) || { echo "run_bench: $(basename $file) differs from the model's"; exit 1; }
done

# Build
echo "run_bench: building the bench"
files="tests/unit/estimator/gate_cell.sv rtl/clock_gate.sv rtl/split_multiplier.sv rtl/round_shift_right.sv
 rtl/mac_lane.sv rtl/lane_feed.sv rtl/update_unit.sv rtl/sequencer.sv rtl/estimator_core.sv
 rtl/regfile_narrow.sv rtl/regfile.sv rtl/best_taps.sv rtl/farrow_component.sv rtl/farrow.sv
 rtl/result_pack.sv tests/unit/estimator/estimator_tb.sv"
cd $root
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --assert --top-module estimator_tb -Mdir $build/obj_bench $files > $build/bench_build.log 2>&1 \
  || { grep -E "%Error" $build/bench_build.log | head -20; exit 1; }

# Run every case
failed=0
for file in $cases/*.hex; do
  name=$(basename $file .hex)
  if $build/obj_bench/Vestimator_tb +case=$file "$@" > $build/$name.log 2>&1 && tail -5 $build/$name.log | grep -q "^BENCH PASS"; then
    echo "run_bench: $name passed ($(grep -o 'tail.*' $build/$name.log))"
  else
    echo "run_bench: $name FAILED, see $build/$name.log"
    grep -E "estimator_tb: (result|hypothesis .* x)" $build/$name.log | head -5
    failed=1
  fi
done
# The bench must fail on a wrong expectation
if $build/obj_bench/Vestimator_tb +case=$cases/noise_free.hex +corrupt > $build/corrupt.log 2>&1 \
   && tail -5 $build/corrupt.log | grep -q "^BENCH PASS"; then
  echo "run_bench: a corrupted expectation passed"
  failed=1
else
  echo "run_bench: a corrupted expectation fails, as it must"
fi
[ $failed = 0 ] && echo "run_bench: all cases passed" || { echo "run_bench: failures"; exit 1; }
