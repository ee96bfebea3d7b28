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

![Assembled top](runs/cheviot_fht_gds.png)

The picture shows the merged GDS of the top of run R08 (684.13 x 229.33 um),
drawn by `scripts/gds_png.py` with M4 and the cell outlines only: the four
lanes along the south edge with their six SRAM macros each (the narrow
columns), the statistics partition with its eight register files north of
them, and the top's own wiring in the band between and in the north-west
region.

## Status

@STATUS@

The following table gives each target of the block specification with the
figure measured so far, the run that gave it and that run's commit. A run
number names a record in `runs/`, and a name such as `fht_lane:latency` names a
testbench run (`+test=latency` of the lane testbench). Timing figures of R07
are the sign-off command's over every mode and the slow, typical and fast
corners, and every figure that involves the SRAM macros rests on their
abstract (typical-only) timing views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941 ps | setup +3.3 ps; hold -9.2 ps at FF on 6 endpoints | R07 |
| Core clock at SS, statistics | 941 ps | setup +27.7 ps, hold +4.6 ps (FF) | R07 |
| Core clock at SS, top's own logic | 941 ps | setup -42.7 ps (2 endpoints into lane 3); hold +10.4 ps at FF | R07 |
| Scan shift | 200 MHz | setup met in mode shift at every level; hold as at the core clock (lane -9.2 ps) | R07 |
| Transmit throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Receive throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Transmit latency | 7 cycles or fewer | 6 | `fht_lane:latency` |
| Receive latency | 8 cycles or fewer | 7 | `fht_lane:latency` |
| Histogram updates | 1 per lane per cycle | 1.0 | `fht_stats:workload` |
| Memory BIST, March C- on 32 macros | 30,000 cycles | 2,580; on R07's final netlists every macro passes and one fault in a macro of each type is caught (`make netlist-mbist`) | `cheviot_fht:mbist`, R07 |
| Functional SRAM setup slack | 40 ps at SS | not measured on R07 (flat timing was not run); on R06's databases +380.4 ps into a macro and +482.9 ps from read data (estimate) | R06 |
| Utilization | 53% lane, 52% statistics, within 1 point | 52.40% lane, 49.88% statistics (miss) | R07 |
| Outline | lane 25,600, statistics 8,250, top 158,500 um2 | 25,445, 8,232 and 156,891 um2 (684.13 x 229.33 um, 3.0:1) | R07 |
| Plain channels | 12 um at most | 11.936 um between lanes | R07 |
| Scan chains | 800 flops at most | 77 chains of at most 695 flops (lane), 654 (statistics) and 704 (top), 53,261 flops in all, shift through R07's assembled netlist | R07 |
| SLVT share | 35% of cells at most | 0% of 277,281 cells | R07 |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | lane 0.95% / 0.94%, statistics 0.89% / 0.75%, top 1.04% / 1.04% at the statistics partition | R07 |
| Cells | lane 24,000, statistics 20,000, top 9,000 (estimates) | 56,181, 15,546 and 9,107 synthesized | R07 |

Figures of run R07 come from commit c46b657's checkout, into which the run's
later fixes were pulled, with the run's own pending list; the README and
records were written after it.

## Tools

The following tools must be installed: `signoff` (the sign-off command, which
alone decides whether a level is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, Python 3 with the KLayout module (`klayout`, for
the partitions' GDS and the README picture) and GNU Make. `scripts/layout_png.py` also needs `openroad -python`.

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
partitions' LEF, GDS and Liberty views, the project's own checks
`make scan-shift`, `make flat-timing`, `make check-targets`,
`make clock-report`, `make test-table` (the netlist runs of the assembled top
and `runs/test_results.rst`) and `tests/guard/collar_guard.sh`, and
`make handoff`, which writes every hand-off view into `build/handoff` (see the
Cheviot-FHT Integration Notes, section 2). `make signoff` rebuilds every level
from a clean checkout to GDS, the two partitions side by side, runs the
sign-off command on each and then those checks. It takes about seven hours on
15 cores (run R07), and one lane detailed route needs about 25 GB, so two must
not run side by side on a 48 GB machine.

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
| `tests/` | model cases, scan, netlist and collar guard benches |

## Open items

The open sign-off items are listed in `signoff/pending`, each with its figure
and cause, and run record R07 describes them. In short:

- The lane's hold misses are scan-input paths that its ECO, timed on the
  flow's own extraction, left at its margin, and its slew misses lie behind
  one hold delay cell that drives a long wire; a second ECO round on the
  sign-off parasitics was not run.
- The top's setup miss is a band register that feeds all four lanes and
  reaches lane 3 across about 500 um. The partition views are written from
  the func constraints, where `dft_test_mode` is held at 0, so since the scan
  outputs are gated they give the partitions' scan outputs no arc, and the
  top sees 74 unclocked outputs. Fourteen clock pins of the time-of-day trunk
  registers are over the clock slew limit at TT.
- Review finding DR-20 (a BIST start in the first all-idle cycle meets a
  histogram write in flight) fails in `tests/guard/collar_guard.sh`.
- The statistics partition's utilization fell to 49.88% once hold repair used
  the hold delay cells, below its 51% to 53% band.
- Flat timing (`scripts/flat_timing.sh`) and the hand-off views were not run
  on R07's databases. On R06's, flat timing showed the views optimistic at
  the partition boundaries (`runs/boundary_timing.rst`): a view keeps only the
  late clock-to-output and carries no transition limit on its pins.
- `make signoff` did not run as one command in R07: the statistics
  partition's ECO to sign-off ran a second time after the scan-output fixes,
  and the top was routed on lane views from the lane's routed database before
  its ECO and finished on the final views.

The clock and reset pins stand in the gap east of the statistics partition
instead of at the centre of the north edge, because the global router took
the clock across the partition on M5, where it has no track (run record R06).
The scan shift simulation and the netlist runs use the project's own
zero-delay models of the scan flop and clock gate.
