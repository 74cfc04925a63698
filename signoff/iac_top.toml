include = ["signoff/iac_top.limits.toml", "signoff/iac_top_sources.toml"]
design = "design.json"
patience = 4

[vars]
slice_views = "build/iac_slice"

[files]
synth = "build/iac_top/1_synth.v"
odb = "build/iac_top/6_final.odb"
gds = "build/iac_top/6_final.gds"

# Budgets of the ports that the specification's limits leave out
# Resets and scan take the budget of the shader ports beside them, and the ring's reset and chain 39 the
# ring's budget. Every port is driven and loaded as the limits give for the others.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets of every port
[[timing.port]]
name = "shd_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ptb_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Outputs that the interface fixes
# Port N carries only the slices whose number ends in N, so bit 0 of its address equals N. Bit 5 of an id
# is bit 5 of a slice's read number, a window index below 32 at 24 entries. The ports keep the
# interface's widths, so that a deeper window needs no new port.
[[allow]]
what = "constant_output"
names = ["l2_req0_addr[0]", "l2_req0_id[5]", "l2_req1_id[5]"]
reason = "the interface fixes address bit 0 to the port's number, and id bit 5 is 0 at 24 window entries"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iac_top_shift.sdc"]

# Hardened slice
[[macro]]
name = "iac_slice"
lef = "$slice_views/iac_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/iac_slice_ss.lib", fast = "$slice_views/iac_slice_ff.lib", typical = "$slice_views/iac_slice_tt.lib" }

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Clock-domain crossings of the ring node
# A ring access crosses by a request from clk_ring and an acknowledge from clk_core, each through a two-flop
# synchronizer. The request's register number, write bit and data are held from before the request rises until
# the acknowledge has been seen, and the answer is held from before the acknowledge rises until the request
# falls, so each side reads them only under its synchronized strobe.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_q_reg", "u_ring_node.request_q_reg"]
reason = "the request and acknowledge strobes of the ring access handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_q_reg"]
reason = "the core's registered reset, which the ring side reads through its own two-flop synchronizer to tell whether the core runs"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_answer_error_q_reg"]
to = ["u_ring_node.answer_error_q_reg"]
reason = "the answer's error bit, held while the acknowledge is high and loaded on the ring side when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_answer_data_q[*]_reg"]
to = ["u_ring_node.answer_data_q[*]_reg"]
reason = "the answer's data, held while the acknowledge is high and loaded on the ring side when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data_q[*]_reg"]
to = ["u_flush_control.state_q[*]_reg", "u_ring_node.core_answer_data_q[*]_reg", "u_ring_node.flush_done_q_reg", "u_ring_node.opcode_error_q_reg", "u_ring_node.scratch_q[*]_reg"]
reason = "the request's write data, held until the acknowledge is seen and used on the core side only in the cycle of an access, which the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_register_q[*]_reg", "u_ring_node.request_write_q_reg"]
reason = "the request's register number and write bit, held until the acknowledge is seen and decoded on the core side only in the cycle of an access, which the synchronized request starts"

# Core scan inputs in mode func
# The constraints of mode func drop the setup checks from the core chains' scan inputs, since scan_en holds
# every flip-flop that they reach, in the slices too, on D; the sign-off then takes those ports as
# asynchronous. They are static in this mode. scripts/check_scan_ports.tcl (make scan-ports-func) proves that
# these paths end only on SI pins whose SE is 0, and hold stays timed.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the core scan inputs, which scan_en holds away from every flip-flop that they reach in mode func, so that they are static there; the false path on their setup checks is proved by scripts/check_scan_ports.tcl"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# Power
# The SoC feeds the M8 and M9 mesh at its bumps on M9, whose feed points scripts/top_power_sources.tcl
# writes into signoff/iac_top_sources.toml from the floorplan. The plan names no bump sites, so the
# generator assumes a row of each rail every 50 um, the rails 25 um apart, and a 16 um pad on every M9
# strap of its rail. The memories' power comes with each slice's own run, whose limits carry it.
[power]
workload = "test=workload"
