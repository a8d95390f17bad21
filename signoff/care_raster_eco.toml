include = ["signoff/care_raster.limits.toml", "signoff/power_sources.toml"]
name = "care_raster-eco"
design = "build/eco/src/design.json"

# The ECO's result folder, which make passes with -D result=..., and the released database
[vars]
result = "build/care_raster_eco"
base = "build/care_raster"

[files]
synth = "$result/1_synth.v"
odb = "$result/6_final.odb"
gds = "$result/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/care_raster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/care_raster_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/sim/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/sim/macros/fakeregfile_64x64.sv"]

[power]
corner = "SS"

# Release 1.1 is an ECO on the released 1.0 database
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The start cells that the ECO removes: the gates of the old input cones of read_hold[5:0] and
# frame_data[1:0], which drive nothing once the patched cones feed those flops
except = [
    "_34397_", "_34399_", "_34401_", "_34402_", "_34403_", "_34406_",
    "_34409_", "_34410_", "_34433_", "_34434_", "_34435_", "_34436_",
    "_34438_", "_34439_", "_34440_", "_34441_", "_34442_", "_34443_",
    "_34444_", "_34445_", "_34446_", "_34447_", "_34448_", "_34449_",
    "_34450_", "_34451_", "_34452_", "_34453_", "_34454_", "_34455_",
    "_34456_", "_34458_", "_34461_", "_34462_", "_34465_", "_34467_",
    "_34468_", "_34469_", "_34470_", "_34471_", "_34472_", "_34474_",
    "_34475_", "_34477_", "_34478_", "_34479_", "_34480_", "_34481_",
    "_34482_", "_34483_", "_34484_", "_34485_", "_34487_", "_34488_",
    "_34489_", "_34491_", "_34493_", "_34494_", "_34495_", "_34496_",
    "_34497_", "_44725_", "_44726_", "_44727_", "_44728_", "_44729_",
    "_44731_", "_44732_", "_44733_", "_44734_", "_44735_", "_44736_",
    "_44737_",
]
reason = "these gates formed the 1.0 read-value and ID logic of read_hold[5:0] and frame_data[1:0], and the ECO removes them because nothing reads them after the change (each is listed in the ECO's summary report)"

# Size of the change, from the patch's cones before the first ECO run (run record r08)
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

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
from = ["u_ring_bridge.copy_request*", "u_ring_bridge.access_request*", "u_ring_bridge.copy_acknowledge*", "u_ring_bridge.access_acknowledge*", "u_ring_bridge.config_needed*"]
reason = "four-phase request and acknowledge levels and the core's copy request, each through a two-flop sync_bit"

# Words held stable from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.copy_data*", "u_ring_bridge.read_hold*", "u_ring_node.frame_address*", "u_ring_node.frame_data*", "u_ring_node.frame_header*"]
reason = "held from request to acknowledge; the receiving side loads them only after its synchronized request or acknowledge"
