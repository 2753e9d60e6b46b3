include = ["signoff/ember_pcl.limits.toml", "signoff/ember_pcl_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ember_pcl/results/asap7/ember_pcl/base/1_2_yosys.v"
odb = "build/ember_pcl/results/asap7/ember_pcl/base/6_final.odb"
gds = "build/ember_pcl/results/asap7/ember_pcl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ember_pcl_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ember_pcl_scan.sdc"]

# Scan ports in functional mode, where they are held static: a nominal
# tenth of the period keeps their paths timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.084]
output_ns = [0.0, 0.084]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "pcl_sensor"
lef = "views/pcl_sensor.lef"
lib = { slow = "views/pcl_sensor_ss.lib", typical = "views/pcl_sensor_tt.lib", fast = "views/pcl_sensor_ff.lib" }
model = ["tb/pcl_sensor_pkg.sv", "tb/models/pcl_sensor.sv"]

# The top is built against the bank's abstract from its clock tree stage,
# whose pins and obstructions the routed bank keeps. Timing comes from the
# routed bank's views.
[[macro]]
name = "pcl_bank"
lef = "build/ember_pcl/bank_views/pcl_bank.lef"
gds = "build/pcl_bank/results/asap7/pcl_bank/base/6_final.gds"
lib = { slow = "build/pcl_bank/views/pcl_bank_ss.lib", typical = "build/pcl_bank/views/pcl_bank_tt.lib", fast = "build/pcl_bank/views/pcl_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# AXI responses and addresses
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded"

# Reset synchronizers
# Each raw reset asserts asynchronously and is released through a
# two-stage synchronizer in its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.g_stage[*].u_flop", "u_key_reset_sync.g_stage[*].u_flop", "u_result_reset_sync.g_stage[*].u_flop"]
reason = "core reset, released by two-stage synchronizers on clk_core"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.g_stage[*].u_flop"]
reason = "AXI reset, released on clk_core and stretched over two clk_axi edges (design review R1)"

[[crossing]]
scheme = "reset"
from = ["sense_rst_n"]
to = ["u_sense_reset_sync.g_stage[*].u_flop"]
reason = "sensor reset, released by a two-stage synchronizer on clk_sense"

# Sensor interface handshake
# A four-phase request and acknowledge between clk_axi and clk_sense. The
# request is clamped low by the AXI domain's asynchronous reset, so that
# the sensor side sees no request while the AXI side is in reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_sense_if.request"]
to = ["u_sense_if.u_request_sync.stage"]
gated_by = ["u_axi_reset_port.g_stage[0].u_flop"]
reason = "request of the four-phase handshake, two stages on clk_sense, cleared by the AXI reset"

[[crossing]]
scheme = "other"
from = ["u_axi_reset_port.g_stage[0].u_flop"]
to = ["u_sense_if.u_request_sync.stage"]
reason = "the AXI domain's asynchronous reset clamps the request low at the synchronizer's input; it falls at once on reset entry, when the request is being cleared, and rises on release, while the request is still low, so the synchronizer never samples a change of the clamp alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_sense_if.acknowledge", "u_sense_if.heartbeat"]
reason = "acknowledge of the handshake and the sensor's heartbeat toggle, two stages on clk_axi"

[[crossing]]
scheme = "synchroniser"
from = ["u_sense_if.droop_level"]
reason = "droop level from the sensor, a level held for many clk_core cycles, two stages on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["sense_reset_n"]
to = ["u_sense_if.u_sense_reset_sync.stage"]
reason = "the sensor domain's released reset, read on clk_axi to clear the temperature register"

[[crossing]]
scheme = "qualified"
from = ["u_sense_if.payload_sample", "u_sense_if.payload_enable", "u_sense_if.payload_trim"]
reason = "held while the request is high; the sensor side takes them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_sense_if.reading"]
reason = "held by the sensor side while the acknowledge is high; the AXI side takes it only once the synchronized acknowledge is high"
