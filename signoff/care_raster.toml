include = "signoff/care_raster.limits.toml"
design = "design.json"

[files]
synth = "build/care_raster/1_synth.v"
odb = "build/care_raster/6_final.odb"
gds = "build/care_raster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/care_raster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/care_raster_shift.sdc"]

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
