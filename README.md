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

The picture shows the merged GDS of the top of run R15 (684.13 x 229.33 um),
drawn by `scripts/gds_png.py` with M4 and the cell outlines only: the four
lanes along the south edge with their six SRAM macros each (the narrow
columns), the statistics partition with its eight register files north of
them, and the top's own wiring in the band between and in the north-west
region.

## Status

The block is not signed off. It is signed off when one `make signoff` of a
clean checkout gives SIGNOFF PASS at every level and the project's own
sign-off scripts pass, and on the current RTL no such run has reached its
end: with the lane's four ECO rounds and the top's rounds it takes longer
than an eight-hour session on this machine.

What stands is each level's sign-off command on the databases that run
records R13 to R15 name, all of one build folder on the current RTL (the
scheduler mend of R12 included):

- `fht_lane`: SIGNOFF PASS, its figures of record from R13 (setup +2.1 ps
  at SS, hold +2.5 ps at FF, drop 0.95%), compared again in R14.
- `fht_stats`: SIGNOFF PASS against R11's figures of record (setup
  +11.7 ps, hold +6.0 ps at FF), in R13 and R14.
- `cheviot_fht`: SIGNOFF PASS in R15 (setup +17.4 ps at SS, hold +12.9 ps
  at FF, port skew at most 15.5 ps against 47.05 ps, drop 1.04%), its
  figures recorded in `runs/signoff.csv`.

`make signoff` built the partitions' databases and the top's routing, ECO
rounds and final stage of R14. The top's tap delay, its fifth ECO round and
its final stage, the top's sign-off with `--record`, and every script after
it (flat timing, scan shift, clock report, target checks, port budgets,
boundary table, netlist test table and `make handoff`) ran by hand on those
databases (run record R15). `make signoff` runs the tap delay and that round
since commit d9d31c1, the tap delay on R15's 10 threads since commit
c619665, and has not yet run them, so the top of record has not been shown
to be what `make signoff` builds. On R15's databases flat timing, counted
from the top's own port reference register, passes in all six sessions
(setup +2.1 ps at SS inside lane 3, hold +6.0 ps at FF inside the
statistics partition; MAC receive and `txN_tready` hold +14.1 ps at FF),
and the other scripts pass. `signoff/pending` lists nothing: no check of
the command fails on these databases.

The current RTL has no release: release 1.0 stands on R10's and R11's
databases of the lane RTL before R12 (the lane's release run at commit
c2bed2d, the statistics partition's and the top's at 59691f9, each SIGNOFF
PASS under `--release`); those databases rebuild from commit 59691f9, whose
`make top-partition-refresh` (`flow/cheviot_fht/partition_refresh.py`) took
the statistics abstract into the routed top. `make signoff` does not use
that step, and it stays in the tree for that commit only.

RTL freeze is declared at commit 5d11c83. Six RTL changes followed, each
with its reason and test: the scheduler mend of R12 (three faults found on
legal input, `fht_lane:regs`, `fht_lane:profile` and `fht_lane:latency`,
which fail on the old scheduler), the collar select held two cycles in reset (review
finding DR-19, `cheviot_fht:bistreset` and `tests/guard/collar_guard.sh`), the
top's band data registers without reset (R06's worst setup path), the scan
outputs gated by `dft_test_mode` in the stitching (DR-18,
`make netlist-idle`), a BIST start only after 8 all-idle cycles (DR-20,
`cheviot_fht:bistidle`, which now runs in the sign-off bench and fails on the
old controller), and one band collar-select register per partition and one
lock register per lane (R07's worst top path, -42.7 ps into lane 3; the
top's sign-off passes it in R08).
A statistics clear accepted in the first all-idle cycle has the structure
of DR-20, but needs no change: the sweep owns the register files' write
port, so an event still in flight is dropped as the clear would have
cleared it (`cheviot_fht:clearidle` in the sign-off bench, Design Review
Findings, section 3).

The following table gives each target of the block specification with the
figure measured so far, the run that gave it and that run's commit. A run
number names a record in `runs/`, and a name such as `fht_lane:latency` names a
testbench run (`+test=latency` of the lane testbench). Timing figures of R08
to R11 are the sign-off command's over every mode and the slow, typical and
fast corners, and every figure that involves the SRAM macros rests on their
abstract (typical-only) timing views, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane | 941 ps | setup +2.1 ps (`u_compare.frame_sum_q[15]`), hold +2.5 ps (FF, `u_regs.wdata_a[9]`) | R13 |
| Core clock at SS, statistics | 941 ps | setup +11.7 ps, hold +6.0 ps (FF) | R11, R13 |
| Core clock at SS, top's own logic | 941 ps | setup +17.4 ps (into `u_cfg.timer_q[2]`); hold +12.9 ps at FF (`tod_time[70]` into `u_tod.tod_pin_q[70]`) | R15 |
| Scan shift | 200 MHz | setup met in mode shift at every level; hold as at the core clock | R13 (lane), R11 (statistics), R15 (top) |
| Transmit throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Receive throughput | 1 beat per cycle | 1.0 lane and top | `fht_lane:workload`, `cheviot_fht:workload` |
| Transmit latency | 7 cycles or fewer | 6 | `fht_lane:latency` |
| Receive latency | 8 cycles or fewer | 7 | `fht_lane:latency` |
| Histogram updates | 1 per lane per cycle | 1.0 | `fht_stats:workload` |
| Memory BIST, March C- on 32 macros | 30,000 cycles | 2,580; on R15's final netlists every macro passes and one fault in a macro of each type is caught (`make test-table`) | `cheviot_fht:mbist`, R15 |
| Flat timing across both levels | met in every mode and corner | setup +2.1 ps at SS (inside lane 3), hold +6.0 ps at FF (inside `u_stats`), 6 of 6 sessions, counted from the top's own port reference register; MAC receive and `txN_tready` hold +14.1 ps at FF | R15 |
| Functional SRAM setup slack | 40 ps at SS | +391.2 ps into a macro and +483.3 ps out of one in each of `u_lane0` to `u_lane3`, flat timing (estimate) | R15 |
| Utilization | 53% lane, 52% statistics, within 1 point | 53.44% lane, 51.31% statistics | R15 (`make check-targets`) |
| Outline | lane 25,600, statistics 8,250, top 158,500 um2 | 25,445, 8,044 (196 x 41.04 um) and 156,891 um2 (684.13 x 229.33 um, 3.0:1) | R07 (lane, top), R11 (statistics) |
| Plain channels | 12 um at most | 11.936 um between lanes | R15 |
| Scan chains | 800 flops at most | 77 chains of at most 698 flops (lane), 654 (statistics) and 708 (top), 53,485 flops in all, shift through R15's assembled netlist | R15 |
| SLVT share | 35% of cells at most | 0% of 281,733 cells | R15 |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | lane 0.95% / 0.94%, statistics 0.92% / 0.95%, top 1.04% / 1.04% at the statistics partition; the levels' drops sum to 1.99% / 1.99% against 3% | R13 (lane), R11 (statistics), R15 (top) |
| Cells | lane 24,000, statistics 20,000, top 9,000 (estimates) | 56,181, 15,546 and 9,186 synthesized | R08 |

Figures of run R08 come from the checkouts of commits 0165924 (top
sign-off), 39f4431 (statistics sign-off) and cd96d21 (lane sign-off), and
those of R09 from the checkouts of commits ab7632e (the top's ECO round and
final stage), b298f51 and 7a9299f. Figures of R10 come from the checkouts
of commits c2bed2d (the lane's ECO round, final stage, views and sign-off)
and 8e28721 (the top's round 6). Figures of R11 come from one checkout of
commit 7938cbe: the statistics partition's build, views and sign-off, the
top's abstract refresh, final stage and sign-off, flat timing, netlist
tests, clock report, port budgets and hand-off; commit 59691f9, which adds
only the sign-off figures, the test table and the emptied pending list,
made the release runs (run records R08 to R11). Figures of R13 come from
one clone whose checkout was at commit f817dca when `make signoff` ran the
lane's ECO rounds, final stage, views and sign-off and the statistics
partition's ECO, final stage, views and sign-off; the lane's sign-off with
`--record`, which wrote its figures of record, ran there with the pending
list of commit 23a83de, which has no lane row.
Figures of R14 come from the same clone: its checkout was at commit
834a300 when `make signoff` ran the top's routing, ECO rounds and final
stage and the partitions' sign-off, and when the top's sign-off ran with
`--record`; flat timing, the boundary table and the flat excerpts ran at
commit f9d69ef, which changes only the flat timing script, and the scan
shift, clock report, port budgets, target checks and netlist test table
on the same databases. Figures of R15 come from the same clone: `make
top-tap-delay`, the top's fifth ECO round and its final stage ran at commit
1129568, the top's sign-off with `--record` at commit e549cc5 (which empties
the pending list), and flat timing, the checks after it and `make handoff`
on the same databases.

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
netlists). It takes about 21 minutes on 15 cores.

Other targets: `make bench-LEVEL` and `make function-LEVEL` for one level,
`make cases`, the flow stages `make lane-place`, `lane-cts`, `lane-grt`,
`lane-route`, `lane-eco` (two ECO rounds), `lane-eco-rounds` (the further
rounds that the level's database of record took: lane 4, statistics 2, top
6 in all), `lane-eco-round FHT_ECO_ROUND=N` (one more round on the last
one's output), `lane-final`, `lane-finish`, `lane-routed` (the ORFS stages
up to the routed database, with which `make signoff` starts a level) (and
the same for
`stats` and `top`), `make lane-views` and `make stats-views` for the
partitions' LEF, GDS and Liberty views, the project's own checks
`make scan-shift`, `make flat-timing`, `make check-targets`,
`make clock-report`, `make flat-excerpts` (`runs/flat_timing`),
`make port-budgets` (the partition port budgets of the specification's
section 12), `make test-table` (the netlist runs of the assembled top,
resets included, and `runs/test_results.rst`) and `tests/guard/collar_guard.sh`, and
`make handoff`, which writes every hand-off view into `build/handoff` (see the
Cheviot-FHT Integration Notes, section 2). `make top-partition-refresh
FHT_PARTITION=fht_stats` takes a partition's new abstract into the top's
routed database when every pin of it is unchanged, and refuses otherwise;
it ran at commit 59691f9 (run record R11), and neither `make signoff` nor
CI uses it. `make signoff` rebuilds every level
from a clean checkout to GDS, the two partitions side by side, with each
level's ECO rounds of record, runs the sign-off command on each and then
those checks. It first sets every tracked file's time to its last commit
(`scripts/commit_times.sh`) and keeps an ECO, final or view step whose
inputs and outputs are unchanged since it passed, so a rerun on a kept
build folder redoes only what changed. A level's ECO rounds end at the
first round that changed nothing, since every later round would take the
same database. After the top's rounds it puts three delay buffers at the
head of the time-of-day tap's clock branch (`make top-tap-delay`, on 10
threads as in R15, since detailed routing can differ with the thread count)
and runs one more round for the hold that this moves. After the top's
sign-off it runs flat timing, the scan shift, the target checks, the clock
report, the netlist test table, the four-state reset check
(`scripts/xcheck.sh`) and the collar guard. A step that needs the top's
final database is written
down as failed, not run, when the top's build stops before it. In R12, on
14 threads, the statistics partition took 74 minutes from global routing
to its sign-off (4 threads), the lane 118 minutes from synthesis to its
first GDS (10 threads); in R13 the lane's four ECO rounds took 40 to 50
minutes each (4,720 s for rounds 1 and 2, 2,971 s and 2,374 s for rounds 3
and 4). In R14 the top took 943 s to route, 3,551 s for its four ECO
rounds and 378 s for its final stage, and its sign-off 2,768 s (14
threads). With the lane's four
rounds and the top's it does not fit an eight-hour session. One lane
detailed route needs about 27 GB, so it must not run beside another
detailed route on a 48 GB machine.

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

`signoff/pending` lists no open sign-off item. Run records R14 and R15
describe what stays open. In short:

- `make signoff` of a clean checkout has not run to its end on the current
  RTL, so the block is not signed off (Status). In the kept build folder of
  R13 to R15 the top's ECO stamp no longer matches the routed top, so the
  next `make signoff` there runs the top's ECO rounds, the tap delay and its
  round again.
- The lane's ECO repair no longer reaches its 10 ps setup margin: its worst
  endpoint, `u_compare.frame_sum_q[15]`, stays at +1.4 to +1.5 ps on the
  repair's estimate in every round, and the lane's sign-off reads +2.1 ps.
  A lane round always moves the macro clock buffer `clkbuf_macro_4` off its
  rail end and legalization puts it back, so a lane round never changes
  nothing.
- The statistics partition's utilization (51.31%) is 0.31 point above its
  band's lower edge, and its VSS drop (0.95%) 0.05 point under its 1%
  share.
- The partitions' Liberty views still read setup 11.5 ps to 85.1 ps better than
  flat timing (`runs/boundary_timing.rst`): their constraints are scalars at
  an ideal input edge without the partitions' on-chip variation. Flat
  timing passed on R15's layout, and it, not the views, is what closes the
  block.
- The top's hold repair of input port branches tries `tx0_tready` into
  lane 0 in every round and leaves it, since a delay cell there would leave
  under 5 ps of setup. Flat timing reads the MAC inputs' hold at +14.1 ps
  and their setup at +4.7 ps.

The clock and reset pins stand in the gap east of the statistics partition
instead of at the centre of the north edge, because the global router took
the clock across the partition on M5, where it has no track (run record R06).
The scan shift simulation and the netlist runs use the project's own
zero-delay models of the scan flop and clock gate.
