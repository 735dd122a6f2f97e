#!/usr/bin/env bash
set -uo pipefail
netlist=${1:?usage: tools/scan_sim.sh NETLIST WORK}
work=${2:?usage: tools/scan_sim.sh NETLIST WORK}
threads=${SIM_THREADS:-4}
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$1"
  echo "scan-sim: FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -f "$work/chains.f" "$work/chains.rpt" "$work/sim.log"
[ -n "${CELL_LIB_SLOW:-}" ] || fail "CELL_LIB_SLOW is not set (tools/flow.mk exports it)"

# CHAINS FROM THE NETLIST
python3 tests/scan/scan_chains.py --netlist "$netlist" --liberty $CELL_LIB_SLOW ${MACRO_LIBS_SLOW:-} \
  --clocks clk=8,clk_reg=1 --args "$work/chains.f" --report "$work/chains.rpt" --order "$work/chains.order"
trace=$?
[ -s "$work/chains.f" ] || fail "no chain data"

# CELL MODELS
# The kit's models have no delay without their specify blocks. A copy with
# 0.1 ns on every flop output keeps a flop on a deeper clock branch from taking
# its neighbour's new value in the same time step.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
grep -q 'buf #(0.1) (Q,' "$work/cells.v" || fail "flop outputs not found in the cell models"

# SIMULATION
poppy sim --threads "$threads" -nospecify +define+FUNCTIONAL --top scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$netlist" \
  -v "$work/cells.v" -v "$models/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -v "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -f "$work/chains.f" > "$work/sim.log" 2>&1
simulation=$?
grep -E "^chain |SCAN (PASS|FAIL)|Error|error" "$work/sim.log" | head -40

echo "scan-sim: $((SECONDS - start)) s, netlist $netlist"
if [ $trace -ne 0 ] || [ $simulation -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  echo "scan-sim: FAIL"
  exit 1
fi
echo "scan-sim: PASS"
