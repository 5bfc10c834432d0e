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
sources.VSS = [["M9", 47.360, 44.000], ["M9", 47.360, 50.000], ["M9", 47.360, 56.000], ["M9", 47.360, 94.000], ["M9", 47.360, 100.000], ["M9", 47.360, 106.000], ["M9", 47.360, 144.000], ["M9", 47.360, 150.000], ["M9", 47.360, 156.000], ["M9", 47.360, 194.000], ["M9", 47.360, 200.000], ["M9", 47.360, 206.000], ["M9", 47.360, 244.000], ["M9", 47.360, 250.000], ["M9", 101.360, 44.000], ["M9", 101.360, 50.000], ["M9", 101.360, 56.000], ["M9", 101.360, 94.000], ["M9", 101.360, 100.000], ["M9", 101.360, 106.000], ["M9", 101.360, 144.000], ["M9", 101.360, 150.000], ["M9", 101.360, 156.000], ["M9", 101.360, 194.000], ["M9", 101.360, 200.000], ["M9", 101.360, 206.000], ["M9", 101.360, 244.000], ["M9", 101.360, 250.000], ["M9", 144.560, 44.000], ["M9", 144.560, 50.000], ["M9", 144.560, 56.000], ["M9", 155.360, 44.000], ["M9", 155.360, 50.000], ["M9", 155.360, 56.000], ["M9", 144.560, 94.000], ["M9", 144.560, 100.000], ["M9", 144.560, 106.000], ["M9", 155.360, 94.000], ["M9", 155.360, 100.000], ["M9", 155.360, 106.000], ["M9", 144.560, 144.000], ["M9", 144.560, 150.000], ["M9", 144.560, 156.000], ["M9", 155.360, 144.000], ["M9", 155.360, 150.000], ["M9", 155.360, 156.000], ["M9", 144.560, 194.000], ["M9", 144.560, 200.000], ["M9", 144.560, 206.000], ["M9", 155.360, 194.000], ["M9", 155.360, 200.000], ["M9", 155.360, 206.000], ["M9", 144.560, 244.000], ["M9", 144.560, 250.000], ["M9", 155.360, 244.000], ["M9", 155.360, 250.000]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["dma_awsize", "dma_awburst", "dma_awcache", "dma_awprot"]
reason = "fixed AXI4 write address fields: 32-byte beats, INCR bursts, cache 4'b0011, protection 0"

[[allow]]
what = "constant_output"
names = ["sgl_req_data[0]", "sgl_req_data[1]", "sgl_req_data[2]", "sgl_req_data[3]", "sgl_req_data[94]", "sgl_req_data[95]", "sgl_req_data[96]", "sgl_req_data[97]", "sgl_req_data[98]", "sgl_req_data[99]", "sgl_req_data[100]", "sgl_req_data[101]", "sgl_req_data[102]", "sgl_req_data[103]", "sgl_req_data[104]", "sgl_req_data[105]", "sgl_req_data[106]", "sgl_req_data[107]", "sgl_req_data[108]", "sgl_req_data[109]", "sgl_req_data[110]", "sgl_req_data[111]", "sgl_req_data[112]", "sgl_req_data[113]", "sgl_req_data[114]", "sgl_req_data[115]", "sgl_req_data[116]", "sgl_req_data[117]", "sgl_req_data[118]", "sgl_req_data[119]", "sgl_req_data[120]", "sgl_req_data[121]", "sgl_req_data[122]", "sgl_req_data[123]", "sgl_req_data[124]", "sgl_req_data[125]", "sgl_req_data[126]", "sgl_req_data[127]"]
reason = "page list requests: LIST_BASE is 4 KiB aligned and elements are 16 bytes, so the address bits 3:0 are zero, and bits 127:94 are defined as zero"

[[allow]]
what = "constant_output"
names = ["evt_data[20]", "evt_data[21]"]
reason = "the widest event detail field is the 20-bit element index of an SGL error, so detail bits 21:20 are always zero"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits 1:0 are not decoded"
