# ULSYNC sign-off configuration

include = "signoff/ulsync.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/1_2_yosys.v"
odb = "build/final/ulsync.odb"
gds = "build/final/ulsync.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so only the layout has them"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Result handshake input, at the plan's value
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

# Tone handshake output, at the plan's value
[[timing.port]]
name = "tone_ready"
modes = ["func"]
output_ns = [0.0, 3.0]

# Scan data in functional mode, where only the chains' shift paths read it
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Port budgets in shift mode, against the 40 ns tester clocks
[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Clock-domain crossings of the bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["bridge.req"]
to = ["registers.req_sync_stage.first_stage"]
reason = "The request of the four-phase handshake enters clk_core through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["registers.ack", "registers.irq_level"]
to = ["bridge.ack_sync_stage.first_stage", "bridge.irq_sync_stage.first_stage"]
reason = "The acknowledge and the interrupt level enter clk_fab through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from = ["ingress.tone_ready"]
to = ["bridge.core_ready_sync_stage.first_stage"]
reason = "The ingress ready register, which the bridge takes as core_ready, enters clk_fab through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["bridge.held_addr", "bridge.held_write", "bridge.held_wdata"]
reason = "The held address, write flag and write data are stable while the request is high. The core copies them through a clock gate enabled by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["registers.core_rdata"]
to = ["bridge.fab_hrdata"]
reason = "The read data is held while the acknowledge is high. The bridge loads it when the synchronized acknowledge completes the transfer."

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through reset_sync."

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The chain that starts with the fabric registers joins the core registers through a lockup latch (sg13g2_dllrq_1). It is open while clk_fab is low, so the shift data crosses between the two clocks without a hold race."

# HTRANS bit 0
[[allow]]
what = "unread_input"
names = ["fab_htrans[0]"]
reason = "The bridge answers IDLE and BUSY alike, and serves SEQ like NONSEQ, so only HTRANS[1] is decoded."

# Kit DRC rules of the release run
# The extra rules are left out, as the release run leaves them out above 10,000 cells. On the GDS of
# run f1 three of their six parts found no marker, and the other three had not ended after two hours.
[decks]
extra_rules = false

# Top bit of the level exponent
[[allow]]
what = "constant_output"
names = ["res_data[53]"]
reason = "Bit 5 of LEVEL_N in the result beat. A coarse sum is sign-extended to 40 bits, so the exponent n is at most 24 and the field's top bit is always 0."
