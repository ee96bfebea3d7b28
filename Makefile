# ==============================================================================
# Makefile
# Cheviot-FHT build, test and sign-off targets
# ==============================================================================

LEVELS     = fht_lane fht_stats cheviot_fht
SIGNOFF   ?= signoff
SO_OUT     = build/signoff

.PHONY: all cases check-cases bench function xcheck ci clean-ci signoff

all: bench

include flow/flow.mk
include flow/checks.mk
include flow/netlist_tests.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Reference model cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_lane_cases.py
	python3 model/gen_top_cases.py

# The committed cases must equal what the model writes today.
check-cases:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	python3 model/gen_lane_cases.py
	python3 model/gen_top_cases.py
	diff -r build/cases-check/committed tests/cases

# ------------------------------------------------------------------------------
# Function checks of every level
# ------------------------------------------------------------------------------

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(SO_OUT)/bench-$*

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SO_OUT)/function-$*

bench: $(addprefix bench-,$(LEVELS))

function: $(addprefix function-,$(LEVELS))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

xcheck:
	bash scripts/xcheck.sh

ci:
	bash scripts/ci.sh

clean-ci:
	rm -rf build/ci

# ------------------------------------------------------------------------------
# Full build and sign-off
# ------------------------------------------------------------------------------

# Every level from its RTL to GDS, the sign-off command at every level and the
# project's own checks. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff_all.sh

# The ORFS stages of one level up to its routed database, with which make
# signoff starts each level; its own final step writes the GDS from the ECO's
# database. ORFS's finish target merges the GDS again on every call (its
# merge depends on a phony check), over the copy whose via cells the final
# step renamed, so that every later step would run again.
.PHONY: lane-routed stats-routed top-routed top-tap-delay

lane-routed stats-routed top-routed:
	$(call fht_orfs,$(FHT_LEVEL_$(@:-routed=))) route

# Delay buffers at the head of one register tap's clock branch of the routed
# top, after its ECO rounds (flow/cheviot_fht/eco/tap_delay.tcl), then
# make top-eco-round FHT_ECO_ROUND=N (the next round) for the hold that the
# later clock moves, and make top-final; make signoff runs both after the
# top's rounds. The time-of-day port registers' tap came out 67.6 ps before
# the top registers' mean at SS once routed (R14), and each BUFx4f delay
# buffer adds about 21.6 ps there, so it takes three (R15).
FHT_TAP         ?= clkbuf_tap_7
FHT_TAP_BUFFERS ?= 3

top-tap-delay:
	$(call fht_orfs,cheviot_fht) run RUN_SCRIPT=$(CURDIR)/flow/cheviot_fht/eco/tap_delay.tcl \
	  RUN_LOG_NAME_STEM=5_8_tap_delay FHT_TAP=$(FHT_TAP) FHT_TAP_BUFFERS=$(FHT_TAP_BUFFERS)
