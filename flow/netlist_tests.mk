# ==============================================================================
# netlist_tests.mk
# Tests on the assembled final netlists of one run
# ==============================================================================

# A build folder that holds LEVEL/results/asap7/LEVEL/base/6_final.v for all
# three levels, and the name of the run that made it. The name goes into every
# report and into the results table.
FHT_NETLIST_BUILD ?= $(FHT_BUILD)
FHT_NETLIST_RUN   ?=
FHT_NETLIST_OUT   ?= $(FHT_BUILD)/netlist_tests/$(FHT_NETLIST_RUN)
FHT_NETLIST_TABLE ?= runs/test_results.rst
FHT_NETLIST_JOBS  ?= 2
FHT_NETLIST_SEEDS ?= 1 2

FHT_NETLIST_BENCH  = python3 tests/netlist/netlist_bench.py
FHT_NETLIST_ARGS   = --build $(FHT_NETLIST_BUILD) --run "$(FHT_NETLIST_RUN)" \
                     --out $(FHT_NETLIST_OUT)/bench --jobs $(FHT_NETLIST_JOBS)

FHT_NETLIST_TOP    = $(FHT_NETLIST_BUILD)/cheviot_fht/results/asap7/cheviot_fht/base/6_final.v
FHT_NETLIST_LANE   = $(FHT_NETLIST_BUILD)/fht_lane/results/asap7/fht_lane/base/6_final.v
FHT_NETLIST_STATS  = $(FHT_NETLIST_BUILD)/fht_stats/results/asap7/fht_stats/base/6_final.v

.PHONY: netlist-run-name netlist-idle netlist-mbist netlist-reset netlist-scan netlist-tests netlist-table

netlist-run-name:
	@test -n "$(FHT_NETLIST_RUN)" || { echo "FAIL  FHT_NETLIST_RUN names no run"; exit 1; }

# ------------------------------------------------------------------------------
# Bench runs on the assembled top
# ------------------------------------------------------------------------------

# Scan outputs at 0 in every cycle of the workload and BIST runs
netlist-idle: netlist-run-name
	$(FHT_NETLIST_BENCH) idle $(FHT_NETLIST_ARGS)

# The same on one partition's netlist and bench (fht_lane or fht_stats), which
# can run before the top is routed
netlist-idle-%: netlist-run-name
	$(FHT_NETLIST_BENCH) idle --level $* --build $(FHT_NETLIST_BUILD) --run "$(FHT_NETLIST_RUN)" \
	  --out $(FHT_NETLIST_OUT)/bench-$* --jobs $(FHT_NETLIST_JOBS)

# March C- on all 32 macros, and one injected fault per macro type
netlist-mbist: netlist-run-name
	$(FHT_NETLIST_BENCH) mbist $(FHT_NETLIST_ARGS)

# The bench's reset and bistreset tests at each seed, up to
# FHT_NETLIST_JOBS runs at once
netlist-reset: netlist-run-name
	$(FHT_NETLIST_BENCH) reset $(FHT_NETLIST_ARGS) --seeds $(FHT_NETLIST_SEEDS)

# ------------------------------------------------------------------------------
# Scan shift through every chain of the assembled top
# ------------------------------------------------------------------------------

netlist-scan: netlist-run-name
	python3 scripts/scan_shift.py $(FHT_NETLIST_TOP) $(FHT_NETLIST_LANE) $(FHT_NETLIST_STATS) \
	  --out $(FHT_NETLIST_OUT)/scan

# ------------------------------------------------------------------------------
# Results table
# ------------------------------------------------------------------------------

# Every test runs before the table fails, so one miss still leaves the others'
# reports for the table.
netlist-tests: netlist-run-name
	status=0; \
	$(MAKE) --no-print-directory netlist-idle || status=1; \
	$(MAKE) --no-print-directory netlist-mbist || status=1; \
	$(MAKE) --no-print-directory netlist-reset || status=1; \
	$(MAKE) --no-print-directory netlist-scan || status=1; \
	$(MAKE) --no-print-directory netlist-table || status=1; \
	exit $$status

netlist-table: netlist-run-name
	python3 scripts/test_table.py --run "$(FHT_NETLIST_RUN)" --build $(FHT_NETLIST_BUILD) \
	  --mbist $(FHT_NETLIST_OUT)/bench/mbist.rpt --idle $(FHT_NETLIST_OUT)/bench/idle.rpt \
	  --scan $(FHT_NETLIST_OUT)/scan/scan_shift.rpt --reset $(FHT_NETLIST_OUT)/bench/reset.rpt \
	  --output $(FHT_NETLIST_TABLE)
