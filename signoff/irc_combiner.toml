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
