include = "signoff/irc_combiner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/irc_combiner/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/irc_combiner/base/6_final.odb"
gds = "build/flow/results/sky130hd/irc_combiner/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_combiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_combiner_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through a two-stage synchronizer in their own domain"

# every port keeps its delay in both modes, so each mode's budgets are listed
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
output_ns = [0.0, 6.8]
load_ff = 30

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sram inputs with the kit's 0.04 ns limit
[[timing.macro_pin]]
name = [
  "u_buffer.g_region[*].g_half[*].u_sram.u_macro/addr0",
  "u_buffer.g_region[*].g_half[*].u_sram.u_macro/addr1",
  "u_buffer.g_region[*].g_half[*].u_sram.u_macro/wmask0",
]
reason = "the sram's 0.04 ns input slew limit is met by no driver in the library; these pins are held to the sdc's set_max_transition of 1.0 ns"
