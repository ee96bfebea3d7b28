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

# The statistics partition's only writable control is the clear bit
# (cfg_wdata[0]); the other write-data bits have no register behind them.
[[allow]]
what                      = "unread_input"
names                     = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason                    = "only the clear bit of the configuration write data has a register in the statistics partition"

# Scan chains are stitched by location before the clock tree, so the RTL
# ties the scan outputs low and leaves the scan inputs unread.
[[inserted]]
hold                      = { dft_scan_en = 0, dft_test_mode = 0 }
ports                     = ["dft_scan_in*", "dft_scan_out*"]
stage                     = "layout"
reason                    = "scan chains are stitched by location in the physical flow"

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

