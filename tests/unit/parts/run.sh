#!/bin/bash
# Estimator parts unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/parts
clock_gate=$root/rtl/clock_gate.sv
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
failed=0
start=$(date +%s)

# Build and run one testbench
run_bench() {
  local name=$1
  shift
  local sources=$1
  shift
  echo "run: building ${name}_tb"
  if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal \
      --top-module "${name}_tb" -Mdir "$build/obj_$name" \
      -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" "$clock_gate" $sources "$root/tests/unit/parts/${name}_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "run: ${name}_tb does not build, see $build/$name.build.log"
    failed=1
    return
  fi
  echo "run: running ${name}_tb $*"
  (cd "$root" && "$build/obj_$name/V${name}_tb" "$@") > "$build/$name.log" 2>&1
  grep -E '^[a-z_]+_tb:|MISMATCH|ERROR|BENCH' "$build/$name.log"
  if [ "$(grep -v '^- ' "$build/$name.log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)" != "BENCH PASS" ]; then
    echo "run: ${name}_tb failed"
    failed=1
  fi

  # Run again with one expectation wrong, which must fail
  echo "run: running ${name}_tb $* +wrong"
  (cd "$root" && "$build/obj_$name/V${name}_tb" "$@" +wrong) > "$build/$name.wrong.log" 2>&1
  grep -E 'MISMATCH|BENCH' "$build/$name.wrong.log" | head -3
  if [ "$(grep -v '^- ' "$build/$name.wrong.log" | grep -E 'BENCH (PASS|FAIL)' | tail -1 | cut -d' ' -f1-2)" != "BENCH FAIL" ]; then
    echo "run: ${name}_tb passed with a wrong expectation"
    failed=1
  else
    echo "run: ${name}_tb fails with a wrong expectation, as it must"
  fi
}

# Check the sources outside this folder
for file in "$clock_gate" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "run: $file is missing"
    exit 1
  fi
done

# Make the vectors
python3 "$root/tests/unit/parts/result_vectors.py" "$build/result_vectors.hex" || failed=1
python3 "$root/tests/unit/parts/farrow_vectors.py" "$build/farrow_vectors.txt" || failed=1

# Run the testbenches
run_bench regfile "$root/rtl/regfile_narrow.sv $root/rtl/regfile.sv"
run_bench best_taps "$root/rtl/best_taps.sv"
run_bench result_pack "$root/rtl/result_pack.sv" "+vectors=$build/result_vectors.hex"
run_bench farrow "$root/rtl/farrow_component.sv $root/rtl/farrow.sv" "+vectors=$build/farrow_vectors.txt"
run_bench mac_lane "$root/rtl/mac_lane.sv"

# Check the model
python3 "$root/tests/unit/parts/farrow_error.py" || failed=1
python3 "$root/tests/unit/parts/host_check.py" || failed=1

echo "run: finished after $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "run: FAIL"
  exit 1
fi
echo "run: PASS"
