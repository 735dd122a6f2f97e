From run r24 (commit a96d723), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.263     0          +0.233
func   typ_1p20V_25C    +1.600     0          +0.126
func   fast_1p32V_m40C  +1.865     0          +0.062
shift  slow_1p08V_125C  +2.761     0          +0.233
shift  typ_1p20V_25C    +4.533     0          +0.126
shift  fast_1p32V_m40C  +5.498     0          +0.062
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ==============================================  ===================================================  ======  ============  ==================
group         start                                           end                                                  slack   logic levels  bound by
============  ==============================================  ===================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``                 ``u_desp.u_s2_lane1.g_finger[3].cq_q[3]$_DFF_PP0_``  +2.601  1             logic depth
clk           ``u_regen.u_shaper.win_weights[10]$_DFF_PP0_``  ``u_regen.u_shaper.shp_u_i[12]$_DFF_PP0_``           +0.263  31            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[23]$_DFFE_PP_``    ``reg_rdata[23]``                                    +8.629  0             output port budget
path delay    ``u_regport.u_host.hold_addr[6]$_DFFE_PP_``     ``u_regport.u_access.read_data[11]$_DFFE_PP_``       +2.761  8             logic depth
============  ==============================================  ===================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ===========================================  ==========================
limit        corner           pins over  worst pin                                    worst value
===========  ===============  =========  ===========================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[6]``   0.3376 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[6]``   0.1905 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_raw1_even.u_macro/A_DIN[6]``   0.1152 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[15]``  44.51 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[15]``  40.12 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[15]``  35.75 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_053236_/Y``                               8 (at most 8)
fanout       typ_1p20V_25C    0          ``_053236_/Y``                               8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_053236_/Y``                               8 (at most 8)
===========  ===============  =========  ===========================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      1.99          0.051      0.5
slow_1p08V_125C  clk_reg  0.4558        0.003      0.6
typ_1p20V_25C    clk      1.26          0.033      0.5
typ_1p20V_25C    clk_reg  0.2914        0.004      0.6
fast_1p32V_m40C  clk      0.8417        0.026      0.5
fast_1p32V_m40C  clk_reg  0.1986        0.004      0.6
===============  =======  ============  =========  =====

Over all registers: latency 1.990 ns and skew 0.189 ns at the slow corner, clock slew 64.4 ps at the typical corner.

Static IR drop (static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources):

===  =====================================================================
net  drop
===  =====================================================================
VDD  0.62017 % (at most 2), 7.44 mV at clkbuf_3_1_0_clk (1137.36, 730.047)
VSS  0.60417 % (at most 2), 7.25 mV at _068403_ (1122.35, 733.072)
===  =====================================================================

Power on the workload run (functional mode, typical corner): 108.2 mW, of which clock 22.7 mW, SRAMs 2.6 mW and leakage 0.020 mW.
