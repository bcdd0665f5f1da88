include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth/1_synth.v"
odb = "build/rob_top/final/6_final.odb"
gds = "build/rob_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset input is asynchronous to clk and passes rob_reset_sync"

# the hardened bank, by its abstract and slow-corner model from the placed bank
[[macro]]
name = "rob_bank"
lef = "build/rob_bank/views/rob_bank.lef"
lib = "build/rob_bank/views/rob_bank_ss.lib"
model = ["rtl/rob_bank.sv"]

# drivers and loads of every port; scan ports keep a nominal 30% in func,
# and in shift the functional budgets stand unchanged against the slower clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
