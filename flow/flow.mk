# ==============================================================================
# flow.mk
# Physical flow targets for every level
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FHT_BUILD ?= $(CURDIR)/build

# The one don't-use list of every stage, synthesis to ECO:
# - *x1p* and *xp*: the platform's own bar on its fractional drives, kept
#   as the platform sets it. It covers the hold delay cells HB1xp67 to
#   HB4xp67 too, which hold repair alone frees, in every stage that
#   repairs (hold_cells.tcl).
# - SDF*: scan flops come only from the scan swap after the floorplan.
# - ICG*: clock gates come only from the RTL's gate instances.
# - DFFHQx4: has no scan twin, so the scan swap could not replace it.
FHT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The ECO times the typical corner as well, which sign-off checks too; the
# other stages keep the slow and fast corners.
FHT_ECO_CORNERS = slow typical fast
FHT_RESULTS  = results/asap7/$(1)/base

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
define fht_orfs
cd $(CURDIR) && TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FHT_BUILD)/$(1) \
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
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

# Each stage restarts from the database of the stage before it.
FHT_LEVEL_lane  = fht_lane
FHT_LEVEL_stats = fht_stats
FHT_LEVEL_top   = cheviot_fht

# ECO rounds of each level's database of record: the lane four (R10), the
# statistics partition two (R07) and the top six (R10). A round with
# nothing left to repair leaves its database as it is.
FHT_ECO_ROUNDS_lane  = 4
FHT_ECO_ROUNDS_stats = 2
FHT_ECO_ROUNDS_top   = 6

define fht_back_end
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-eco-rounds $(1)-eco-round $(1)-final $(1)-finish

$(1)-cts:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) do-cts

$(1)-grt:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) do-grt

$(1)-route:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Scan input buffers, macro clock buffers off the rail ends and timing repair
# on the routed database, then a threshold-voltage swap of drivers over the
# slew limit. A second round repairs what the first left once its nets were
# routed and extracted, and its swap must leave no slew miss. The final stage
# then runs again.
$(1)-eco:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco FHT_ECO_ROUND=1 CORNERS="$(FHT_ECO_CORNERS)"
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_5_slew_swap FHT_SLEW_STRICT=0
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco2 FHT_ECO_ROUND=2 CORNERS="$(FHT_ECO_CORNERS)"
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_7_slew_swap2 FHT_SLEW_STRICT=1

# The rounds after the second, up to the count that the level's database of
# record took (FHT_ECO_ROUNDS_LEVEL below), for the full build.
$(1)-eco-rounds:
	for round in $$(shell seq 3 $$(FHT_ECO_ROUNDS_$(1))); do \
	  $$(MAKE) $(1)-eco-round FHT_ECO_ROUND=$$$$round || exit 1; \
	done

# One further round on a database whose earlier rounds have run:
# make LEVEL-eco-round FHT_ECO_ROUND=N
$(1)-eco-round:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco$$(FHT_ECO_ROUND) FHT_ECO_ROUND=$$(FHT_ECO_ROUND) CORNERS="$(FHT_ECO_CORNERS)"
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_7_slew_swap$$(FHT_ECO_ROUND) FHT_SLEW_STRICT=1

$(1)-final:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) do-finish do-gds
	$$(call fht_gds_names,$(1))

# Every stage whose inputs are newer than its database, up to the GDS
$(1)-finish:
	$$(call fht_orfs,$$(FHT_LEVEL_$(1))) finish
endef

# A partition's GDS names its via cells after the partition. The stream-out
# names a via array by its cuts alone, and the top's merge joins cells of one
# name, so the lane's larger M6 enclosure of VIA_VIA56_2_2_66_58 was drawn
# into the statistics partition and the top.
fht_gds_names = $(if $(filter top,$(1)),,python3 flow/cheviot_fht/partition_gds.py \
  --partition $(FHT_LEVEL_$(1)) --gds $(call FHT_FINAL,$(FHT_LEVEL_$(1))).gds \
  --out $(FHT_BUILD)/$(FHT_LEVEL_$(1))/$(call FHT_RESULTS,$(FHT_LEVEL_$(1)))/6_final_names.gds && \
  mv $(FHT_BUILD)/$(FHT_LEVEL_$(1))/$(call FHT_RESULTS,$(FHT_LEVEL_$(1)))/6_final_names.gds \
  $(call FHT_FINAL,$(FHT_LEVEL_$(1))).gds)

$(foreach level,lane stats top,$(eval $(call fht_back_end,$(level))))

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# LEF, GDS and one Liberty file per corner of each routed partition, for the
# top. Each corner is written in a session of its own.
FHT_VIEWS = $(FHT_BUILD)/views
FHT_FINAL = $(FHT_BUILD)/$(1)/$(call FHT_RESULTS,$(1))/6_final

.PHONY: lane-views stats-views

lane-views:
	python3 flow/cheviot_fht/partition_views.py --partition fht_lane --out $(FHT_VIEWS) \
	  --odb $(call FHT_FINAL,fht_lane).odb --spef $(call FHT_FINAL,fht_lane).spef
	cp $(call FHT_FINAL,fht_lane).gds $(FHT_VIEWS)/fht_lane.gds

stats-views:
	python3 flow/cheviot_fht/partition_views.py --partition fht_stats --out $(FHT_VIEWS) \
	  --odb $(call FHT_FINAL,fht_stats).odb --spef $(call FHT_FINAL,fht_stats).spef
	cp $(call FHT_FINAL,fht_stats).gds $(FHT_VIEWS)/fht_stats.gds

# ------------------------------------------------------------------------------
# Partition abstract refresh in the routed top
# ------------------------------------------------------------------------------

# make top-partition-refresh FHT_PARTITION=fht_stats, after that partition's
# views: writes the partition's new outline and obstructions into the top's
# routed database when every pin is the same (partition_refresh.py), and
# refuses otherwise. It first shows that the comparison refuses a moved pin.
# The ECO rounds' checksum follows the refreshed database, so that a further
# ECO round may take it. make signoff does not need this stage, since its
# top floorplan reads the partitions' current views.
FHT_PARTITION   ?= fht_stats
FHT_TECH_LEF     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
FHT_TOP_RESULTS  = $(FHT_BUILD)/cheviot_fht/$(call FHT_RESULTS,cheviot_fht)
FHT_REFRESH      = openroad -python -exit flow/cheviot_fht/partition_refresh.py \
  --partition $(FHT_PARTITION) --tech-lef $(FHT_TECH_LEF) --lef $(FHT_VIEWS)/$(FHT_PARTITION).lef

.PHONY: top-partition-refresh

top-partition-refresh:
	! $(FHT_REFRESH) --odb $(FHT_TOP_RESULTS)/5_route.odb --corrupt
	cp $(FHT_TOP_RESULTS)/5_route.odb $(FHT_TOP_RESULTS)/5_4_before_refresh.odb
	$(FHT_REFRESH) --odb $(FHT_TOP_RESULTS)/5_4_before_refresh.odb --out $(FHT_TOP_RESULTS)/5_route.odb
	if [ -f $(FHT_TOP_RESULTS)/5_4_eco.md5 ] && [ "$$(cat $(FHT_TOP_RESULTS)/5_4_eco.md5)" = \
	  "$$(md5sum < $(FHT_TOP_RESULTS)/5_4_before_refresh.odb | cut -d' ' -f1)" ]; then \
	  md5sum < $(FHT_TOP_RESULTS)/5_route.odb | cut -d' ' -f1 > $(FHT_TOP_RESULTS)/5_4_eco.md5; \
	fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FHT_MODES = func mbist shift

.PHONY: lane-constraints lane-check-floorplan stats-check-floorplan

lane-constraints:
	for mode in $(FHT_MODES); do \
	  FHT_LEVEL=fht_lane FHT_MODE=$$mode FHT_ODB=$(FHT_BUILD)/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb \
	    openroad -exit -no_init flow/check_constraints.tcl || exit 1; \
	done

lane-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --level fht_lane \
	  --odb $(FHT_BUILD)/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb
	! openroad -python -exit scripts/check_floorplan.py --level fht_lane --corrupt \
	  --odb $(FHT_BUILD)/fht_lane/$(call FHT_RESULTS,fht_lane)/3_place.odb

stats-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --level fht_stats \
	  --odb $(FHT_BUILD)/fht_stats/$(call FHT_RESULTS,fht_stats)/3_place.odb

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The lane runs through global placement, and the other levels stop at their
# synthesized netlists, which is as far as the early sign-off needs them.
FHT_LANE_GP = $(FHT_BUILD)/fht_lane/$(call FHT_RESULTS,fht_lane)/3_3_place_gp.odb
FHT_NETLIST = $(FHT_BUILD)/$(1)/$(call FHT_RESULTS,$(1))/1_2_yosys.v

.PHONY: ci-flow

ci-flow:
	$(call fht_orfs,fht_lane) $(FHT_LANE_GP)
	for mode in $(FHT_MODES); do \
	  FHT_LEVEL=fht_lane FHT_MODE=$$mode FHT_ODB=$(FHT_LANE_GP) \
	    openroad -exit -no_init flow/check_constraints.tcl || exit 1; \
	done
	openroad -python -exit scripts/check_floorplan.py --level fht_lane --odb $(FHT_LANE_GP)
	! openroad -python -exit scripts/check_floorplan.py --level fht_lane --odb $(FHT_LANE_GP) --corrupt
	FHT_LEVEL=fht_lane FHT_MODE=shift FHT_ODB=$(FHT_LANE_GP) openroad -exit -no_init scripts/bypass_timing.tcl
	! FHT_LEVEL=fht_lane FHT_MODE=func FHT_ODB=$(FHT_LANE_GP) openroad -exit -no_init scripts/bypass_timing.tcl
	signoff run signoff/fht_lane.toml --early $(FHT_LANE_GP) --out $(FHT_BUILD)/ci/early-fht_lane
	$(call fht_orfs,fht_stats) $(call FHT_NETLIST,fht_stats)
	signoff run signoff/fht_stats.toml --early $(call FHT_NETLIST,fht_stats) --out $(FHT_BUILD)/ci/early-fht_stats
	$(call fht_orfs,cheviot_fht) $(call FHT_NETLIST,cheviot_fht)
	signoff run signoff/cheviot_fht.toml --early $(call FHT_NETLIST,cheviot_fht) --out $(FHT_BUILD)/ci/early-cheviot_fht
