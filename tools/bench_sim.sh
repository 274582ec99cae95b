#!/bin/bash
# Top-level testbench runs in poppy
# Usage: tools/bench_sim.sh DESIGN_JSON OUT_DIR [RUN...]
# Runs every plusargs entry of the design file's bench, or the runs named, in four states, from
# the project's root as the sign-off does, and passes when every run ends with BENCH PASS.
set -u

design=${1:?design file}
out=${2:?output folder}
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$out"

# Sources, the kit's cell and SRAM models and the runs from the design file
python3 - "$design" "$out" "$cells" "$macros" "$@" <<'EOF' || { echo "bench sim: $design unreadable"; exit 1; }
import json
import os
import sys

design_file, out, cells, macros, *only = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
with open(os.path.join(out, "files.f"), "w") as stream:
    stream.write(f"+define+FUNCTIONAL\n-v {cells}/sg13g2_stdcell.v\n-v {cells}/sg13g2_udp.v\n")
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                 "RM_IHPSG13_1P_core_behavioral_bm_bist"):
        stream.write(f"-v {macros}/{name}.v\n")
    for path in design.get("inc", []) + bench.get("inc", []):
        stream.write(f"+incdir+{path}\n")
    for path in design["files"] + bench["files"]:
        stream.write(path + "\n")
runs = [entry for entry in bench["plusargs"]
        if not only or any(f"+test={name}" in entry.split() for name in only)]
with open(os.path.join(out, "runs.txt"), "w") as stream:
    stream.write(f"{bench['top']}\n{bench.get('timescale', '1ns/1ps')}\n")
    stream.write("".join(entry + "\n" for entry in runs))
EOF
for file in $(grep -v '^+' "$out/files.f" | sed 's/^-v //'); do
  if [ ! -f "$file" ]; then
    echo "bench sim: $file is missing"
    exit 1
  fi
done
top=$(sed -n 1p "$out/runs.txt")
timescale=$(sed -n 2p "$out/runs.txt")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# One simulation a run, all from one cached build
failed=0
count=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  name=$(echo "$plusargs" | sed -nE 's/.*\+test=([A-Za-z0-9_]+).*/\1/p')
  name=${name:-run$count}
  log="$out/run.$name.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$out/files.f" --top "$top" --timescale "$timescale" --seed 1 \
    --build-threads 4 --cache "$out/cache" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q '^BENCH FAIL' "$log"; then
    echo "bench sim: $name pass, $seconds s"
  else
    echo "bench sim: $name FAIL (exit code $status, $seconds s), log in $log"
    grep -E '^BENCH FAIL|Error|error' "$log" | head -5
    failed=$((failed + 1))
  fi
done < <(tail -n +3 "$out/runs.txt")

if [ $count -eq 0 ]; then
  echo "bench sim: FAIL, no run selected"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "bench sim: FAIL, $failed of $count runs"
  exit 1
fi
echo "bench sim: PASS, $count runs"
