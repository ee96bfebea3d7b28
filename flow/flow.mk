# ==============================================================================
# flow.mk
# Physical flow targets for every level
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

FHT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FHT_RESULTS  = results/asap7/$(1)/base

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin, so synthesis must not use it.
define fht_orfs
cd $(CURDIR) && TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FHT_DONT_USE)"
endef

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

.PHONY: lane-synth lane-floorplan lane-place stats-synth stats-floorplan stats-place

lane-synth:
	$(call fht_orfs,fht_lane) synth

lane-floorplan:
	$(call fht_orfs,fht_lane) floorplan

lane-place:
	$(call fht_orfs,fht_lane) place

stats-synth:
	$(call fht_orfs,fht_stats) synth

stats-floorplan:
	$(call fht_orfs,fht_stats) floorplan

stats-place:
	$(call fht_orfs,fht_stats) place

# ------------------------------------------------------------------------------
# Placed abstracts for the top
# ------------------------------------------------------------------------------

# One session a corner, since a session with both loaded gives the fast view the
# slow clock-to-output.
.PHONY: lane-abstract stats-abstract

lane-abstract: lane-place
	$(call fht_orfs,fht_lane) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(call fht_orfs,fht_lane) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

stats-abstract: stats-place
	$(call fht_orfs,fht_stats) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(call fht_orfs,fht_stats) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FHT_MODES = func mbist shift

.PHONY: lane-constraints lane-check-floorplan stats-check-floorplan

lane-constraints:
	for mode in $(FHT_MODES); do \
	  FHT_LEVEL=fht_lane FHT_MODE=$$mode FHT_ODB=build/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb \
	    openroad -exit -no_init flow/check_constraints.tcl || exit 1; \
	done

lane-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --level fht_lane \
	  --odb build/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb
	! openroad -python -exit scripts/check_floorplan.py --level fht_lane --corrupt \
	  --odb build/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb

stats-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --level fht_stats \
	  --odb build/fht_stats/$(call FHT_RESULTS,fht_stats)/3_place.odb

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci-flow

ci-flow: lane-place lane-constraints
	signoff run signoff/fht_lane.toml --early build/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb \
	  --out build/ci/early-fht_lane
	$(call fht_orfs,fht_stats) synth
	signoff run signoff/fht_stats.toml --early build/fht_stats/$(call FHT_RESULTS,fht_stats)/1_2_yosys.v \
	  --out build/ci/early-fht_stats
	$(call fht_orfs,cheviot_fht) synth
	signoff run signoff/cheviot_fht.toml --early build/cheviot_fht/$(call FHT_RESULTS,cheviot_fht)/1_2_yosys.v \
	  --out build/ci/early-cheviot_fht
	$(MAKE) lane-check-floorplan
