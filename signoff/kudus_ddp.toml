include = "signoff/kudus_ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kudus_ddp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kudus_ddp/base/6_final.odb"
gds = "build/flow/results/asap7/kudus_ddp/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"
