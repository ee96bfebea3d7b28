# ------------------------------------------------------------------------------
# fht_stats.toml
# Sign-off configuration of fht_stats
# ------------------------------------------------------------------------------

include                   = "signoff/fht_stats.limits.toml"
design                    = "designs/fht_stats.json"

[files]
synth                     = "build/fht_stats/results/asap7/fht_stats/base/1_2_yosys.v"
odb                       = "build/fht_stats/results/asap7/fht_stats/base/6_final.odb"
gds                       = "build/fht_stats/results/asap7/fht_stats/base/6_final.gds"

# Partition port budgets. Every port keeps 35% of the period inside the partition.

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
name                      = "*"
modes                     = ["func", "mbist"]
input_ns                  = [0.0, 0.6115]
output_ns                 = [0.0, 0.6115]
driver                    = "BUFx4_ASAP7_75t_R"
load_ff                   = 5

[[mode]]
name                      = "func"
sdc                       = ["constraints/fht_stats/func.sdc"]

[[mode]]
name                      = "mbist"
sdc                       = ["constraints/fht_stats/mbist.sdc"]

[[mode]]
name                      = "shift"
sdc                       = ["constraints/fht_stats/shift.sdc"]

[[macro]]
name                      = "fakeregfile_128x64"
model                     = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name                      = "fakeregfile_64x64"
model                     = ["sim/macros/fakeregfile_64x64.v"]
