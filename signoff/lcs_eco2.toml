include = ["signoff/lcs.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# a flat block of some 60,000 cells with twelve macros takes several times a small block's run
patience = 3

# the revision's files as its patched copy sees them, with the layouts of the base and each
# revision under build/NAME
[files]
synth = "build/lcs_eco2/synth.v"
def = "build/lcs_eco2/finish.def"
gds = "build/lcs_eco2/finish.gds"

# the layout that the ECO started from
[frozen]
start = "build/lcs_eco1/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_regfile.cfg_shadow_penalty*", "u_front.u_framer.frame_shadow_penalty*",
  "u_search.u_sequencer.waiting_shadow_penalty*", "u_search.u_sequencer.run_shadow_penalty*",
  "u_regfile._420_",
]
reason = "the sixteen shadow penalty registers are new flops, each a new sink on the clock leaf of its nearest register; the register file's read path for SEARCH changes, so one of its gates (u_regfile._420_) goes"

# cells added and moved by the ECO, fill, decap and tap cells aside
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets that the specification's limits leave open: drivers of the clock and reset pins,
# the functional ports while the tester shifts (their neighbours' budgets stay as in func), and
# the scan ports in func, where only their hold is timed
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "aline_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "contour_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lcs_eco2/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[timing.macro_pin]]
name = ["u_*u_macro/addr0*", "u_*u_macro/addr1*", "u_*u_macro/wmask0*"]
reason = "the SRAM's Liberty limits its address and mask pins to a 0.04 ns slew, the edge of its own tables, which no cell of the kit drives through a pin channel; the pins are held to the design's 0.75 ns limit instead, and their setup time is flat across the tables"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets straight to the flops; it changes them only between patterns, and the shift constraints bound them like a crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port*request*", "u_regfile*acknowledge*", "u_core_reset_sync*second_stage*"]
reason = "four-phase request and acknowledge of the register bridge, and the core reset level seen in the pclk domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port*address*", "u_apb_port*write*", "u_regfile*read_data*"]
reason = "address, direction and write data are held while the request is high and read in the clk domain only once the synchronized request is seen; read data is held while the acknowledge is high and taken in the pclk domain only once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement; the RTL only declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on apb_psel whether apb_penable is high or not, as the interface specification states, so the port has no reader"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores address bits 1:0, and no register has a field above bit 17, so those write-data bits are never stored"
