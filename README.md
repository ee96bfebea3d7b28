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

![Placed lane partition](runs/fht_lane_place.png)

The picture shows one placed `fht_lane` (164 x 163 um): the two transmit
pattern macros in the west, the two receive copies in the east, the table and
profile macros in the centre column, and standard-cell density in blue.

## Status

The design is not signed off. Every level is synthesized at full size and
placed, with its slow-corner timing within 5% of the period, and the
testbenches of all three levels pass with their mutants. Clock trees, scan
stitching, routing, GDS and the full sign-off run are open.

The following table gives each target of the block specification with the
figure measured so far and the run that gave it. A run number names a record
in `runs/`, and a name such as `fht_lane:latency` names a testbench run
(`+test=latency` of the lane testbench). The testbench figures and R03 come
from the RTL of commit 9104e97, and R04 from the same RTL with views of the R03
partition placements. Figures of placed designs use
ideal clocks and placement parasitics, and every figure that involves the
SRAM macros rests on their abstract (typical-only) timing views, so it is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941 ps | WNS -33.8 ps, TNS -4.3 ns (placed) | R03 |
| Core clock at SS, statistics | 941 ps | WNS +18.7 ps (placed) | R03 |
| Core clock at SS, top's own logic | 941 ps | WNS +0.1 ps, hold +2.1 ps (placed, func SDC) | R04 |
| Scan shift | 200 MHz | WNS +1,878 ps lane, +2,051 ps statistics (placed, shift SDC) | R03 |
| Transmit throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Receive throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Transmit latency | 7 cycles or fewer | 6 | `fht_lane:latency` |
| Receive latency | 8 cycles or fewer | 7 | `fht_lane:latency` |
| Histogram updates | 1 per lane per cycle | 1.0 | `fht_stats:workload` |
| Memory BIST, March C- on 32 macros | 30,000 cycles | 2,580 | `cheviot_fht:mbist` |
| Functional SRAM setup slack | 40 ps at SS | +64.9 ps worst into a macro (the placement before R03's fix, one lane, estimate) | R03 |
| Utilization | 53% lane, 52% statistics | 44.3% lane, 45.6% statistics (placed, before clock tree) | R03 |
| Plain channels | 12 um at most | 11.8 um between lanes | R04 |
| Outline | about 3:1 | 700 x 233 um (3.0:1) | R04 |
| Scan chains | 800 flops at most | 17, 6 and 3 chains planned for 11,770, 3,902 and about 2,110 flops; not stitched | R03, R04 |
| SLVT share | 35% of cells at most | 0% (flows use RVT and LVT only) | R03 |
| Static IR drop | 3% per rail | not run | open |
| Cells | lane 24,000, statistics 20,000, top 9,000 (estimates) | 55,673, 15,618 and 9,059 synthesized | R03, R04 |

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
`make lane-place`, `make stats-place` and `make cases`.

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

The open sign-off items are listed in `signoff/pending`. Everything after
placement is open: scan stitching, clock trees, routing, abstracts from the
routed partitions, assembly of the top, GDS, DRC, LVS, IR drop, power and the
full sign-off run of every level.
