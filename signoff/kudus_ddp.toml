include = "signoff/kudus_ddp.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/kudus_ddp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/kudus_ddp/$variant/6_final.odb"
gds = "build/flow/results/asap7/kudus_ddp/$variant/6_final.gds"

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

# POWER
# Bump feed points, printed by flow/power/bump_sources.tcl from the floorplan database
[power]
sources.VDD = [["M9", 20.360, 19.000], ["M9", 20.360, 25.000], ["M9", 20.360, 31.000], ["M9", 31.160, 19.000], ["M9", 31.160, 25.000], ["M9", 31.160, 31.000], ["M9", 20.360, 69.000], ["M9", 20.360, 75.000], ["M9", 20.360, 81.000], ["M9", 31.160, 69.000], ["M9", 31.160, 75.000], ["M9", 31.160, 81.000], ["M9", 20.360, 119.000], ["M9", 20.360, 125.000], ["M9", 20.360, 131.000], ["M9", 31.160, 119.000], ["M9", 31.160, 125.000], ["M9", 31.160, 131.000], ["M9", 20.360, 169.000], ["M9", 20.360, 175.000], ["M9", 20.360, 181.000], ["M9", 31.160, 169.000], ["M9", 31.160, 175.000], ["M9", 31.160, 181.000], ["M9", 20.360, 219.000], ["M9", 20.360, 225.000], ["M9", 20.360, 231.000], ["M9", 31.160, 219.000], ["M9", 31.160, 225.000], ["M9", 31.160, 231.000], ["M9", 74.360, 19.000], ["M9", 74.360, 25.000], ["M9", 74.360, 31.000], ["M9", 74.360, 69.000], ["M9", 74.360, 75.000], ["M9", 74.360, 81.000], ["M9", 74.360, 119.000], ["M9", 74.360, 125.000], ["M9", 74.360, 131.000], ["M9", 74.360, 169.000], ["M9", 74.360, 175.000], ["M9", 74.360, 181.000], ["M9", 74.360, 219.000], ["M9", 74.360, 225.000], ["M9", 74.360, 231.000], ["M9", 117.560, 19.000], ["M9", 117.560, 25.000], ["M9", 117.560, 31.000], ["M9", 128.360, 19.000], ["M9", 128.360, 25.000], ["M9", 128.360, 31.000], ["M9", 117.560, 69.000], ["M9", 117.560, 75.000], ["M9", 117.560, 81.000], ["M9", 128.360, 69.000], ["M9", 128.360, 75.000], ["M9", 128.360, 81.000], ["M9", 117.560, 119.000], ["M9", 117.560, 125.000], ["M9", 117.560, 131.000], ["M9", 128.360, 119.000], ["M9", 128.360, 125.000], ["M9", 128.360, 131.000], ["M9", 117.560, 169.000], ["M9", 117.560, 175.000], ["M9", 117.560, 181.000], ["M9", 128.360, 169.000], ["M9", 128.360, 175.000], ["M9", 128.360, 181.000], ["M9", 117.560, 219.000], ["M9", 117.560, 225.000], ["M9", 117.560, 231.000], ["M9", 128.360, 219.000], ["M9", 128.360, 225.000], ["M9", 128.360, 231.000], ["M9", 171.560, 19.000], ["M9", 171.560, 25.000], ["M9", 171.560, 31.000], ["M9", 171.560, 69.000], ["M9", 171.560, 75.000], ["M9", 171.560, 81.000], ["M9", 171.560, 119.000], ["M9", 171.560, 125.000], ["M9", 171.560, 131.000], ["M9", 171.560, 169.000], ["M9", 171.560, 175.000], ["M9", 171.560, 181.000], ["M9", 171.560, 219.000], ["M9", 171.560, 225.000], ["M9", 171.560, 231.000]]
sources.VSS = [["M9", 47.360, 44.000], ["M9", 47.360, 50.000], ["M9", 47.360, 56.000], ["M9", 47.360, 94.000], ["M9", 47.360, 100.000], ["M9", 47.360, 106.000], ["M9", 47.360, 144.000], ["M9", 47.360, 150.000], ["M9", 47.360, 156.000], ["M9", 47.360, 194.000], ["M9", 47.360, 200.000], ["M9", 47.360, 206.000], ["M9", 47.360, 244.000], ["M9", 47.360, 250.000], ["M9", 47.360, 256.000], ["M9", 101.360, 44.000], ["M9", 101.360, 50.000], ["M9", 101.360, 56.000], ["M9", 101.360, 94.000], ["M9", 101.360, 100.000], ["M9", 101.360, 106.000], ["M9", 101.360, 144.000], ["M9", 101.360, 150.000], ["M9", 101.360, 156.000], ["M9", 101.360, 194.000], ["M9", 101.360, 200.000], ["M9", 101.360, 206.000], ["M9", 101.360, 244.000], ["M9", 101.360, 250.000], ["M9", 101.360, 256.000], ["M9", 144.560, 44.000], ["M9", 144.560, 50.000], ["M9", 144.560, 56.000], ["M9", 155.360, 44.000], ["M9", 155.360, 50.000], ["M9", 155.360, 56.000], ["M9", 144.560, 94.000], ["M9", 144.560, 100.000], ["M9", 144.560, 106.000], ["M9", 155.360, 94.000], ["M9", 155.360, 100.000], ["M9", 155.360, 106.000], ["M9", 144.560, 144.000], ["M9", 144.560, 150.000], ["M9", 144.560, 156.000], ["M9", 155.360, 144.000], ["M9", 155.360, 150.000], ["M9", 155.360, 156.000], ["M9", 144.560, 194.000], ["M9", 144.560, 200.000], ["M9", 144.560, 206.000], ["M9", 155.360, 194.000], ["M9", 155.360, 200.000], ["M9", 155.360, 206.000], ["M9", 144.560, 244.000], ["M9", 144.560, 250.000], ["M9", 144.560, 256.000], ["M9", 155.360, 244.000], ["M9", 155.360, 250.000], ["M9", 155.360, 256.000]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"
