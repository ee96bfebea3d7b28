# ------------------------------------------------------------------------------
# cheviot_fht.toml
# Sign-off configuration of cheviot_fht
# ------------------------------------------------------------------------------

include                   = "signoff/cheviot_fht.limits.toml"
design                    = "designs/cheviot_fht.json"

[files]
synth                     = "build/cheviot_fht/results/asap7/cheviot_fht/base/1_2_yosys.v"
odb                       = "build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.odb"
gds                       = "build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.gds"

[[mode]]
name                      = "func"
sdc                       = ["constraints/cheviot_fht/func.sdc"]

[[mode]]
name                      = "mbist"
sdc                       = ["constraints/cheviot_fht/mbist.sdc"]

[[mode]]
name                      = "shift"
sdc                       = ["constraints/cheviot_fht/shift.sdc"]

[[macro]]
name                      = "fakeram_256x128"
model                     = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name                      = "fakeram_256x64"
model                     = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name                      = "fakeram7_64x28"
model                     = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name                      = "fakeregfile_128x64"
model                     = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name                      = "fakeregfile_64x64"
model                     = ["sim/macros/fakeregfile_64x64.v"]

# Hardened partitions, black boxes until their views are written
[[macro]]
name                      = "fht_lane"

[[macro]]
name                      = "fht_stats"
