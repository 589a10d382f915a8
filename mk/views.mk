# HAND-OFF VIEWS
# Both levels, as closed and after the late change. The layouts are read, never built from here, so each
# level's flow must have run first. A set runs again when the content of its inputs changes. Every session
# is single-threaded, and 'make -j2 views' builds the closed and the changed sets side by side.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SCRIPTS := scripts/handoff_views.sh scripts/handoff_read_alone.sh scripts/handoff_sdc.tcl \
	scripts/handoff_check.tcl scripts/handoff_slacks.tcl flow/common/views.tcl flow/common/open.tcl \
	flow/common/libraries.tcl scripts/liberty_gates.tcl
VIEWS_FOLD_SESSION := flow/ppm_fold/config.tcl constraints/ppm_fold_func.sdc constraints/ppm_fold_shift.sdc
VIEWS_SYNC_SESSION := flow/ppm_sync/config.tcl flow/ppm_sync/back_end.tcl constraints/ppm_sync_func.sdc \
	constraints/ppm_sync_shift.sdc

.PHONY: views views-bad

views: $(VIEWS_WORK)/ppm_fold.stamp $(VIEWS_WORK)/ppm_sync.stamp \
		$(VIEWS_WORK)/ppm_fold_eco.stamp $(VIEWS_WORK)/ppm_sync_eco.stamp
	cat $(VIEWS_WORK)/*/budgets.txt

# The files of a set are hashed, not made prerequisites, so that no rule of a level's flow can start.
define views_inputs
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "FAIL missing $$file"; exit 1; }; done
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PARTITION
# LEF and Liberty come from the partition's flow, which writes them from the routed partition.
VIEWS_FOLD_FILES = $(addprefix $(FOLD_DIR)/,final.odb final.spef final.v final.def final.gds) \
	$(addprefix $(FOLD_DIR)/views/,ppm_fold.lef ppm_fold_SS.lib ppm_fold_TT.lib ppm_fold_FF.lib)

$(VIEWS_WORK)/ppm_fold.inputs: FORCE
	$(call views_inputs,$(VIEWS_FOLD_FILES) $(VIEWS_FOLD_SESSION))

$(VIEWS_WORK)/ppm_fold.stamp: $(VIEWS_WORK)/ppm_fold.inputs $(VIEWS_SCRIPTS)
	DESIGN=ppm_fold FLOW_CONFIG=flow/ppm_fold/config.tcl BLOCK_VIEWS=$(FOLD_DIR)/views \
		ODB=$(FOLD_DIR)/final.odb SPEF=$(FOLD_DIR)/final.spef NETLIST=$(FOLD_DIR)/final.v \
		DEF=$(FOLD_DIR)/final.def GDS=$(FOLD_DIR)/final.gds \
		ORDER="$(FOLD_DIR)/views/routed.stamp:$(FOLD_DIR)/final.odb $(FOLD_DIR)/final.gds:$(FOLD_DIR)/final.def" \
		scripts/handoff_views.sh $(VIEWS_DIR)/ppm_fold $(VIEWS_WORK)/ppm_fold
	touch $@

# TOP
# The top's LEF and Liberty are written here, one corner a session, on the partition's hand-off views.
VIEWS_SYNC_FILES = $(addprefix $(SYNC)/,final.odb final.spef final.v final.def final.gds)

$(VIEWS_WORK)/ppm_sync.inputs: FORCE
	$(call views_inputs,$(VIEWS_SYNC_FILES) $(VIEWS_SYNC_SESSION))

$(VIEWS_WORK)/ppm_sync.stamp: $(VIEWS_WORK)/ppm_sync.inputs $(VIEWS_WORK)/ppm_fold.stamp $(VIEWS_SCRIPTS)
	DESIGN=ppm_sync FLOW_CONFIG=flow/ppm_sync/config.tcl FOLD_OWN_VIEWS=1 FOLD_VIEWS=$(VIEWS_DIR)/ppm_fold \
		ODB=$(SYNC)/final.odb SPEF=$(SYNC)/final.spef NETLIST=$(SYNC)/final.v \
		DEF=$(SYNC)/final.def GDS=$(SYNC)/final.gds \
		ORDER="$(SYNC)/final.odb:$(FOLD_DIR)/final.odb $(SYNC)/final.gds:$(FOLD_DIR)/final.gds" \
		scripts/handoff_views.sh $(VIEWS_DIR)/ppm_sync $(VIEWS_WORK)/ppm_sync
	touch $@

# PARTITION AFTER THE LATE CHANGE
VIEWS_FOLD_ECO_FILES = $(addprefix $(ECO_LAYOUT_DIR)/,final.odb final.spef final.v final.def final.gds) \
	$(addprefix $(ECO_LAYOUT_DIR)/views/,ppm_fold.lef ppm_fold_SS.lib ppm_fold_TT.lib ppm_fold_FF.lib)

$(VIEWS_WORK)/ppm_fold_eco.inputs: FORCE
	$(call views_inputs,$(VIEWS_FOLD_ECO_FILES) $(VIEWS_FOLD_SESSION))

$(VIEWS_WORK)/ppm_fold_eco.stamp: $(VIEWS_WORK)/ppm_fold_eco.inputs $(VIEWS_SCRIPTS)
	DESIGN=ppm_fold FLOW_CONFIG=flow/ppm_fold/config.tcl BLOCK_VIEWS=$(ECO_LAYOUT_DIR)/views \
		ODB=$(ECO_LAYOUT_DIR)/final.odb SPEF=$(ECO_LAYOUT_DIR)/final.spef NETLIST=$(ECO_LAYOUT_DIR)/final.v \
		DEF=$(ECO_LAYOUT_DIR)/final.def GDS=$(ECO_LAYOUT_DIR)/final.gds \
		ORDER="$(ECO_LAYOUT_DIR)/views/routed.stamp:$(ECO_LAYOUT_DIR)/final.odb \
			$(ECO_LAYOUT_DIR)/final.gds:$(ECO_LAYOUT_DIR)/final.def" \
		scripts/handoff_views.sh $(VIEWS_DIR)/ppm_fold_eco $(VIEWS_WORK)/ppm_fold_eco
	touch $@

# TOP AFTER THE LATE CHANGE
# The changed top is the closed top's database, netlist, placement, wiring and parasitics, and only its
# GDS takes the changed partition.
VIEWS_SYNC_ECO_FILES = $(ECO_TOP_DIR)/final.gds $(addprefix $(ECO_TOP_CLOSED)/,final.odb final.spef final.v final.def)

$(VIEWS_WORK)/ppm_sync_eco.inputs: FORCE
	$(call views_inputs,$(VIEWS_SYNC_ECO_FILES) $(VIEWS_SYNC_SESSION))

$(VIEWS_WORK)/ppm_sync_eco.stamp: $(VIEWS_WORK)/ppm_sync_eco.inputs $(VIEWS_WORK)/ppm_fold_eco.stamp $(VIEWS_SCRIPTS)
	DESIGN=ppm_sync FLOW_CONFIG=flow/ppm_sync/config.tcl FOLD_OWN_VIEWS=1 FOLD_VIEWS=$(VIEWS_DIR)/ppm_fold_eco \
		ODB=$(ECO_TOP_CLOSED)/final.odb SPEF=$(ECO_TOP_CLOSED)/final.spef NETLIST=$(ECO_TOP_CLOSED)/final.v \
		DEF=$(ECO_TOP_CLOSED)/final.def GDS=$(ECO_TOP_DIR)/final.gds \
		ORDER="$(ECO_TOP_DIR)/final.gds:$(ECO_LAYOUT_DIR)/final.gds $(ECO_TOP_DIR)/final.gds:$(ECO_TOP_CLOSED)/6_top.gds" \
		scripts/handoff_views.sh $(VIEWS_DIR)/ppm_sync_eco $(VIEWS_WORK)/ppm_sync_eco
	touch $@

# BAD INPUTS
# The read-alone check on two spoilt copies of the partition's set must fail: one with the committed SDCs,
# which source the sign-off installation, and one whose input budgets are 0.2 ps later than written.
VIEWS_BAD := $(BUILD)/views_bad

views-bad: $(VIEWS_WORK)/ppm_fold.stamp
	rm -rf $(VIEWS_BAD)
	for case in sourced late; do \
		mkdir -p $(VIEWS_BAD)/$$case/set $(VIEWS_BAD)/$$case/work; \
		ln -s $(abspath $(VIEWS_DIR))/ppm_fold/ppm_fold.v $(abspath $(VIEWS_DIR))/ppm_fold/ppm_fold.spef \
			$(VIEWS_BAD)/$$case/set/; \
		cp $(VIEWS_WORK)/ppm_fold/*.slacks $(VIEWS_BAD)/$$case/work/; \
	done
	for sdc in $(VIEWS_DIR)/ppm_fold/*.sdc; do \
		name=$$(basename $$sdc); \
		cp constraints/$$(echo $$name | sed 's/_[STF][STF]\.sdc$$/.sdc/') $(VIEWS_BAD)/sourced/set/$$name; \
		awk '$$1 == "set_input_delay" && $$4 == "-max" { $$5 += 0.2 } { print }' $$sdc > $(VIEWS_BAD)/late/set/$$name; \
	done
	! DESIGN=ppm_fold FLOW_CONFIG=flow/ppm_fold/config.tcl scripts/handoff_read_alone.sh \
		$(VIEWS_BAD)/sourced/set $(VIEWS_BAD)/sourced/work > $(VIEWS_BAD)/sourced.log 2>&1
	grep "still reads the sign-off installation" $(VIEWS_BAD)/sourced.log
	test $$(grep -c "^FAIL .*/opt/signoff" $(VIEWS_BAD)/sourced.log) -eq 6
	! DESIGN=ppm_fold FLOW_CONFIG=flow/ppm_fold/config.tcl scripts/handoff_read_alone.sh \
		$(VIEWS_BAD)/late/set $(VIEWS_BAD)/late/work > $(VIEWS_BAD)/late.log 2>&1
	test $$(grep -c "^FAIL ppm_fold .* misses" $(VIEWS_BAD)/late.log) -eq 6
	grep -m 3 "^MISS setup from" $(VIEWS_BAD)/late.log
