<!-- ========================================================================
     README.md
     Cheviot-FHT block overview and status
     ======================================================================== -->

# Cheviot-FHT

Cheviot-FHT is the four-lane 100G fronthaul traffic generator and analyzer of a
base-station test instrument. Each lane sends eCPRI or IEEE 1914.3 frames from
pattern memories on a schedule, stamps them with SEQ_ID and transmit time, and
analyzes the frames that come back: sequence loss, duplicates and reordering,
mismatched IQ samples and latency. A statistics partition keeps a latency
histogram and per-flow counters for every lane, and the top level distributes
the IEEE 1588 time of day, runs March C- on all 32 SRAM macros and executes
configuration packets that arrive on lane 0. The block is written in
SystemVerilog and implemented in ASAP7 at 1.0625 GHz (941 ps) with
OpenROAD-flow-scripts, as three levels: `fht_lane` (placed four times),
`fht_stats` and the top `cheviot_fht`.

![Routed lane partition](runs/fht_lane_final.png)

The picture shows the routed `fht_lane` of run record R05 (164 x 163 um): the
two transmit pattern macros in the west, the two receive copies in the east,
the table and profile macros in the centre column, and standard-cell density
in blue. `runs/fht_stats_final.png` and `runs/cheviot_fht_final.png` show the
other two levels.

## Status

The design is not signed off. Every level has been routed to GDS and run
through the full sign-off command in modes func, mbist and shift at the slow
and fast corners with extracted parasitics (run record R05, RTL of commit
5d11c83). `fht_stats` gives SIGNOFF PASS. `fht_lane` misses setup by 19.3 ps
on 23 endpoints, hold by 0.14 ps and one scan-input port buffer, and the top
misses setup by 322 ps and hold by 312 ps and fails its clock, electrical,
IR, DRC, LVS and gate-level checks, most of it traced to its own clock tree (run
record R05). Each miss stands in `signoff/pending` with its figure and cause.

RTL freeze is declared at commit 5d11c83, the last commit that changed
`rtl/`. From then on an RTL change needs a reason from a report, a review
finding or a failing test.

The following table gives each target of the block specification with the
figure measured so far and the run that gave it. A run number names a record
in `runs/`, and a name such as `fht_lane:latency` names a testbench run
(`+test=latency` of the lane testbench). Timing figures of R05 are the sign-off
command's over every mode and both corners, and every figure that involves
the SRAM macros rests on their abstract (typical-only) timing views, so it is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941 ps | setup -19.3 ps (23 endpoints), hold -0.14 ps | R05 |
| Core clock at SS, statistics | 941 ps | setup +18.8 ps, hold +1.9 ps | R05 |
| Core clock at SS, top's own logic | 941 ps | setup -321.5 ps, hold -311.7 ps | R05 |
| Scan shift | 200 MHz | setup met in mode shift at every level; hold -0.14 ps in the lane | R05 |
| Transmit throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Receive throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Transmit latency | 7 cycles or fewer | 6 | `fht_lane:latency` |
| Receive latency | 8 cycles or fewer | 7 | `fht_lane:latency` |
| Histogram updates | 1 per lane per cycle | 1.0 | `fht_stats:workload` |
| Memory BIST, March C- on 32 macros | 30,000 cycles | 2,580 | `cheviot_fht:mbist` |
| Functional SRAM setup slack | 40 ps at SS | +40.7 ps worst into a macro in each of `u_lane0` to `u_lane3` (flat timing, func, SS, estimate) | R05 |
| Utilization | 53% lane, 52% statistics | 49.35% lane, 51.38% statistics (routed) | R05 |
| Plain channels | 12 um at most | 11.824 um between lanes (routed top) | R05 |
| Outline | about 3:1 | 700 x 233.2 um (3.0:1) | R04 |
| Scan chains | 800 flops at most | 17 chains of at most 694 flops (lane), 6 of at most 651 (statistics), 3 of at most 704 (top); all 77 chains (53,180 flops) shift through the assembled netlist | R05 |
| 0% of 294,121 cells share | 35% of cells at most | 0% of 294,121 cells | R05 |
| Static IR drop | 3% per rail | VDD 31.8%, VSS 6.5% summed (top 30.8% and 5.5%, lane 0.95%, statistics 0.99%) | R05 |
| Cells | lane 24,000, statistics 20,000, top 9,000 (estimates) | 55,546, 15,610 and 9,059 synthesized | R05 |

The lane holds about twice the estimated cells at the lowest accepted flow
count (`FLOWS` = 16). Run record R01 gives the breakdown.

## Tools

The following tools must be installed: `signoff` (the sign-off command, which
alone decides whether a level is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Python 3 and GNU Make. `scripts/layout_png.py` also needs
`openroad -python`.

## Test

The test command is:

    make ci

It runs the reference model's self-test, a four-state Icarus simulation of
every level in which no control output may be unknown after the minimum
reset (`scripts/xcheck.sh`), regenerates the model's cases and
compares them with `tests/cases`, runs `signoff run --only
lock,design,bench,coverage,mutants` on `fht_stats`, `fht_lane` and
`cheviot_fht` (coverage must reach 90% of lines and of branches at each level;
the exclusions in the sign-off configuration give their reasons), takes
the lane through global placement, checks its constraints in every mode, holds
the placed lane to the floorplan targets with `scripts/check_floorplan.py`
(which must also fail on a corrupted copy), checks with
`scripts/bypass_timing.tcl` that scan capture through the memory bypass is
timed in mode shift and cut in mode func, and runs `signoff run --early` on
every level (the lane on its placed database, the others on their synthesized
netlists). It takes about 15 minutes on 15 cores.

Other targets: `make bench-LEVEL` and `make function-LEVEL` for one level,
`make cases`, the flow stages `make lane-place`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-eco`, `lane-final`, `lane-finish` (and the same for
`stats` and `top`), `make lane-views` and `make stats-views` for the
partitions' LEF, GDS and Liberty views, and the project's own checks
`make scan-shift`, `make flat-timing`, `make check-targets`,
`make clock-report` and `make test-table`. `make signoff` rebuilds every level
from a clean checkout to GDS, runs the sign-off command on each and then those
checks. It takes several hours on 15 cores, and one lane detailed route needs
about 25 GB, so two must not run side by side on a 48 GB machine.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file, package `fht_pkg` |
| `sim/macros/` | behavioural models of the five SRAM macro types |
| `tb/` | one self-checking testbench per level |
| `model/` | Python reference model and the generators of `tests/cases/` |
| `constraints/` | SDC per level and mode (func, mbist, shift) and for the flow |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | CI driver and the project's own checks |

## Open items

The open sign-off items are listed in `signoff/pending`, each with its figure
and cause, and run record R05 describes them. The main ones are the top's
clock tree, which needs a branch of its own for each partition clock pin, the
top's placement of repair buffers outside its power grid, the lane's setup
(-19.3 ps) and the ECO stage, which stopped on the lane with DRT-1231 and so
left out the lane's scan-input buffers. The top's LVS and gate-level runs
fail for reasons not yet diagnosed.

The project's flat timing (`scripts/flat_timing.sh`) reports loaded drivers
without parasitics (1,383 clock-tree load cells, `clkload*`) as a miss in every
session, besides the top's timing misses. Its port budgets are averaged
differently from the sign-off command's at the top, the scan shift simulation
uses the project's own models of the scan flop and clock gate without delays,
and the BIST column of `runs/test_results.rst` comes from the RTL bench.
