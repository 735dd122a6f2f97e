source /opt/signoff/sdc.tcl

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# WIDEBAND INPUT
set main_clock [at_mean_arrival clk]
set_input_delay {*}$main_clock -max 3.25 [get_ports wb_*]
set_input_delay {*}$main_clock -min 0.0 [get_ports wb_*]

# SEARCHER PORT
set_input_delay {*}$main_clock -max 4.70 [get_ports srch_fa_*]
set_input_delay {*}$main_clock -min 0.0 [get_ports srch_fa_*]
set_output_delay {*}$main_clock -max 4.70 [get_ports srch_res_*]
set_output_delay {*}$main_clock -min 0.0 [get_ports srch_res_*]

# SYMBOL OUTPUT
set_input_delay {*}$main_clock -max 2.90 [get_ports sym_ready]
set_input_delay {*}$main_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$main_clock -max 2.90 [get_ports {sym_valid sym_i* sym_q* sym_user* sym_chan}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {sym_valid sym_i* sym_q* sym_user* sym_chan}]

# REGISTER PORT
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on clk_reg. The tester's budget of
# 2 ns each way is also met at the functional period.
set_input_delay {*}$main_clock -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$register_clock -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$main_clock -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$register_clock -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[8]}]

# TEST CONTROLS
# scan_en and test_mode are timed against both clocks so that their trees get
# buffered where a mode does not hold them constant.
set_input_delay {*}$main_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$main_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$register_clock -max 2.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# Both resets assert asynchronously and are released through their own
# synchronizer, so they carry no input delay. A bound of one main period keeps
# their trees short.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# An asynchronous assertion has no capturing edge to hold against.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# CLOCK CROSSINGS
# The register port passes request and acknowledge through two-flop
# synchronizers, and its address, data and read data are held stable for the
# whole handshake. One main period bounds every path between the clocks, which
# have no phase relation.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# The same bound from the register clock into the main clock.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold has no edge pair to compare between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# The same for paths into the main clock.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
