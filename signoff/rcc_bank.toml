include = "signoff/rcc_bank.limits.toml"
design = "designs/rcc_bank.json"

[files]
synth = "build/rcc_bank/synth.v"
odb = "build/rcc_bank/final.odb"
gds = "build/rcc_bank/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/rcc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rcc_bank_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [-0.015, 0.70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.015, 7.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# POWER
# The workload run goes on after its traffic with the partition's own cases; power counts the
# traffic alone.
[power]
workload = "test=workload"
to_ns = "traffic_end_ns"
