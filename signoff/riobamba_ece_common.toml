design = "design.json"
# about 140,000 instances with fill, so every tool gets four times its usual time
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# clocks and resets take the drivers of the other ports
[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports in functional mode, where they have no function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# functional ports in shift mode, held and sampled by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into ten chains after global placement"

# ring to core
# the shadow's valid flag is a level of its own, so it is named ahead of the
# shadow data, which it would otherwise match
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.shadow_valid"]
to = ["u_config_sync.u_shadow_valid_sync.*"]
modes = ["func"]
reason = "the shadow's valid flag reaches the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow*"]
modes = ["func"]
reason = "the shadow set is frozen while the acknowledge is high, and the core captures it on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*"]
to = ["u_config_sync.u_*_sync.*"]
modes = ["func"]
reason = "the request, the shadow's valid flag and the pending level reach the core through two-flop synchronizers, one for each signal"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.*", "status_configured", "status_halted", "status_idle", "status_halt_reject", "status_halt_overflow"]
to = ["u_ring_node.u_*_sync.*"]
modes = ["func"]
reason = "the acknowledge and the status bits, the two halt causes among them, reach the ring domain through two-flop synchronizers"

# pin resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through reset_sync on each domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "the resets are held inactive by the tester while the chains shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"

[[allow]]
what = "constant_output"
names = ["m0_arsize", "m0_arburst", "m0_awsize", "m0_awburst", "m1_awsize", "m1_awburst", "m1_awlen"]
reason = "every burst is INCR of 32-byte beats, and every parity burst has eight beats"

[[allow]]
what = "unread_input"
names = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "m1_bid[2]", "m1_bid[3]"]
reason = "reserved descriptor fields, and the upper bits of the parity write IDs, which are 8 to 10 and told apart by their low bits"

# coarse extents are cut into one-segment pieces, so they hold the aligned rate
[[goal]]
figure = "bench_coarse_beats_per_kcycle"
min = 1000

# release 1.3 aims for register clock gating, from release 1.2's 108,756 cells
# at synthesis
[[goal]]
figure = "synth_cells"
max = 97880
