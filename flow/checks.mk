# ==============================================================================
# checks.mk
# Target checks on the routed databases
# ==============================================================================

FHT_BUILD ?= $(CURDIR)/build

# ------------------------------------------------------------------------------
# Final databases and sign-off reports
# ------------------------------------------------------------------------------

FHT_LANE_ODB     ?= $(FHT_BUILD)/fht_lane/results/asap7/fht_lane/base/6_final.odb
FHT_STATS_ODB    ?= $(FHT_BUILD)/fht_stats/results/asap7/fht_stats/base/6_final.odb
FHT_TOP_ODB      ?= $(FHT_BUILD)/cheviot_fht/results/asap7/cheviot_fht/base/6_final.odb

FHT_LANE_REPORT  ?= $(FHT_BUILD)/signoff/fht_lane/report.json
FHT_STATS_REPORT ?= $(FHT_BUILD)/signoff/fht_stats/report.json
FHT_TOP_REPORT   ?= $(FHT_BUILD)/signoff/cheviot_fht/report.json

FHT_CHECK_TARGETS = scripts/check_targets.py

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-slvt check-utilization check-channels check-ir check-targets

check-slvt:
	openroad -python -exit $(FHT_CHECK_TARGETS) slvt --odb $(FHT_TOP_ODB) \
	  --partition fht_lane=4:$(FHT_LANE_ODB) --partition fht_stats=1:$(FHT_STATS_ODB)

# Both partitions are measured before the target fails.
check-utilization:
	status=0; \
	openroad -python -exit $(FHT_CHECK_TARGETS) utilization --odb $(FHT_LANE_ODB) || status=1; \
	openroad -python -exit $(FHT_CHECK_TARGETS) utilization --odb $(FHT_STATS_ODB) || status=1; \
	exit $$status

check-channels:
	openroad -python -exit $(FHT_CHECK_TARGETS) channels --odb $(FHT_TOP_ODB)

check-ir:
	python3 $(FHT_CHECK_TARGETS) ir --top $(FHT_TOP_REPORT) \
	  --partition $(FHT_LANE_REPORT) --partition $(FHT_STATS_REPORT)

check-targets: check-slvt check-utilization check-channels check-ir

# ------------------------------------------------------------------------------
# Scan shift and test results
# ------------------------------------------------------------------------------

FHT_LANE_NETLIST  ?= $(FHT_BUILD)/fht_lane/results/asap7/fht_lane/base/6_final.v
FHT_STATS_NETLIST ?= $(FHT_BUILD)/fht_stats/results/asap7/fht_stats/base/6_final.v
FHT_TOP_NETLIST   ?= $(FHT_BUILD)/cheviot_fht/results/asap7/cheviot_fht/base/6_final.v
FHT_SCAN           = $(FHT_BUILD)/scan

.PHONY: scan-lane scan-stats scan-top scan-shift test-table

scan-lane:
	python3 scripts/scan_shift.py $(FHT_LANE_NETLIST) --out $(FHT_SCAN)/fht_lane

scan-stats:
	python3 scripts/scan_shift.py $(FHT_STATS_NETLIST) --out $(FHT_SCAN)/fht_stats

# The top links the routed partitions, so its chains are traced end to end.
scan-top:
	python3 scripts/scan_shift.py $(FHT_TOP_NETLIST) $(FHT_LANE_NETLIST) $(FHT_STATS_NETLIST) \
	  --out $(FHT_SCAN)/cheviot_fht

scan-shift: scan-lane scan-stats scan-top

# The netlist runs on the assembled top (March C- per macro, scan outputs
# idle, resets in mid-traffic, mid-packet and mid-BIST, scan shift per chain)
# and the results table. FHT_RUN names the run
# in the table; by default it is the commit.
FHT_RUN ?= commit-$(shell git rev-parse --short HEAD)

test-table:
	$(MAKE) netlist-tests FHT_NETLIST_RUN="$(FHT_RUN)"

# ------------------------------------------------------------------------------
# Flat timing and clock trees
# ------------------------------------------------------------------------------

FHT_CLOCK_REPORT = $(FHT_BUILD)/clock_report

.PHONY: flat-timing flat-excerpts clock-report

flat-timing:
	FHT_INPUT=$(FHT_BUILD)/signoff FHT_OUT=$(FHT_BUILD)/flat_timing bash scripts/flat_timing.sh

# Excerpts per mode and corner for runs/flat_timing, named after FHT_RUN
flat-excerpts:
	python3 scripts/flat_excerpt.py --input $(FHT_BUILD)/flat_timing --run "$(FHT_RUN)" --output runs/flat_timing

# Insertion delay and port-register skew of every level at both corners
clock-report:
	mkdir -p $(FHT_CLOCK_REPORT)
	for level in fht_lane fht_stats cheviot_fht; do for corner in slow fast; do \
	  case $$corner in slow) kit=SS ;; fast) kit=FF ;; esac; \
	  FHT_LEVEL=$$level FHT_MODE=func FHT_CORNER=$$corner FHT_VIEWS=$(FHT_BUILD)/views \
	    FHT_ODB=$(FHT_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	    FHT_SPEF=$(FHT_BUILD)/signoff/$$level/parasitics/$$kit.spef \
	    openroad -exit -no_init scripts/clock_report.tcl > $(FHT_CLOCK_REPORT)/$$level-$$corner.txt || exit 1; \
	done; done

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------

# Delays that the routed top leaves each partition interface, against the
# partition SDC budgets, with the flat timing slack of the same run. Each
# openroad session loads one mode at one corner, two at a time.
FHT_PORT_BUDGETS   ?= $(FHT_BUILD)/port_budgets
FHT_TOP_PARASITICS ?= $(FHT_BUILD)/signoff/cheviot_fht/parasitics
FHT_FLAT           ?= $(FHT_BUILD)/flat_timing
FHT_SESSIONS        = $(FHT_PORT_BUDGETS)/$(FHT_RUN)

.PHONY: port-budgets

port-budgets:
	rm -rf $(FHT_SESSIONS)
	mkdir -p $(FHT_SESSIONS)
	printf '%s\n' func-slow func-fast mbist-slow mbist-fast shift-slow shift-fast | \
	xargs -P 2 -I @ sh -c ' \
	  mode=$${0%-*}; corner=$${0#*-}; \
	  case $$corner in slow) kit=SS ;; fast) kit=FF ;; esac; \
	  FHT_MODE=$$mode FHT_CORNER=$$corner FHT_ODB=$(FHT_TOP_ODB) FHT_SPEF=$(FHT_TOP_PARASITICS)/$$kit.spef \
	    FHT_VIEWS=$(FHT_VIEWS) FHT_OUT=$(FHT_SESSIONS)/$$0.tsv \
	    timeout 1800 openroad -exit -no_init -threads 1 scripts/port_budgets.tcl > $(FHT_SESSIONS)/$$0.log 2>&1 \
	  || { grep -h "^FAIL" $(FHT_SESSIONS)/$$0.log || echo "FAIL  port_budgets: session $$0 stopped, see $(FHT_SESSIONS)/$$0.log"; exit 1; }' @ \
	|| exit 1
	python3 scripts/port_budgets.py --sessions $(FHT_SESSIONS) --clock-report $(FHT_CLOCK_REPORT) \
	  --flat $(FHT_FLAT) --run "$(FHT_RUN)" --output $(FHT_PORT_BUDGETS)/$(FHT_RUN).txt
