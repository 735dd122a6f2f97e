From run r26 (commit 11a2824), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.687     0          +0.240
func   typ_1p20V_25C    +1.744     0          +0.131
func   fast_1p32V_m40C  +1.953     0          +0.065
shift  slow_1p08V_125C  +2.063     0          +0.240
shift  typ_1p20V_25C    +4.098     0          +0.131
shift  fast_1p32V_m40C  +5.245     0          +0.065
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ============================================  ============================================================  ======  ============  ==================
group         start                                         end                                                           slack   logic levels  bound by
============  ============================================  ============================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``               ``u_regen.g_lane[0].u_multiplier.mul_products[6]$_DFF_PP0_``  +2.879  1             logic depth
clk           ``u_chipbuf.u_code.u_macro``                  ``u_chipbuf.code_rdata[10]$_DFF_PP0_``                        +0.687  0             SRAM read data
clk_reg       ``u_regport.u_host.reg_rdata[15]$_DFFE_PP_``  ``reg_rdata[15]``                                             +8.446  0             output port budget
path delay    ``u_regport.u_host.hold_addr[7]$_DFFE_PP_``   ``u_regport.g_user[0].u_user.code[22]$_DFFE_PP0P_``           +2.063  8             logic depth
============  ============================================  ============================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ===========================================  ==========================
limit        corner           pins over  worst pin                                    worst value
===========  ===============  =========  ===========================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_raw0_even.u_macro/A_ADDR[3]``  0.2606 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_raw0_even.u_macro/A_REN``      0.1465 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_raw0_even.u_macro/A_REN``      0.09747 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  39.94 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  36.09 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_res1_odd.u_macro/A_DOUT[10]``  32.27 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_053316_/Y``                               8 (at most 8)
fanout       typ_1p20V_25C    0          ``_053316_/Y``                               8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_053316_/Y``                               8 (at most 8)
===========  ===============  =========  ===========================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      1.649         0.051      0.5
slow_1p08V_125C  clk_reg  0.4814        0.003      0.6
typ_1p20V_25C    clk      1.053         0.035      0.5
typ_1p20V_25C    clk_reg  0.3076        0.004      0.6
fast_1p32V_m40C  clk      0.7171        0.027      0.5
fast_1p32V_m40C  clk_reg  0.2091        0.006      0.6
===============  =======  ============  =========  =====

Over all registers: latency 1.649 ns and skew 0.169 ns at the slow corner, clock slew 59.4 ps at the typical corner.

Static IR drop (static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources):

===  =======================================================================
net  drop
===  =======================================================================
VDD  0.60175 % (at most 2), 7.22 mV at clkbuf_leaf_241_clk (907.18, 828.311)
VSS  0.587 % (at most 2), 7.04 mV at clkbuf_leaf_249_clk (815.404, 755.623)
===  =======================================================================

Power on the workload run (functional mode, typical corner): 107.0 mW, of which clock 21.9 mW, SRAMs 2.6 mW and leakage 0.020 mW.
