# ------------------------------------------------------------------------------
# fht_lane.toml
# Sign-off configuration of fht_lane
# ------------------------------------------------------------------------------

include                   = "signoff/fht_lane.limits.toml"
design                    = "designs/fht_lane.json"

[files]
synth                     = "build/fht_lane/results/asap7/fht_lane/base/1_2_yosys.v"
odb                       = "build/fht_lane/results/asap7/fht_lane/base/6_final.odb"
gds                       = "build/fht_lane/results/asap7/fht_lane/base/6_final.gds"

# Partition port budgets. Inner ports keep 35% of the period inside the lane.

[[timing.port]]
name                      = "dft_*"
modes                     = ["func", "mbist", "shift"]
input_ns                  = [0.0, 2.5]
output_ns                 = [0.0, 2.5]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[timing.port]]
name                      = "*"
modes                     = ["shift"]
input_ns                  = [0.0, 2.5]
output_ns                 = [0.0, 2.5]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[timing.port]]
name                      = "tx_tready"
modes                     = ["func", "mbist"]
input_ns                  = [0.0, 0.410]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[timing.port]]
name                      = "rx_*"
modes                     = ["func", "mbist"]
input_ns                  = [0.0, 0.410]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[timing.port]]
name                      = "tx_*"
modes                     = ["func", "mbist"]
output_ns                 = [0.0, 0.360]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[timing.port]]
name                      = "*"
modes                     = ["func", "mbist"]
input_ns                  = [0.0, 0.6115]
output_ns                 = [0.0, 0.6115]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

# Scan chains are stitched by location before the clock tree, so the RTL
# ties the scan outputs low and leaves the scan inputs unread.
[[inserted]]
hold                      = { dft_scan_en = 0, dft_test_mode = 0 }
ports                     = ["dft_scan_in*", "dft_scan_out*"]
stage                     = "layout"
reason                    = "scan chains are stitched by location in the physical flow"

[[mode]]
name                      = "func"
sdc                       = ["constraints/fht_lane/func.sdc"]

[[mode]]
name                      = "mbist"
sdc                       = ["constraints/fht_lane/mbist.sdc"]

[[mode]]
name                      = "shift"
sdc                       = ["constraints/fht_lane/shift.sdc"]

[[macro]]
name                      = "fakeram_256x128"
model                     = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name                      = "fakeram_256x64"
model                     = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name                      = "fakeram7_64x28"
model                     = ["sim/macros/fakeram7_64x28.v"]


# A run beyond the twelve of the design file: frames of more than 511 beats,
# where the receive beat index stops at its maximum

[[extra_bench]]
top                       = "fht_lane_tb"
files                     = ["tb/fht_lane_tb.sv"]
timescale                 = "1ns/1ps"
plusargs                  = ["+test=long"]
