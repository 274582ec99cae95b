#!/bin/bash
# Four-state simulation of the RTL in poppy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOURSTATE_DIR:-$root/build/checks/fourstate}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Sources from design.json and the kit's models
rtl=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
  echo "fourstate: design.json unreadable"
  exit 1
}
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  for name in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "-v $macros/$name.v"
  done
  for file in $rtl; do
    echo "$root/$file"
  done
  echo "$root/tests/fourstate/fourstate_tb.sv"
} > "$build/files.f"
for file in $(grep -v '^+' "$build/files.f" | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then
    echo "fourstate: $file is missing"
    exit 1
  fi
done

# Compile and run at once
echo "fourstate: simulating, log in $build/sim.log"
start=$(date +%s)
timeout 900 poppy sim -f "$build/files.f" --top fourstate_tb --timescale 1ns/1ps --seed 1 \
  --build-threads 4 --cache "$build/cache" "$@" > "$build/sim.log" 2>&1
status=$?
grep '^fourstate:' "$build/sim.log"
echo "fourstate: simulator exit code $status after $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || [ "$(grep '^fourstate:' "$build/sim.log" | tail -1)" != "fourstate: PASS" ]; then
  echo "fourstate: FAIL"
  exit 1
fi
