include = "signoff/bmtx_port.limits.toml"
design = "designs/bmtx_port.json"

[files]
synth = "build/bmtx_port/1_synth.v"
odb = "build/bmtx_port/6_final.odb"
gds = "build/bmtx_port/6_final.gds"

[[mode]]
name = "400g"
sdc = ["constraints/bmtx_port.sdc"]

[[mode]]
name = "200g"
sdc = ["constraints/bmtx_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmtx_port.sdc"]

# the bench runs the whole top, whose FIFOs hold this macro
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the partition alone at its pins, with the FIFO's write side, macros and pointer synchronizers modelled
[[extra_bench]]
top = "bmtx_port_tb"
files = ["tb/port/bmtx_port_tb_pkg.sv", "tb/port/bmtx_port_tb.sv"]
plusargs = ["+test=cases", "+test=cases200 +seed=2", "+test=traffic +seed=1", "+test=traffic +seed=2",
            "+test=traffic +seed=3", "+test=traffic +seed=14", "+test=restart +seed=3", "+test=burst +seed=4",
            "+test=reset_answer +seed=1"]
timescale = "1ns/1ps"

# the partition answers only good (0) or no register (2); the top's ring node gives
# status 1 for a port in reset
[[allow]]
what = "constant_output"
names = ["reg_status[0]"]
reason = "status bit 0 is set only by the ring node at the top, for a port in reset"

# the rate register is the only writable one and holds one bit
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "the only writable register, the rate request, takes bit 0"

# the ring access is held from ring_clk while reg_req is 1, and reg_req comes through
# the top's two-stage synchronizer, outside this level; the top's run traces it
[[crossing]]
scheme = "other"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held access, qualified by reg_req, which is synchronized to port_clk at the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# fifo read data: macro clock to output of 218 ps and the wire to the edge
[[timing.port]]
name = "end_rdata*"
input_ns = [0.15, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "pay_rdata*"
input_ns = [0.15, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# fifo read address: macro setup and the top's hold buffers at the macro pins
[[timing.port]]
name = "end_ren"
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "end_raddr*"
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "pay_ren"
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "pay_raddr*"
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# registered inputs from the top's synchronizers and reset bridge
[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "restart"
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "wr_gray*"
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_req"
input_ns = [0.02, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# registered outputs into other domains at the top
[[timing.port]]
name = "rd_gray*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_ack"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_status*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_rdata*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "rate_sel"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# pcs beat: the top's 280 ps (400g) plus 220 ps of wire to the notch
[[timing.port]]
name = "pcs_data*"
modes = ["400g", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "pcs_ctl*"
modes = ["400g", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# pcs beat: the top's 560 ps (200g) plus 220 ps of wire to the notch
[[timing.port]]
name = "pcs_data*"
modes = ["200g"]
output_ns = [0.0, 0.78]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "pcs_ctl*"
modes = ["200g"]
output_ns = [0.0, 0.78]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan inputs, a quarter of the period
[[timing.port]]
name = "scan_en"
modes = ["400g"]
input_ns = [0.02, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "scan_in*"
modes = ["400g"]
input_ns = [0.02, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan inputs, a quarter of the period
[[timing.port]]
name = "scan_en"
modes = ["200g"]
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "scan_in*"
modes = ["200g"]
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan inputs, a quarter of the period
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.02, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.02, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan outputs, a quarter of the period
[[timing.port]]
name = "scan_out*"
modes = ["400g"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan outputs, a quarter of the period
[[timing.port]]
name = "scan_out*"
modes = ["200g"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# scan outputs, a quarter of the period
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ring-held access, bounded by set_max_delay; driver and load only
[[timing.port]]
name = "reg_write"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_addr*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "reg_wdata*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
[[timing.port]]
name = "port_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
