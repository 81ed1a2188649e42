include = "signoff/bmtx.limits.toml"
design = "designs/bmtx.json"
patience = 4

[files]
synth = "build/bmtx/1_synth.v"
odb = "build/bmtx/6_final.odb"
gds = "build/bmtx/6_final.gds"

[[mode]]
name = "400g"
sdc = ["constraints/bmtx.sdc"]

[[mode]]
name = "200g"
sdc = ["constraints/bmtx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmtx.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched by location after synthesis"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "bmtx_port"
lef = "build/bmtx_port/bmtx_port.lef"
gds = "build/bmtx_port/6_final.gds"
lib = { slow = "build/bmtx_port/bmtx_port_slow.lib", typical = "build/bmtx_port/bmtx_port_typ.lib", fast = "build/bmtx_port/bmtx_port_fast.lib" }

# clock and reset pins: driver and load only, the resets are bounded by set_max_delay
[[timing.port]]
name = "*_clk*"
modes = ["400g", "200g"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n*"
modes = ["400g", "200g"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# test pins outside shift mode: held by case analysis, chains timed at half the period
[[timing.port]]
name = "scan_*"
modes = ["400g", "200g"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
