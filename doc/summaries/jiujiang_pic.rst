From run r07 (commit 991195e), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.847     0          +0.293
func   typ_1p20V_25C    +1.579     0          +0.168
func   fast_1p32V_m40C  +1.836     0          +0.091
shift  slow_1p08V_125C  +1.980     0          +0.293
shift  typ_1p20V_25C    +4.026     0          +0.168
shift  fast_1p32V_m40C  +5.184     0          +0.091
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ============================================  ===================================================  ======  ============  ==================
group         start                                         end                                                  slack   logic levels  bound by
============  ============================================  ===================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``               ``u_comb.u_fifo.entry[5][5]$_DFFE_PP0P_``            +3.096  1             logic depth
clk           ``u_regen.u_shaper.odd_q[0][2]$_DFF_PP0_``    ``u_regen.u_shaper.shp_u_q[26]$_DFF_PP0_``           +0.847  26            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[18]$_DFFE_PP_``  ``reg_rdata[18]``                                    +8.151  0             output port budget
path delay    ``u_regport.u_host.hold_addr[4]$_DFFE_PP_``   ``u_regport.g_user[0].u_user.code[14]$_DFFE_PP0P_``  +1.980  8             logic depth
============  ============================================  ===================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ===========================================  =========================
limit        corner           pins over  worst pin                                    worst value
===========  ===============  =========  ===========================================  =========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_res0_even.u_macro/A_ADDR[3]``  0.277 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_res0_odd.u_macro/A_ADDR[1]``   0.1623 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_res1_even.u_macro/A_DIN[15]``  0.09733 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  44.92 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  40.48 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  36.07 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_070088_/Y``                               8 (at most 8)
fanout       typ_1p20V_25C    0          ``_070088_/Y``                               8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_070088_/Y``                               8 (at most 8)
===========  ===============  =========  ===========================================  =========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      2.056         0.052      0.5
slow_1p08V_125C  clk_reg  0.5732        0.004      0.6
typ_1p20V_25C    clk      1.287         0.034      0.5
typ_1p20V_25C    clk_reg  0.3664        0.003      0.6
fast_1p32V_m40C  clk      0.8507        0.023      0.5
fast_1p32V_m40C  clk_reg  0.2517        0.003      0.6
===============  =======  ============  =========  =====

Over all registers: latency 2.056 ns and skew 0.153 ns at the slow corner, clock slew 60.4 ps at the typical corner.

Static IR drop, fed over every TopMetal1 pin shape of the net:

===  ========================================================================
net  drop
===  ========================================================================
VDD  0.071417 % (at most 2), 0.857 mV at _099555_ (682.558, 1017.24)
VSS  0.09325 % (at most 2), 1.12 mV at clkbuf_leaf_697_clk (2356.68, 823.663)
===  ========================================================================

Power on the workload run (functional mode, typical corner): 120.7 mW, of which clock 26.2 mW, SRAMs 2.6 mW and leakage 0.024 mW.
