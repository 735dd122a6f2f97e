include = ["signoff/jiujiang_pic.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# The layout goes over as DEF, which the sign-off tools read; the flow's own
# database format is not theirs.
patience = 3

[vars]
build = "build/jiujiang_pic"           # -D build=FOLDER judges a copy of the build

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/jiujiang_pic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/jiujiang_pic.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; until then the RTL ties the scan outputs low"

# Scan ports in functional mode, and every port in shift mode, carry the
# tester's budget of 2 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
# The register port's request and acknowledge each pass a two-flop
# synchronizer; address, write enable, write data and read data are held
# stable while the handshake that qualifies them is under way.
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_host.req_flag"]
to = ["u_regport.u_access.u_req_sync.meta_q"]
reason = "request into the main clock through u_regport.u_access.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_access.ack_flag"]
to = ["u_regport.u_host.u_ack_sync.meta_q"]
reason = "acknowledge into the register clock through u_regport.u_host.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.sync_q"]
to = ["u_regport.u_host.u_main_reset_sync.meta_q"]
reason = "the main clock domain's reset into the register clock through u_regport.u_host.u_main_reset_sync, so that a request waiting out one reset sees the next"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_host.hold_we", "u_regport.u_host.hold_addr", "u_regport.u_host.hold_wdata"]
reason = "loaded only while no request is pending, and read in the main clock only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_access.read_data"]
reason = "held from the acknowledge until the request falls, and taken on the register clock only once the synchronized acknowledge is seen"

# Both resets assert asynchronously and are released through a reset
# synchronizer in each clock domain they reach. Where rst_n reaches logic on
# clk_reg, it passes one more two-flop synchronizer first, which make
# reset-crossings checks on the RTL.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released through u_rst_sync on clk, and u_rst_reg_sync and u_rst_ack_sync on clk_reg; u_rst_ack_sync clears only reg_ack and the request flag at once, and the register port's handshake reads it only through u_regport.u_host.u_main_sync"

# In shift mode test_mode routes each reset pin straight to its flops, past
# the synchronizers, and the tester holds the resets inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode; the tester holds rst_n and rst_reg_n high while scan_en is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["srch_fa_data[15]", "srch_fa_data[16]", "srch_fa_data[17]", "srch_fa_data[18]", "srch_fa_data[19]",
         "srch_fa_data[20]", "srch_fa_data[21]", "srch_fa_data[22]", "srch_fa_data[23]", "srch_fa_data[24]",
         "srch_fa_data[25]", "srch_fa_data[26]", "srch_fa_data[27]", "srch_fa_data[28]", "srch_fa_data[29]",
         "srch_fa_data[30]", "srch_fa_data[31]"]
reason = "bits 31:15 of a finger assignment word are reserved and ignored (doc/interface.rst), so synthesis keeps no pin register for them"

# POWER
[power]
mode = "func"
workload = "test=workload"
