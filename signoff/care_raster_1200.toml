# Release 2.0 at the 1.2 GHz grade: the same database as signoff/care_raster.toml
include = ["signoff/care_raster_1200.limits.toml", "signoff/power_sources.toml"]
name = "care_raster_1200"
design = "design.json"

# The flow's result folder, which make passes with -D result=...
[vars]
result = "build/care_raster"

[files]
synth = "$result/1_synth.v"
odb = "$result/6_final.odb"
gds = "$result/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/care_raster_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/care_raster_1200_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[power]
corner = "SS"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains by location after placement"

# Resets are asynchronous at the pins and enter through reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "pass_rst_n"]
modes = ["func"]
reason = "each domain's reset pin goes only into the first stage of its own two-flop reset synchronizer"

# Handshake levels between the ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.copy_request*", "u_ring_bridge.access_request*", "u_ring_bridge.copy_acknowledge*", "u_ring_bridge.access_acknowledge*", "u_ring_bridge.config_needed*", "u_ring_bridge.copy_busy*"]
reason = "four-phase request and acknowledge levels, the core's copy request and the ring's copy-busy level, each through a two-flop sync_bit"

# Words held stable from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.copy_data*", "u_ring_bridge.read_hold*", "u_ring_node.frame_address*", "u_ring_node.frame_data*", "u_ring_node.frame_header*"]
reason = "held from request to acknowledge; the receiving side loads them only after its synchronized request or acknowledge"
