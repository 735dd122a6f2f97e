From run r25 (commit 5f2593a), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.316     0          +0.221
func   typ_1p20V_25C    +1.630     0          +0.107
func   fast_1p32V_m40C  +1.893     0          +0.046
shift  slow_1p08V_125C  +1.726     0          +0.221
shift  typ_1p20V_25C    +3.859     0          +0.107
shift  fast_1p32V_m40C  +5.072     0          +0.046
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ============================================  =================================================  ======  ============  ==================
group         start                                         end                                                slack   logic levels  bound by
============  ============================================  =================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``               ``u_carrier.u_mixer.sin_operand[1][5]$_DFF_PP0_``  +2.492  1             logic depth
clk           ``u_regen.u_shaper.win_taps[34]$_DFF_PP0_``   ``u_regen.u_shaper.shp_u_i[8]$_DFF_PP0_``          +0.316  26            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[12]$_DFFE_PP_``  ``reg_rdata[12]``                                  +8.620  0             output port budget
path delay    ``u_regport.u_host.hold_addr[4]$_DFFE_PP_``   ``u_regport.u_access.nco_freq[0]$_DFFE_PP0P_``     +1.726  4             logic depth
============  ============================================  =================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ============================================  ==========================
limit        corner           pins over  worst pin                                     worst value
===========  ===============  =========  ============================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_res1_odd.u_macro/A_ADDR[5]``    0.3075 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_res1_odd.u_macro/A_ADDR[5]``    0.1679 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_raw1_odd.u_macro/A_DIN[6]``     0.107 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[20]``  44.42 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[20]``  40.12 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_res0_even.u_macro/A_DOUT[20]``  35.85 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_053137_/Y``                                8 (at most 8)
fanout       typ_1p20V_25C    0          ``_053137_/Y``                                8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_053137_/Y``                                8 (at most 8)
===========  ===============  =========  ============================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      1.812         0.041      0.5
slow_1p08V_125C  clk_reg  0.4477        0.003      0.6
typ_1p20V_25C    clk      1.179         0.030      0.5
typ_1p20V_25C    clk_reg  0.2875        0.003      0.6
fast_1p32V_m40C  clk      0.8074        0.025      0.5
fast_1p32V_m40C  clk_reg  0.1971        0.003      0.6
===============  =======  ============  =========  =====

Over all registers: latency 1.812 ns and skew 0.175 ns at the slow corner, clock slew 63.2 ps at the typical corner.

Static IR drop (static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources):

===  =============================================================
net  drop
===  =============================================================
VDD  0.58717 % (at most 2), 7.05 mV at _053522_ (1470.72, 804.72)
VSS  0.57767 % (at most 2), 6.93 mV at _069194_ (1111.68, 763.853)
===  =============================================================

Power on the workload run (functional mode, typical corner): 107.8 mW, of which clock 22.4 mW, SRAMs 2.6 mW and leakage 0.020 mW.
