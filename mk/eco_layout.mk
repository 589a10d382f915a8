# LATE CHANGE ON THE ROUTED PARTITION
# The patched RTL is synthesised as the frozen one was, compared with the frozen netlist register by
# register, and its changed cones are carried into the closed database on spares and new cells. Only
# the nets that the patch touches are routed again. ECO_CLOSED names the folder of the closed partition.
ECO_CLOSED ?= $(BUILD)/ppm_fold
ECO_LAYOUT_DIR := $(BUILD)/eco_layout
ECO_LAYOUT_LOGS := $(ECO_LAYOUT_DIR)/logs
ECO_LAYOUT_JSON := designs/ppm_fold_eco.json
ECO_LAYOUT_THREADS := 4
ECO_LAYOUT_CONFIG := flow/ppm_fold/config.tcl
ECO_LAYOUT_ENV = set -o pipefail; FLOW_CONFIG=$(ECO_LAYOUT_CONFIG) ECO_CONFIG=flow/ppm_fold_eco/config.tcl \
	RESULTS=$(ECO_LAYOUT_DIR) REPORTS=$(ECO_LAYOUT_DIR)/reports THREADS=$(ECO_LAYOUT_THREADS) \
	PYTHONPATH=$(ROOT)/scripts TMPDIR=/tmp
ECO_LAYOUT_OPENROAD = $(FOLD_TIME) openroad -no_init -threads $(ECO_LAYOUT_THREADS) -exit
# fold.mk is read after this file, so its lists of inputs are spelt out here.
ECO_LAYOUT_FLOW := flow/common/open.tcl flow/common/libraries.tcl constraints/ppm_fold_func.sdc $(ECO_LAYOUT_CONFIG) \
	scripts/flow_settings.py
ECO_LAYOUT_SESSION := flow/ppm_fold_eco/config.tcl flow/ppm_fold_eco/session.tcl flow/ppm_fold_eco/place.tcl \
	flow/ppm_fold_eco/repair.tcl flow/ppm_fold_eco/global_route.tcl

.PHONY: fold-eco-late fold-eco-late-views
fold-eco-late: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/7_changes.txt $(ECO_LAYOUT_DIR)/reports/6_summary.txt
fold-eco-late-views: $(ECO_LAYOUT_DIR)/views/routed.stamp

# CLOSED DATABASE
# The closed partition is read, never built from here: its files are hashed instead of being made
# prerequisites, so that no rule of the partition's flow can start.
ECO_CLOSED_FILES := final.odb final.def 1_synth.v

$(ECO_LAYOUT_DIR)/closed.stamp: FORCE
	@mkdir -p $(@D) $(ECO_LAYOUT_LOGS)
	@sha256sum $(addprefix $(ECO_CLOSED)/,$(ECO_CLOSED_FILES)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(ECO_LAYOUT_DIR)/1_synth.v: $(ECO_STAMP) $(ECO_LAYOUT_JSON) flow/common/synth.tcl flow/common/libraries.tcl $(ECO_LAYOUT_CONFIG)
	@mkdir -p $(@D) $(ECO_LAYOUT_LOGS)
	$(ECO_LAYOUT_ENV) DESIGN_JSON=$(ECO_LAYOUT_JSON) $(FOLD_TIME) yosys -c flow/common/synth.tcl \
		2>&1 | tee $(ECO_LAYOUT_LOGS)/1_synth.log

# PATCH
$(ECO_LAYOUT_DIR)/patch.json: $(ECO_LAYOUT_DIR)/closed.stamp $(ECO_LAYOUT_DIR)/1_synth.v scripts/eco_patch.py \
		scripts/scan_shift_sim.py scripts/flow_settings.py
	$(ECO_LAYOUT_ENV) $(FOLD_ODB_PYTHON) scripts/eco_patch.py $(ECO_CLOSED)/final.odb $(ECO_CLOSED)/1_synth.v \
		$(ECO_LAYOUT_DIR)/1_synth.v $@ 2>&1 | tee $(ECO_LAYOUT_LOGS)/7_0_patch.log

# PLACEMENT AND GLOBAL ROUTING
$(ECO_LAYOUT_DIR)/7_1_patched.odb: $(ECO_LAYOUT_DIR)/patch.json scripts/eco_apply.py $(ECO_LAYOUT_FLOW) $(ECO_LAYOUT_SESSION)
	$(ECO_LAYOUT_ENV) CORNERS=slow INPUT=$(ECO_CLOSED)/final.odb $(FOLD_ODB_PYTHON) scripts/eco_apply.py $< $@ \
		2>&1 | tee $(ECO_LAYOUT_LOGS)/7_1_patched.log

# DETAILED ROUTING
# Each attempt is a session of its own from the patched database. An attempt that the router stops on
# a pin without access point exits with status 2 and names the nets whose wires the next one removes.
$(ECO_LAYOUT_DIR)/7_2_route.odb: $(ECO_LAYOUT_DIR)/7_1_patched.odb flow/ppm_fold_eco/route.tcl $(ECO_LAYOUT_FLOW) \
		flow/ppm_fold_eco/config.tcl
	rm -f $(ECO_LAYOUT_DIR)/reports/7_2_route_removed.txt $(ECO_LAYOUT_LOGS)/7_2_route*.log
	attempt=1; while :; do \
		$(ECO_LAYOUT_ENV) CORNERS=slow ATTEMPT=$$attempt INPUT=$< OUTPUT=$@ $(ECO_LAYOUT_OPENROAD) \
			flow/ppm_fold_eco/route.tcl > $(ECO_LAYOUT_LOGS)/7_2_route_$$attempt.log 2>&1; status=$$?; \
		tail -n 4 $(ECO_LAYOUT_LOGS)/7_2_route_$$attempt.log; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 2 ]; then tail -n 20 $(ECO_LAYOUT_LOGS)/7_2_route_$$attempt.log; exit 1; fi; \
		attempt=$$((attempt + 1)); \
	done

# FINISH
# The partition's own finish stage: fill, database, DEF, netlist and SPEF, then the GDS and the timing
# reports of every mode and corner. The fill step's four outputs form one group, so that make reads
# their dates again after it and the GDS follows a new DEF.
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.spef $(ECO_LAYOUT_DIR)/final.v &: \
		$(ECO_LAYOUT_DIR)/7_2_route.odb flow/common/finish.tcl $(ECO_LAYOUT_FLOW)
	$(ECO_LAYOUT_ENV) CORNERS="$(FOLD_CORNERS)" FINISH_STEP=fill INPUT=$< $(ECO_LAYOUT_OPENROAD) \
		flow/common/finish.tcl 2>&1 | tee $(ECO_LAYOUT_LOGS)/7_3_fill.log

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/common/gds.py $(ECO_LAYOUT_CONFIG)
	$(ECO_LAYOUT_ENV) $(FOLD_ODB_PYTHON) flow/common/gds.py $< $@ 2>&1 | tee $(ECO_LAYOUT_LOGS)/7_4_gds.log

$(ECO_LAYOUT_DIR)/reports/6_summary.txt: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.spef $(ECO_LAYOUT_FLOW) \
		constraints/ppm_fold_shift.sdc flow/common/finish.tcl
	rm -f $@
	for mode in $(FOLD_MODES); do for corner in $(FOLD_REPORT_CORNERS); do \
		$(ECO_LAYOUT_ENV) CORNERS=$$corner FINISH_STEP=report MODE=$$mode $(ECO_LAYOUT_OPENROAD) flow/common/finish.tcl \
			> $(ECO_LAYOUT_LOGS)/7_5_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(ECO_LAYOUT_LOGS)/7_5_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $@

# CHANGED INSTANCES
$(ECO_LAYOUT_DIR)/reports/7_changes.txt: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/closed.stamp \
		scripts/eco_changes.py
	$(ECO_LAYOUT_ENV) $(FOLD_ODB_PYTHON) scripts/eco_changes.py $(ECO_CLOSED)/final.odb $< \
		$(ECO_CLOSED)/final.def $(ECO_LAYOUT_DIR)/final.def $@ 2>&1 | tee $(ECO_LAYOUT_LOGS)/7_7_changes.log

# VIEWS
$(ECO_LAYOUT_DIR)/views/routed.stamp: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.spef $(ECO_LAYOUT_FLOW) \
		flow/common/views.tcl
	@mkdir -p $(@D)
	for corner in $(FOLD_REPORT_CORNERS); do \
		$(ECO_LAYOUT_ENV) CORNERS=$$corner VIEWS=$(@D) $(ECO_LAYOUT_OPENROAD) flow/common/views.tcl \
			> $(ECO_LAYOUT_LOGS)/7_6_views_$$corner.log 2>&1 \
			|| { tail -n 20 $(ECO_LAYOUT_LOGS)/7_6_views_$$corner.log; exit 1; }; \
	done
	ls -l $(@D)/*.lib $(@D)/*.lef $(@D)/*_reference_*.txt > $@
	cat $@
