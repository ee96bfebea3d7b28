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

# The lane reads the time of day up to bit 63: 32 bits of seconds and 32 of
# nanoseconds. The top 16 bits of the 48-bit seconds field have no reader.
[[allow]]
what                      = "unread_input"
names                     = ["tod_time[64]", "tod_time[65]", "tod_time[66]", "tod_time[67]", "tod_time[68]", "tod_time[69]", "tod_time[70]", "tod_time[71]", "tod_time[72]", "tod_time[73]", "tod_time[74]", "tod_time[75]", "tod_time[76]", "tod_time[77]", "tod_time[78]", "tod_time[79]"]
reason                    = "the lane uses 32 bits of the 48-bit seconds field of the time of day"

# With FLOWS = 16 the flow number of an error fits in four bits, and the port
# keeps the six bits of the 48-flow build.
[[allow]]
what                      = "constant_output"
names                     = ["err_flow[4]", "err_flow[5]"]
reason                    = "FLOWS = 16 leaves the two upper bits of the error's flow number at zero"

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
