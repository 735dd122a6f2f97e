From run r26 (commit 11a2824), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.526     0          +0.245
func   typ_1p20V_25C    +1.719     0          +0.134
func   fast_1p32V_m40C  +1.939     0          +0.066
shift  slow_1p08V_125C  +1.794     0          +0.245
shift  typ_1p20V_25C    +3.957     0          +0.134
shift  fast_1p32V_m40C  +5.161     0          +0.066
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ============================================  ============================================================  ======  ============  ==================
group         start                                         end                                                           slack   logic levels  bound by
============  ============================================  ============================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``               ``u_regen.g_lane[0].u_multiplier.mul_products[6]$_DFF_PP0_``  +2.745  1             logic depth
clk           ``u_chipbuf.res_dout_q[3][21]$_DFF_PP0_``     ``u_regen.u_rmw.regen_wr_data1[18]$_DFFE_PP0P_``              +0.526  25            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[15]$_DFFE_PP_``  ``reg_rdata[15]``                                             +8.391  0             output port budget
path delay    ``u_regport.u_host.hold_addr[7]$_DFFE_PP_``   ``u_regport.g_user[0].u_user.weight_d[7]$_DFFE_PP0P_``        +1.794  8             logic depth
============  ============================================  ============================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ===========================================  ==========================
limit        corner           pins over  worst pin                                    worst value
===========  ===============  =========  ===========================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_raw0_even.u_macro/A_ADDR[3]``  0.2882 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_raw0_even.u_macro/A_REN``      0.163 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_raw0_even.u_macro/A_REN``      0.1072 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  45.56 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  41.11 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  36.69 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_053316_/Y``                               8 (at most 8)
fanout       typ_1p20V_25C    0          ``_053316_/Y``                               8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_053316_/Y``                               8 (at most 8)
===========  ===============  =========  ===========================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      1.72          0.055      0.5
slow_1p08V_125C  clk_reg  0.4918        0.003      0.6
typ_1p20V_25C    clk      1.099         0.034      0.5
typ_1p20V_25C    clk_reg  0.3137        0.005      0.6
fast_1p32V_m40C  clk      0.7453        0.027      0.5
fast_1p32V_m40C  clk_reg  0.2124        0.006      0.6
===============  =======  ============  =========  =====

Over all registers: latency 1.720 ns and skew 0.179 ns at the slow corner, clock slew 62.4 ps at the typical corner.

Static IR drop (static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources):

===  ========================================================================
net  drop
===  ========================================================================
VDD  0.60967 % (at most 2), 7.32 mV at clkbuf_leaf_241_clk (907.18, 828.311)
VSS  0.59467 % (at most 2), 7.14 mV at clkbuf_leaf_249_clk (815.404, 755.623)
===  ========================================================================

Power on the workload run (functional mode, typical corner): 108.4 mW, of which clock 22.7 mW, SRAMs 2.6 mW and leakage 0.020 mW.
