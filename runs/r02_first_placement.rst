First placement at 12 fingers
=============================

The flow through placement (``make place``) on commit ``8358084``, run by
``.ci/run`` in a clean clone, placed the 12-finger design on the designed
floorplan with scan flops swapped in, nine chains stitched by location and the
RTL's clock gates in place. Timing is at the slow corner with 5% derate and
3% setup uncertainty, before the clock tree.

==========================  ==========================================
figure                      value
==========================  ==========================================
die                         2426.76 x 1617.84 um (3:2)
utilization at floorplan    52.04%
scan chains                 8 x 2132..2133 flops on clk, 123 on clk_reg
setup WNS, functional       +0.161 ns
setup TNS                   0
floorplan and scan check    PASS, 0 failed
equivalence with the RTL    equivalent
early sign-off              sdc 23/23, constrained 19/19, exceptions 3/3
==========================  ==========================================

The worst functional paths, from ``build/jiujiang_pic/placed.worst_paths.rpt``::

   slack    cells logic  startpoint -> endpoint
   0.161    25    25  u_regen.u_shaper.even_q[0][1] -> u_regen.u_shaper.shp_u_q[23]
   0.357    32    25  u_regen.x_chip[1] -> u_regen.u_select.sel_user[0]
   0.471     3     1  u_chipbuf.u_code.u_macro/A_CLK -> u_chipbuf.code_rdata[7]
   0.511    34    29  u_chipbuf.res_odd_sel[2] -> u_regen.u_rmw.half_word1[5]
   0.515    40    36  u_carrier.u_nco.phase_last[0] -> u_carrier.u_nco.sin_value[4]

The flow times ``test_mode`` as an input, so that its tree is buffered, and
its recovery paths to the reset pins show +0.001 ns. Sign-off holds
``test_mode`` at 0 in both modes, so these paths are not timed there.

The placement target of the trial netlist (WNS no worse than -0.36 ns) is met.
The reserve of about 0.3 ns that the plan keeps for the kit update is not:
the regenerator's shaper and window select are being pipelined further.
