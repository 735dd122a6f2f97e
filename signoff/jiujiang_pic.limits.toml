kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling, twice the planned 33,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"               # TopMetal2 is the chip's
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.2                 # crossings: one main clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2338                 # 138.24 MHz, 36 cycles per chip
uncertainty_ns = [0.05, 0.2171]    # hold 50 ps, setup 3%

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = "srch_*"
modes = ["func"]
input_ns = [0.0, 4.70]
output_ns = [0.0, 4.70]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 2.90]
output_ns = [0.0, 2.90]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_chip"   # FIGURE cycles_per_chip from the workload run
max = 36

# OUTLINE
# Frozen at RTL freeze: the 3:2 die that 52% starting utilization gives.
[[goal]]
figure = "die_area_um2"
max = 3798800
