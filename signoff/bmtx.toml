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
sdc = ["constraints/bmtx.sdc", "constraints/bmtx_shift.sdc"]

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

# clock-domain crossings, each into its own synchronizer or qualified by one
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_fifo.write_gray", "u_port*.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changing a step, into two-stage synchronizers of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_clkmux.enable_a", "g_port[*].u_clkmux.enable_b", "u_port*.rate_sel"]
reason = "glitch-free clock mux: the applied rate and each line's gate enable are synchronized into the other line clock before its gate opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_port*.reg_ack"]
reason = "four-phase register handshake between ring_clk and each port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.g_port[*].read_live", "u_rst.g_port[*].u_port_sync.g_bit[*].g_stage[*].u_stage"]
reason = "the port's reset state, synchronized into core_clk for the FIFO's write side and into ring_clk for ring accesses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "port_rst_n_*"]
reason = "reset pins are asynchronous to every clock and enter the design only through synchronizers"

[[crossing]]
scheme = "static"
from = ["u_port*.reg_status[0]"]
to = ["u_ring.answer_status[0]"]
reason = "the partition answers only the codes good and no register, which differ in bit 1, so bit 0 is tied low and has no timing arc in the partition's view"

[[crossing]]
scheme = "qualified"
from = ["u_port*.reg_rdata", "u_port*.reg_status"]
to = ["u_ring.answer_data", "u_ring.answer_status"]
reason = "the partition registers the answer in the cycle in which reg_ack rises and changes it only when it answers the next request, which the ring sends after loading this one, so the answer is stable while the synchronized acknowledge is 1, also after a port reset has cleared reg_ack"

[[crossing]]
scheme = "other"
from = ["u_ring.access_address", "u_ring.access_wdata", "u_ring.access_write"]
to = ["u_port*.reg_addr", "u_port*.reg_wdata", "u_port*.reg_write"]
reason = "the ring holds the access while its request is up; the partition loads it only on reg_req, which the top synchronizes into the port clock, so the qualifying enable lies inside the partition's view"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_port*.scan_in"]
reason = "scan inputs: in the functional modes scan_en is held low, so every scan flop takes its functional input and scan_in reaches no register"
