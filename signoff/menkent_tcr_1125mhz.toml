include = "signoff/menkent_tcr_1125mhz.limits.toml"
# design.json with clk_core at this grade's period, written by scripts/grade_design.py
design = "build/design_1125mhz.json"

# about 150,000 cells with scan and the tree, three times the planned size
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# the coefficient banks at three taps; the kit's model ORs a write into the stored word
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

# the kit's model ORs a write into the stored word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func_1125mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# symbol_phase is sampled by the chip on clk_core, so it gets half a
# clk_core period rather than the symbol bus budget (plan review R2)
[[timing.port]]
name = ["symbol_phase"]
modes = ["func"]
output_ns = [0.0, 0.444]

# the scan inputs are held still in functional mode and take the sample budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# tester budget for the scan ports in shift mode
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# in shift mode the tester also drives and strobes the functional ports on scan_clk
[[timing.port]]
name = ["sample_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["symbol_*", "apb_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan is stitched after placement; functional mode holds its enables low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out is gated by scan_mode"

# APB transfers start on apb_psel in the setup phase, registers are word-wide and no
# protection type is checked
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "a transfer starts on apb_psel and completes on apb_pready, so apb_penable adds nothing; registers are 32-bit words and no protection type is refused"

# A carrier weight is twice the symbol count plus eight for each outer decision, so the low
# bits of each weight register, from bit 1, repeat the count register beside it, and
# synthesis merges them
[[retimed]]
registers = ["carrier_weight", "error_accumulator.partial_carrier_weight", "error_accumulator.block_carrier_weight", "error_accumulator.partial_symbol_count", "error_accumulator.block_symbol_count"]
reason = "synthesis merges the low bits of the carrier weight registers with the symbol count registers, which have the same next state"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clocks.core_reset_synchronizer.stage"]
modes = ["func"]
reason = "chip reset, asserted and released asynchronously, synchronized to clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["clocks.apb_reset_synchronizer.stage"]
modes = ["func"]
reason = "APB reset, asserted and released asynchronously, synchronized to pclk"

[[crossing]]
scheme = "reset"
from = ["clocks.reset_west"]
modes = ["func"]
reason = "the core reset, synchronized again into pclk so that the APB slave refuses accesses while the core is in reset"

# APB handshake between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["control.slave.request", "control.registers.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["control.slave.access_write", "control.slave.access_address", "control.slave.access_write_data", "control.slave.access_strobe"]
to = ["control.registers.write", "control.registers.address", "control.registers.write_data", "control.registers.strobe"]
reason = "access fields, held while the request is high and taken in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["control.registers.access_read_data", "control.registers.access_error"]
to = ["control.slave.apb_prdata", "control.slave.apb_pslverr"]
reason = "read data and error, held while the acknowledge is high and taken in pclk on the synchronized acknowledge"

[power]
mode = "func"
macro_mw.fakeram7_64x21 = 0.6
macro_mw.fakeram7_256x32 = 1.2
