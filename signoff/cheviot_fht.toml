# ------------------------------------------------------------------------------
# cheviot_fht.toml
# Sign-off configuration of cheviot_fht
# ------------------------------------------------------------------------------

include                   = "signoff/cheviot_fht.limits.toml"
design                    = "designs/cheviot_fht.json"

# The top's DRC and LVS read the merged GDS of all five partitions.
patience                  = 3

[files]
synth                     = "build/cheviot_fht/results/asap7/cheviot_fht/base/1_2_yosys.v"
odb                       = "build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.odb"
gds                       = "build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.gds"

# Scan chains are stitched by location before the clock tree, so the RTL
# ties the scan outputs low and leaves the scan inputs unread.
[[inserted]]
hold                      = { dft_scan_en = 0, dft_test_mode = 0 }
ports                     = ["dft_scan_in*", "dft_scan_out*"]
stage                     = "layout"
reason                    = "scan chains are stitched by location in the physical flow"

# In func and mbist each partition holds its scan enable at 0, so no scan
# flop inside takes SI. The partition views show the scan inputs as timed
# pins without that mux, and the top cuts its scan-input ports in these
# modes, so the top's crossing search takes each port-to-partition path as
# a crossing. The partitions' own sign-off searches their scan inputs under
# the same case analysis and finds none.
[[crossing]]
scheme                    = "static"
from                      = ["dft_scan_in"]
to                        = ["u_lane*.dft_scan_in", "u_stats.dft_scan_in"]
modes                     = ["func", "mbist"]
reason                    = "scan inputs are read only in shift; in func and mbist every partition holds dft_scan_en at 0, so no flop captures SI"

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

# Hardened partitions, by the views of their routed databases
[[macro]]
name                      = "fht_lane"
lef                       = "build/views/fht_lane.lef"
gds                       = "build/views/fht_lane.gds"
lib                       = { slow = "build/views/fht_lane_slow.lib", typical = "build/views/fht_lane_typical.lib", fast = "build/views/fht_lane_fast.lib" }

[[macro]]
name                      = "fht_stats"
lef                       = "build/views/fht_stats.lef"
gds                       = "build/views/fht_stats.gds"
lib                       = { slow = "build/views/fht_stats_slow.lib", typical = "build/views/fht_stats_typical.lib", fast = "build/views/fht_stats_fast.lib" }

# Coverage exclusions, code that no input reaches in this assembly

[[coverage.exclude]]
module                    = "fht_cfg_decoder"
text                      = ["timer_q == TIMEOUT"]
reason                    = "Every target on the configuration bus answers: a lane 4 cycles after the request, the statistics partition within 270 and the BIST controller after 1. All of them leave reset in the same cycle as the decoder, so the 1023-cycle timeout of NO_RESPONSE cannot expire."

[[coverage.exclude]]
module                    = "fht_cfg_decoder"
text                      = ["default: begin"]
reason                    = "state_q is loaded only with the five codes of state_t, so the three spare codes of the 3-bit register never occur."

[[coverage.exclude]]
module                    = "fht_cfg_decoder"
text                      = ["rsp_index <= 4'(RECORDS)"]
reason                    = "The lane asks for response beats 0 to rsp_beats - 1 and holds rsp_index at 0 between requests. rsp_beats is at most RECORDS + 1, so rsp_index never exceeds RECORDS and the zero word is never selected."

[[coverage.exclude]]
module                    = "fht_mbist_ctrl"
text                      = ["default: begin"]
reason                    = "phase_q is loaded only with the five codes of phase_t, so the three spare codes of the 3-bit register never occur."

