#!/usr/bin/env bash
set -uo pipefail
work=${1:?usage: tools/xcheck_sim.sh WORK [RTL_FOLDER]}
rtl=${2:-rtl}                     # takes the place of rtl/ in the files of design.json
threads=${SIM_THREADS:-4}
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
start=$SECONDS

files=$(python3 -c 'import json,sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") \
  || { echo "design.json unreadable"; echo "xcheck: FAIL"; exit 1; }

poppy sim --threads "$threads" -nospecify +define+FUNCTIONAL --top xcheck_tb tests/xcheck/xcheck_tb.sv $files \
  -v "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$models/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/sim.log" 2>&1
simulation=$?
grep -E "^read |^unknown|unknown in|^checked|XCHECK (PASS|FAIL)|not acknowledged|[Ee]rror" "$work/sim.log" | head -40

echo "xcheck: $((SECONDS - start)) s, RTL from $rtl/"
if [ $simulation -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/sim.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
