# ppm_sync: partition views, synthesis, floorplan and placement of the top

SYNC := $(BUILD)/ppm_sync
SYNC_CONFIG := flow/ppm_sync/config.tcl
SYNC_THREADS ?= 4
SYNC_JSON ?= design.json
SYNC_ENV := FLOW_CONFIG=$(SYNC_CONFIG) DESIGN_JSON=$(SYNC_JSON) RESULTS=$(SYNC) THREADS=$(SYNC_THREADS) \
	PYTHONPATH=$(ROOT)/scripts
SYNC_OPENROAD := openroad -no_init -no_splash -exit -threads $(SYNC_THREADS)
SYNC_PYTHON := openroad -python -no_splash -exit -threads $(SYNC_THREADS)
FOLD_VIEWS := $(BUILD)/ppm_fold/views
FOLD_PLACED_ODB ?= $(BUILD)/ppm_fold/3_place.odb

.PHONY: sync-views sync-synth sync-floorplan sync-place sync-check FORCE_SYNC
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
# Each corner is written in a session of its own from the partition's placed
# database, so the top reads the partition's real outline and timing.
FOLD_VIEW_INPUTS := $(FOLD_PLACED_ODB) constraints/ppm_fold_func.sdc flow/ppm_fold/config.tcl \
	flow/common/libraries.tcl flow/ppm_sync/fold_views.tcl
FOLD_VIEW_ENV := FLOW_CONFIG=flow/ppm_fold/config.tcl THREADS=$(SYNC_THREADS) INPUT=$(FOLD_PLACED_ODB) \
	VIEWS=$(FOLD_VIEWS)

sync-views: $(FOLD_VIEWS)/ppm_fold_SS.lib

$(FOLD_VIEWS)/views.hash: $(FOLD_VIEW_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(FOLD_VIEW_INPUTS))

$(FOLD_VIEWS)/ppm_fold_SS.lib: $(FOLD_VIEWS)/views.hash
	for corner in slow typical fast; do \
	  $(FOLD_VIEW_ENV) VIEW_CORNER=$$corner $(SYNC_OPENROAD) \
	    flow/ppm_sync/fold_views.tcl > $(FOLD_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(FOLD_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(FOLD_VIEWS)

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
SYNC_FLOORPLAN_INPUTS := $(SYNC)/synth.v $(FOLD_VIEWS)/ppm_fold_SS.lib constraints/ppm_sync_func.sdc \
	$(SYNC_CONFIG) flow/ppm_sync/pdn.tcl flow/common/open.tcl flow/common/link.tcl flow/common/grid.tcl \
	flow/common/checks.tcl scripts/flow_settings.py scripts/sync_floorplan.py scripts/flow_taps.py \
	scripts/flow_scan_swap.py scripts/sync_pins.py

sync-floorplan: $(SYNC)/2_floorplan.odb

$(SYNC)/floorplan.hash: $(SYNC_FLOORPLAN_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_FLOORPLAN_INPUTS))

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
SYNC_PLACE_INPUTS := $(SYNC)/2_floorplan.odb $(FOLD_VIEWS)/ppm_fold_SS.lib constraints/ppm_sync_func.sdc \
	$(SYNC_CONFIG) flow/common/open.tcl flow/common/global_place.tcl flow/common/repair.tcl \
	flow/common/report.tcl

sync-place: $(SYNC)/reports/3_place_slack.txt

$(SYNC)/place.hash: $(SYNC_PLACE_INPUTS) FORCE_SYNC
	$(call sync_stamp,$(SYNC_PLACE_INPUTS))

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
