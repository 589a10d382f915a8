# ppm_sync: partition views, synthesis, floorplan, placement and back end of the top

SYNC := $(BUILD)/ppm_sync
SYNC_CONFIG := flow/ppm_sync/config.tcl
SYNC_THREADS ?= 8
SYNC_JSON ?= design.json
SYNC_ENV := FLOW_CONFIG=$(SYNC_CONFIG) DESIGN_JSON=$(SYNC_JSON) RESULTS=$(SYNC) THREADS=$(SYNC_THREADS) \
	PYTHONPATH=$(ROOT)/scripts
SYNC_OPENROAD := openroad -no_init -no_splash -exit -threads $(SYNC_THREADS)
SYNC_PYTHON := openroad -python -no_splash -exit -threads $(SYNC_THREADS)
.PHONY: sync-synth sync-floorplan sync-place sync-check FORCE_SYNC
.PHONY: sync-scan sync-cts sync-route sync-eco sync-final sync-power
FORCE_SYNC:

# A stage runs again only when the content of its inputs changes. Each stage
# keeps a hash of its inputs, and the file is rewritten only on a change.
define sync_stamp
	@mkdir -p $(@D)
	@sum=$$(cat $(1) | sha256sum | cut -c1-32); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# Runs one step of a stage with its log, and shows the log's end if it fails.
define sync_step
	$(1) > $(SYNC)/logs/$(2).log 2>&1 || (tail -n 30 $(SYNC)/logs/$(2).log; exit 1)
endef

# PARTITION VIEWS
# The top is built on the routed partition's LEF, Liberty and GDS, which only the partition's own flow
# writes (fold-views, fold-final). They are read by content into the stage hashes below and are order-only
# prerequisites, so that a change in them starts the top again from its floorplan.
FOLD_VIEWS := $(BUILD)/ppm_fold/views
FOLD_VIEW_FILES := $(FOLD_VIEWS)/ppm_fold.lef $(FOLD_VIEWS)/ppm_fold_SS.lib $(FOLD_VIEWS)/ppm_fold_TT.lib \
	$(FOLD_VIEWS)/ppm_fold_FF.lib $(FOLD_VIEWS)/ppm_fold_insertion_SS.txt $(FOLD_VIEWS)/ppm_fold_insertion_FF.txt \
	$(FOLD_VIEWS)/ppm_fold_budget_SS.lib $(FOLD_VIEWS)/ppm_fold_budget_TT.lib $(FOLD_VIEWS)/ppm_fold_budget_FF.lib
FOLD_GDS := $(BUILD)/ppm_fold/final.gds

# SYNTHESIS
SYNC_SYNTH_INPUTS := $(SYNC_JSON) $(sort $(wildcard rtl/*.sv)) $(SYNC_CONFIG) flow/common/libraries.tcl \
	flow/ppm_sync/synth.tcl

sync-synth: $(SYNC)/synth.v

$(SYNC)/synth.hash: $(SYNC_SYNTH_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_SYNTH_INPUTS))

$(SYNC)/synth.v: $(SYNC)/synth.hash
	@mkdir -p $(SYNC)/logs
	$(call sync_step,$(SYNC_ENV) TMPDIR=/tmp yosys -c flow/ppm_sync/synth.tcl,1_synth)
	cp $(SYNC)/1_synth.v $@
	grep -E "Number of cells|Chip area" $(SYNC)/1_synth_stat.txt | tail -n 2

# FLOORPLAN
# Link, outline and macros, taps, scan flops, power grid, pins, then the
# checks on macros, supplies and constraints.
SYNC_FLOORPLAN_INPUTS := $(SYNC)/synth.v constraints/ppm_sync_func.sdc \
	$(SYNC_CONFIG) flow/ppm_sync/pdn.tcl flow/common/open.tcl flow/common/link.tcl flow/common/grid.tcl \
	flow/common/checks.tcl scripts/flow_settings.py scripts/sync_floorplan.py scripts/flow_taps.py \
	scripts/flow_scan_swap.py scripts/sync_pins.py

sync-floorplan: $(SYNC)/2_floorplan.odb

$(SYNC)/floorplan.hash: $(SYNC_FLOORPLAN_INPUTS) FORCE_SYNC | $(FOLD_VIEWS)/routed.stamp
	$(call sync_stamp,$(SYNC_FLOORPLAN_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/2_floorplan.odb: $(SYNC)/floorplan.hash
	@mkdir -p $(SYNC)/logs
	$(call sync_step,$(SYNC_ENV) OUTPUT=$(SYNC)/2_1_link.odb $(SYNC_OPENROAD) flow/common/link.tcl,2_1_link)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/sync_floorplan.py $(SYNC)/2_1_link.odb $(SYNC)/2_2_macros.odb,2_2_macros)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/flow_taps.py $(SYNC)/2_2_macros.odb $(SYNC)/2_3_taps.odb,2_3_taps)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/flow_scan_swap.py $(SYNC)/2_3_taps.odb $(SYNC)/2_4_scan.odb,2_4_scan)
	$(call sync_step,$(SYNC_ENV) INPUT=$(SYNC)/2_4_scan.odb OUTPUT=$(SYNC)/2_5_grid.odb \
	  $(SYNC_OPENROAD) flow/common/grid.tcl,2_5_grid)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/sync_pins.py $(SYNC)/2_5_grid.odb $(SYNC)/2_6_pins.odb,2_6_pins)
	$(call sync_step,$(SYNC_ENV) INPUT=$(SYNC)/2_6_pins.odb CHECK_SETUP=0 $(SYNC_OPENROAD) flow/common/checks.tcl,2_7_checks)
	cp $(SYNC)/2_6_pins.odb $@

# PLACEMENT
SYNC_PLACE_INPUTS := $(SYNC)/2_floorplan.odb constraints/ppm_sync_func.sdc \
	$(SYNC_CONFIG) flow/common/open.tcl flow/common/global_place.tcl flow/common/repair.tcl flow/common/mirror.tcl \
	flow/common/report.tcl

sync-place: $(SYNC)/reports/3_place_slack.txt

$(SYNC)/place.hash: $(SYNC_PLACE_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_PLACE_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/3_place.odb: $(SYNC)/place.hash
	@mkdir -p $(SYNC)/logs
	$(call sync_step,$(SYNC_ENV) INPUT=$(SYNC)/2_floorplan.odb OUTPUT=$(SYNC)/3_1_gpl.odb \
	  $(SYNC_OPENROAD) flow/common/global_place.tcl,3_1_gpl)
	$(call sync_step,$(SYNC_ENV) INPUT=$(SYNC)/3_1_gpl.odb OUTPUT=$@ $(SYNC_OPENROAD) flow/common/repair.tcl,3_2_place)

$(SYNC)/reports/3_place_slack.txt: $(SYNC)/3_place.odb
	$(call sync_step,$(SYNC_ENV) INPUT=$< REPORTS=$(SYNC)/reports STAGE=3_place \
	  $(SYNC_OPENROAD) flow/common/report.tcl,3_3_report)
	cat $@

# FLOORPLAN CHECK
sync-check: $(SYNC)/3_place.odb
	$(SYNC_ENV) $(SYNC_PYTHON) scripts/check_sync_floorplan.py $<

# BACK END
# From the clock tree on, every session loads the fast corner beside the slow one, and repair may use SLVT.
SYNC_CORNERS := slow fast
SYNC_MODES := func shift
SYNC_REPORT_CORNERS := slow typical fast
SYNC_STAGE_ENV := $(SYNC_ENV) REPORTS=$(SYNC)/reports CORNERS="$(SYNC_CORNERS)" BACK_END=1
SYNC_BACK_END := flow/ppm_sync/back_end.tcl
SYNC_SESSION := $(SYNC_CONFIG) $(SYNC_BACK_END) flow/common/open.tcl flow/common/libraries.tcl \
	constraints/ppm_sync_func.sdc

sync-scan: $(SYNC)/3_scan.odb
sync-cts: $(SYNC)/4_cts.odb
sync-route: $(SYNC)/5_route.odb
sync-eco: $(SYNC)/5_4_eco.odb
sync-final: $(SYNC)/final.gds $(SYNC)/reports/6_summary.txt $(SYNC)/power_sources.toml
sync-power: $(SYNC)/power_sources.toml

# SCAN CHAINS
# The top's flops are stitched by location behind the last partition's chain ends.
SYNC_SCAN_INPUTS := $(SYNC)/3_place.odb $(SYNC_CONFIG) scripts/flow_settings.py scripts/sync_scan_stitch.py

$(SYNC)/scan.hash: $(SYNC_SCAN_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_SCAN_INPUTS))

$(SYNC)/3_scan.odb: $(SYNC)/scan.hash
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/sync_scan_stitch.py $(SYNC)/3_place.odb $@,3_4_scan)
	grep -E "^chain|flops in" $(SYNC)/logs/3_4_scan.log

# CLOCK TREE
# Trunk and taps, trees below the taps, balance against the partitions' insertion delay, then timing repair.
SYNC_CTS_INPUTS := $(SYNC)/3_scan.odb $(SYNC_SESSION) flow/ppm_sync/cts.tcl flow/ppm_sync/feedthrough.tcl \
	flow/common/mirror.tcl

$(SYNC)/cts.hash: $(SYNC_CTS_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_CTS_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/4_cts.odb: $(SYNC)/cts.hash
	$(call sync_step,$(SYNC_STAGE_ENV) INPUT=$(SYNC)/3_scan.odb OUTPUT=$@ $(SYNC_OPENROAD) flow/ppm_sync/cts.tcl,4_cts)
	tail -n 4 $(SYNC)/reports/4_cts_balance.txt

# GLOBAL ROUTING
SYNC_GRT_INPUTS := $(SYNC)/4_cts.odb $(SYNC_SESSION) flow/common/route.tcl

$(SYNC)/grt.hash: $(SYNC_GRT_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_GRT_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/5_1_grt.odb: $(SYNC)/grt.hash
	$(call sync_step,$(SYNC_STAGE_ENV) ROUTE_STEP=global INPUT=$(SYNC)/4_cts.odb OUTPUT=$@ \
	  $(SYNC_OPENROAD) flow/common/route.tcl,5_1_grt)
	grep "global route:" $(SYNC)/logs/5_1_grt.log

# DETAILED ROUTING
SYNC_DRT_INPUTS := $(SYNC)/5_1_grt.odb $(SYNC_SESSION) flow/common/route.tcl

$(SYNC)/drt.hash: $(SYNC_DRT_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_DRT_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/5_route.odb: $(SYNC)/drt.hash
	$(call sync_step,$(SYNC_STAGE_ENV) ROUTE_STEP=detailed INPUT=$(SYNC)/5_1_grt.odb OUTPUT=$@ \
	  $(SYNC_OPENROAD) flow/common/route.tcl,5_2_route)
	grep "detailed route:" $(SYNC)/logs/5_2_route.log

# HOLD ECO
# Extraction, then hold repair on the routed database with extracted wires, then the changed nets routed
# in rounds of their own, and every signal net routed again only where the rounds leave markers
# (flow/common/eco.tcl says why).
SYNC_ECO_INPUTS := $(SYNC)/5_route.odb $(SYNC_SESSION) flow/common/eco.tcl flow/ppm_sync/eco.tcl flow/ppm_sync/eco_vt.tcl \
	flow/ppm_sync/feedthrough.tcl

$(SYNC)/eco.hash: $(SYNC_ECO_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_ECO_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/5_3_eco.odb: $(SYNC)/eco.hash
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=extract INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_extract)
	@# Setup on the extracted wires, by threshold-voltage swaps that change no wire; the hold ECO starts from it.
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl INPUT=$(SYNC)/5_route.odb \
	  SPEF=$(SYNC)/5_3_eco_routed.spef OUTPUT=$(SYNC)/5_3_vt.odb $(SYNC_OPENROAD) flow/ppm_sync/eco_vt.tcl,5_3_eco_vt)
	grep "setup ECO" $(SYNC)/logs/5_3_eco_vt.log
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=repair INPUT=$(SYNC)/5_3_vt.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco)
	@# One session a round, as many as eco_route_rounds; a step with no round left does nothing.
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=route INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_route1)
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=route INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_route2)
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=route INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_route3)
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=route INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_route4)
	$(call sync_step,$(SYNC_STAGE_ENV) ECO_CONFIG=flow/ppm_sync/eco.tcl ECO_STEP=reroute INPUT=$(SYNC)/5_route.odb \
	  OUTPUT=$@ $(SYNC_OPENROAD) flow/common/eco.tcl,5_3_eco_reroute)
	grep -hE "^routed:|hold ECO" $(SYNC)/logs/5_3_eco.log $(SYNC)/logs/5_3_eco_route?.log $(SYNC)/logs/5_3_eco_reroute.log
	@# With nothing to add, the stage copies the routed database and its date, which made every make run it again.
	@touch $@

# SECOND HOLD ECO
# The first pass can change the clock (a buffer for registers over the clock slew limit), which its hold
# repair sees only on estimated wires: on run T1 those registers' clock came 54 ps late at FF once routed.
# A second pass on the routed and extracted result repairs what that left; with nothing to repair it
# copies its input. Its reports go to a folder of their own.
SYNC_ECO2_INPUTS := $(SYNC)/5_3_eco.odb $(SYNC_SESSION) flow/common/eco.tcl flow/ppm_sync/eco.tcl flow/ppm_sync/eco_vt.tcl \
	flow/ppm_sync/feedthrough.tcl
SYNC_ECO2_ENV := $(SYNC_ENV) REPORTS=$(SYNC)/reports/5_4 CORNERS="$(SYNC_CORNERS)" BACK_END=1 \
	ECO_CONFIG=flow/ppm_sync/eco.tcl OUTPUT=$(SYNC)/5_4_eco.odb

$(SYNC)/eco2.hash: $(SYNC_ECO2_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_ECO2_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/5_4_eco.odb: $(SYNC)/eco2.hash
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=extract INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_extract)
	$(call sync_step,$(SYNC_ECO2_ENV) INPUT=$(SYNC)/5_3_eco.odb SPEF=$(SYNC)/5_4_eco_routed.spef OUTPUT=$(SYNC)/5_4_vt.odb \
	  $(SYNC_OPENROAD) flow/ppm_sync/eco_vt.tcl,5_4_eco_vt)
	grep "setup ECO" $(SYNC)/logs/5_4_eco_vt.log
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=repair INPUT=$(SYNC)/5_4_vt.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco)
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=route INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_route1)
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=route INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_route2)
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=route INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_route3)
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=route INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_route4)
	$(call sync_step,$(SYNC_ECO2_ENV) ECO_STEP=reroute INPUT=$(SYNC)/5_3_eco.odb $(SYNC_OPENROAD) flow/common/eco.tcl,5_4_eco_reroute)
	grep -hE "^routed:|hold ECO|clock slew" $(SYNC)/logs/5_4_eco.log $(SYNC)/logs/5_4_eco_route?.log $(SYNC)/logs/5_4_eco_reroute.log
	@touch $@

# FINISH
# Fill, then the final database, DEF, netlist and SPEF, all from one session.
SYNC_FINAL_INPUTS := $(SYNC)/5_4_eco.odb $(SYNC_SESSION) flow/common/finish.tcl

$(SYNC)/final.hash: $(SYNC_FINAL_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_FINAL_INPUTS) $(FOLD_VIEW_FILES))

$(SYNC)/final.odb: $(SYNC)/final.hash
	$(call sync_step,$(SYNC_STAGE_ENV) FINISH_STEP=fill INPUT=$(SYNC)/5_4_eco.odb \
	  $(SYNC_OPENROAD) flow/common/finish.tcl,6_1_fill)

$(SYNC)/final.def $(SYNC)/final.v $(SYNC)/final.spef: $(SYNC)/final.odb

# GDS
# The top's cells and wiring first, with the partition and SRAM cells empty, then the partitions' own GDS
# goes into the partition cell.
SYNC_GDS_INPUTS := $(SYNC)/final.def flow/common/gds.py flow/ppm_sync/merge_gds.py $(SYNC_CONFIG) $(SYNC_BACK_END)

$(SYNC)/gds.hash: $(SYNC_GDS_INPUTS) FORCE_SYNC | $(FOLD_GDS)
	$(call sync_stamp,$(SYNC_GDS_INPUTS) $(FOLD_GDS))

$(SYNC)/final.gds: $(SYNC)/gds.hash
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) flow/common/gds.py $(SYNC)/final.def $(SYNC)/6_top.gds,6_2_gds)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) flow/ppm_sync/merge_gds.py $(SYNC)/6_top.gds $(FOLD_GDS) $@,6_3_merge)
	tail -n 1 $(SYNC)/logs/6_3_merge.log

# REPORTS
# One session for each mode and corner, read in sign-off's order: layout, parasitics, constraints.
$(SYNC)/reports/6_summary.txt: $(SYNC)/final.odb $(SYNC)/final.spef $(SYNC_SESSION) constraints/ppm_sync_shift.sdc
	rm -f $@
	for mode in $(SYNC_MODES); do for corner in $(SYNC_REPORT_CORNERS); do \
	  $(SYNC_ENV) REPORTS=$(SYNC)/reports CORNERS=$$corner BACK_END=1 FINISH_STEP=report MODE=$$mode $(SYNC_OPENROAD) \
	    flow/common/finish.tcl > $(SYNC)/logs/6_4_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(SYNC)/logs/6_4_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $@

# POWER SOURCES
# Bump pads on the M9 straps, as the [power] sources of the top's sign-off. The configuration reads the
# committed copy, so the stage fails when the routed top's straps give other feed points.
SYNC_BUMPS := signoff/ppm_sync.bumps.toml

$(SYNC)/power_sources.toml: $(SYNC)/final.odb scripts/sync_power_sources.py $(SYNC_CONFIG) $(SYNC_BACK_END)
	$(call sync_step,$(SYNC_ENV) $(SYNC_PYTHON) scripts/sync_power_sources.py $< $@,6_5_power)
	grep -E "bumps|over the fold" $(SYNC)/logs/6_5_power.log
	cmp $@ $(SYNC_BUMPS) || { echo "$(SYNC_BUMPS) differs from $@"; rm $@; exit 1; }
