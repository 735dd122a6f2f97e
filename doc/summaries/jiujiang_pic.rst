From run r24 (commit a96d723), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.432     0          +0.232
func   typ_1p20V_25C    +1.640     0          +0.125
func   fast_1p32V_m40C  +1.888     0          +0.062
shift  slow_1p08V_125C  +3.015     0          +0.232
shift  typ_1p20V_25C    +4.665     0          +0.125
shift  fast_1p32V_m40C  +5.573     0          +0.062
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ==============================================  ==========================================================  ======  ============  ==================
group         start                                           end                                                         slack   logic levels  bound by
============  ==============================================  ==========================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``                 ``u_desp.u_s2_lane1.g_finger[3].cq_q[3]$_DFF_PP0_``         +2.715  1             logic depth
clk           ``u_regen.u_shaper.win_weights[10]$_DFF_PP0_``  ``u_regen.u_shaper.shp_u_i[12]$_DFF_PP0_``                  +0.432  31            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[23]$_DFFE_PP_``    ``reg_rdata[23]``                                           +8.657  0             output port budget
path delay    ``u_regport.u_host.hold_addr[0]$_DFFE_PP_``     ``u_regport.g_user[2].u_user.frame_offset[4]$_DFFE_PP0P_``  +3.015  7             logic depth
============  ==============================================  ==========================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ============================================  ==========================
limit        corner           pins over  worst pin                                     worst value
===========  ===============  =========  ============================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[26]``   0.3308 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[26]``   0.1787 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[26]``   0.1039 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[26]``  36.49 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[26]``  33.04 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[26]``  29.62 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_053236_/Y``                                8 (at most 8)
fanout       typ_1p20V_25C    0          ``_053236_/Y``                                8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_053236_/Y``                                8 (at most 8)
===========  ===============  =========  ============================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      1.889         0.051      0.5
slow_1p08V_125C  clk_reg  0.4488        0.003      0.6
typ_1p20V_25C    clk      1.198         0.029      0.5
typ_1p20V_25C    clk_reg  0.2875        0.004      0.6
fast_1p32V_m40C  clk      0.8035        0.024      0.5
fast_1p32V_m40C  clk_reg  0.1964        0.004      0.6
===============  =======  ============  =========  =====

Over all registers: latency 1.889 ns and skew 0.182 ns at the slow corner, clock slew 60.0 ps at the typical corner.

Static IR drop (static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources):

===  =====================================================================
net  drop
===  =====================================================================
VDD  0.61125 % (at most 2), 7.33 mV at clkbuf_3_1_0_clk (1137.36, 730.047)
VSS  0.59575 % (at most 2), 7.15 mV at clkbuf_3_1_0_clk (1137.36, 732.93)
===  =====================================================================

Power on the workload run (functional mode, typical corner): 106.8 mW, of which clock 22.0 mW, SRAMs 2.6 mW and leakage 0.020 mW.
