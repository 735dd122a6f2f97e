From run r09 (commit ff5b24e), verdict PASS.

Setup and hold slack (ns), register and output checks together:

=====  ===============  =========  =========  ========
mode   corner           setup WNS  setup TNS  hold WNS
=====  ===============  =========  =========  ========
func   slow_1p08V_125C  +0.679     0          +0.302
func   typ_1p20V_25C    +1.567     0          +0.173
func   fast_1p32V_m40C  +1.830     0          +0.092
shift  slow_1p08V_125C  +1.940     0          +0.302
shift  typ_1p20V_25C    +4.023     0          +0.173
shift  fast_1p32V_m40C  +5.190     0          +0.092
=====  ===============  =========  =========  ========

Worst setup path of each group, functional mode, slow corner:

============  ============================================  ===================================================  ======  ============  ==================
group         start                                         end                                                  slack   logic levels  bound by
============  ============================================  ===================================================  ======  ============  ==================
asynchronous  ``u_rst_sync.sync_q$_DFF_PN0_``               ``u_comb.u_fifo.entry[5][5]$_DFFE_PP0P_``            +3.011  1             logic depth
clk           ``u_regen.u_shaper.odd_q[0][2]$_DFF_PP0_``    ``u_regen.u_shaper.shp_u_q[26]$_DFF_PP0_``           +0.679  26            logic depth
clk_reg       ``u_regport.u_host.reg_rdata[18]$_DFFE_PP_``  ``reg_rdata[18]``                                    +8.060  0             output port budget
path delay    ``u_regport.u_host.hold_addr[6]$_DFFE_PP_``   ``u_regport.g_user[0].u_user.code[14]$_DFFE_PP0P_``  +1.939  9             logic depth
============  ============================================  ===================================================  ======  ============  ==================

Slew, capacitance and fanout, functional mode (shift reads the same):

===========  ===============  =========  ===========================================  ==========================
limit        corner           pins over  worst pin                                    worst value
===========  ===============  =========  ===========================================  ==========================
slew         slow_1p08V_125C  0          ``u_chipbuf.u_res0_odd.u_macro/A_ADDR[1]``   0.3221 ns (at most 0.5952)
slew         typ_1p20V_25C    0          ``u_chipbuf.u_res0_odd.u_macro/A_ADDR[1]``   0.1827 ns (at most 0.476)
slew         fast_1p32V_m40C  0          ``u_chipbuf.u_res0_odd.u_macro/A_ADDR[1]``   0.1101 ns (at most 0.38)
capacitance  slow_1p08V_125C  0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  51.33 fF (at most 64)
capacitance  typ_1p20V_25C    0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  46.21 fF (at most 64)
capacitance  fast_1p32V_m40C  0          ``u_chipbuf.u_raw1_odd.u_macro/A_DOUT[20]``  41.11 fF (at most 64)
fanout       slow_1p08V_125C  0          ``_070088_/Y``                               8 (at most 8)
fanout       typ_1p20V_25C    0          ``_070088_/Y``                               8 (at most 8)
fanout       fast_1p32V_m40C  0          ``_070088_/Y``                               8 (at most 8)
===========  ===============  =========  ===========================================  ==========================

Clock latency at the port registers (mean, ns) and their skew:

===============  =======  ============  =========  =====
corner           clock    mean latency  port skew  limit
===============  =======  ============  =========  =====
slow_1p08V_125C  clk      2.164         0.057      0.5
slow_1p08V_125C  clk_reg  0.5882        0.004      0.6
typ_1p20V_25C    clk      1.353         0.033      0.5
typ_1p20V_25C    clk_reg  0.3751        0.003      0.6
fast_1p32V_m40C  clk      0.8907        0.023      0.5
fast_1p32V_m40C  clk_reg  0.2567        0.003      0.6
===============  =======  ============  =========  =====

Over all registers: latency 2.164 ns and skew 0.168 ns at the slow corner, clock slew 64.3 ps at the typical corner.

Static IR drop, fed over every TopMetal1 pin shape of the net:

===  =======================================================================
net  drop
===  =======================================================================
VDD  0.0705 % (at most 2), 0.846 mV at _099555_ (682.558, 1017.24)
VSS  0.1175 % (at most 2), 1.41 mV at clkbuf_leaf_697_clk (2356.68, 823.663)
===  =======================================================================

Power on the workload run (functional mode, typical corner): 122.4 mW, of which clock 27.0 mW, SRAMs 2.6 mW and leakage 0.024 mW.
