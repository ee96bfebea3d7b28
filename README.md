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
and fast corners with extracted parasitics (run records R05 and R06, RTL of
commit 5d11c83). `fht_lane` and `fht_stats` give SIGNOFF PASS. The top gives SIGNOFF OPEN
with 26 checks passed, among them clocks, drc, lvs, gatesim and levels. It
misses setup by 104.5 ps at SS on 5 endpoints, hold by 3.5 ps at FF in mode
shift on 12, slew by 12 ps at one pin, and the static drop at the statistics
partition (VSS 5.53%, VDD 2.44%), which rests on how the command models a
hardened partition's power (run record R06).
Each miss stands in `signoff/pending` with its figure and cause.

RTL freeze is declared at commit 5d11c83, the last commit that changed
`rtl/`. From then on an RTL change needs a reason from a report, a review
finding or a failing test.

The following table gives each target of the block specification with the
figure measured so far and the run that gave it. A run number names a record
in `runs/`, and a name such as `fht_lane:latency` names a testbench run
(`+test=latency` of the lane testbench). Timing figures of R05 and R06 are the sign-off
command's over every mode and both corners, and every figure that involves
the SRAM macros rests on their abstract (typical-only) timing views, so it is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941 ps | setup +8.6 ps, hold +7.3 ps (FF) | R06 |
| Core clock at SS, statistics | 941 ps | setup +18.8 ps, hold +1.9 ps | R06 |
| Core clock at SS, top's own logic | 941 ps | setup -104.5 ps (5 endpoints), hold -3.5 ps (FF, mode shift, 12 endpoints) | R06 |
| Scan shift | 200 MHz | setup met in mode shift at every level; hold met in the lane and statistics partition, hold -3.5 ps at the top | R06 |
| Transmit throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Receive throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Transmit latency | 7 cycles or fewer | 6 | `fht_lane:latency` |
| Receive latency | 8 cycles or fewer | 7 | `fht_lane:latency` |
| Histogram updates | 1 per lane per cycle | 1.0 | `fht_stats:workload` |
| Memory BIST, March C- on 32 macros | 30,000 cycles | 2,580 | `cheviot_fht:mbist` |
| Functional SRAM setup slack | 40 ps at SS | +41.5 ps worst into a macro in each of `u_lane0` to `u_lane3` (flat timing, func, SS, estimate) | R06 |
| Utilization | 53% lane, 52% statistics | 49.66% lane, 51.38% statistics (routed) | R06 |
| Plain channels | 12 um at most | 11.824 um between lanes (routed top) | R05 |
| Outline | about 3:1 | 700 x 233.2 um (3.0:1) | R04 |
| Scan chains | 800 flops at most | 17 chains of at most 694 flops (lane), 6 of at most 651 (statistics), 3 of at most 704 (top); all 77 chains (53,180 flops) shift through the assembled netlist | R05 |
| SLVT share | 35% of cells at most | 0% of 292,147 cells | R06 |
| Static IR drop | 3% per rail | not met: the top reads VDD 2.44%, VSS 5.53% at the statistics partition (its check ends open); lane 0.95% / 1.00%, statistics 0.99% / 0.83% | R06 |
| Cells | lane 24,000, statistics 20,000, top 9,000 (estimates) | 55,546, 15,610 and 9,059 synthesized | R05 |

The lane holds about twice the estimated cells at the lowest accepted flow
count (`FLOWS` = 16). Run record R01 gives the breakdown.

## Tools

The following tools must be installed: `signoff` (the sign-off command, which
alone decides whether a level is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Python 3 with the KLayout module (`klayout`, for the partitions'
GDS) and GNU Make. `scripts/layout_png.py` also needs `openroad -python`.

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
and cause, and run record R06 describes them. The top's setup misses run
through band buffers that its ECO added on long nets and timed without their
wires, the hold misses are on the scan enable in mode shift, and the slew miss
is one band pin whose driver is already LVT.

The top's drop at the statistics partition rests on how the sign-off command
models a hardened partition's power: all of it on one node at the centre of
each supply pin shape. A trial with the partitions' pin shapes cut into
2.16 um pieces read under 1%, but no check of the project's own measures the
top that way yet, and the item stays open.

The clock and reset pins stand in the gap east of the statistics partition
instead of at the centre of the north edge, because the global router took
the clock across the partition on M5, where it has no track (run record R06).

The project's flat timing (`scripts/flat_timing.sh`) reports loaded drivers
without parasitics (clock-tree load cells, `clkload*`) as a miss in every
session, besides any timing miss. Its port budgets are averaged
differently from the sign-off command's at the top, the scan shift simulation
uses the project's own models of the scan flop and clock gate without delays,
and the BIST column of `runs/test_results.rst` comes from the RTL bench.
