# SETTINGS
TARGETS_DIR := $(BUILD)/targets
TARGETS_THREADS := 3
TARGETS_FOLD_SO ?= $(BUILD)/signoff/ppm_fold
TARGETS_SYNC_SO ?= $(BUILD)/signoff/ppm_sync
TARGETS_FOLD_ODB ?= $(BUILD)/ppm_fold/final.odb
TARGETS_SYNC_ODB ?= $(BUILD)/ppm_sync/final.odb
TARGETS_FOLD_PLACED ?= $(BUILD)/ppm_fold/3_place.odb
TARGETS_FOLD_FLOORPLAN ?= $(BUILD)/ppm_fold/2_floorplan.odb
TARGETS_SYNC_PLACED ?= $(BUILD)/ppm_sync/3_place.odb
TARGETS_FOLD_VIEWS ?= $(BUILD)/ppm_fold/views
TARGETS_CORNERS := SS FF
TARGETS_MODES := func shift
TARGETS_RUNS := $(foreach corner,$(TARGETS_CORNERS),$(foreach mode,$(TARGETS_MODES),$(corner)-$(mode)))

TARGETS_ODB_PYTHON := openroad -python -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_OPENROAD := openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_STA := sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_LOG = set -o pipefail; mkdir -p $(TARGETS_DIR);

TARGETS_FINAL_INPUTS := $(TARGETS_FOLD_ODB) $(TARGETS_SYNC_ODB) \
	$(TARGETS_FOLD_SO)/report.json $(TARGETS_SYNC_SO)/report.json \
	$(TARGETS_FOLD_SO)/layout/final.v $(TARGETS_SYNC_SO)/layout/final.v \
	$(foreach corner,$(TARGETS_CORNERS),$(TARGETS_FOLD_SO)/parasitics/$(corner).spef $(TARGETS_SYNC_SO)/parasitics/$(corner).spef)

.PHONY: targets targets-inputs targets-utilization targets-vt targets-outline targets-ir targets-flat targets-view
.PHONY: targets-placed targets-flat-placed targets-flat-corrupt flat-excerpts

# FINAL DATABASES AND SIGN-OFF OUTPUTS
# Every check runs on its own, so 'make -k targets' prints all figures even after a miss.
targets: targets-utilization targets-vt targets-outline targets-ir targets-flat targets-view targets-budgets

targets-inputs:
	@missing=0; for file in $(TARGETS_FINAL_INPUTS); do \
		if [ ! -f $$file ]; then echo "FAIL missing input $$file"; missing=1; fi; \
	done; exit $$missing

# The specification's figure is the partition at RTL freeze, as floorplanned from the frozen netlist. The
# routed partition is held to the same band, with the clock tree and the repair buffers in.
targets-utilization: targets-inputs
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_utilization.py $(TARGETS_FOLD_FLOORPLAN) 2>&1 \
		| tee $(TARGETS_DIR)/utilization_freeze.log
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_utilization.py $(TARGETS_FOLD_ODB) 2>&1 \
		| tee $(TARGETS_DIR)/utilization.log

targets-vt: targets-inputs
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_vt.py $(TARGETS_FOLD_ODB) 2>&1 | tee $(TARGETS_DIR)/vt_fold.log
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_vt.py $(TARGETS_SYNC_ODB) 2>&1 | tee $(TARGETS_DIR)/vt_sync.log

targets-outline: targets-inputs
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_outline.py $(TARGETS_SYNC_ODB) 2>&1 | tee $(TARGETS_DIR)/outline.log

targets-ir: targets-inputs
	$(TARGETS_LOG) $(PYTHON) scripts/target_ir.py --fold $(TARGETS_FOLD_SO) --top $(TARGETS_SYNC_SO) 2>&1 \
		| tee $(TARGETS_DIR)/ir.log

# PARTITION VIEW
# The partition's Liberty view against the flat partition at each corner, with the clock slew that the
# views are written with and the median input slew that the top drives into the partition.
targets-view: targets-inputs
	$(TARGETS_LOG) for run in "FF 19 87" "SS 32 138"; do \
		set -- $$run; \
		for side in flat view; do \
			VIEW_OUT=$(TARGETS_DIR)/view VIEW_SIDE=$$side VIEW_CORNER=$$1 VIEW_LOAD=4 VIEW_CLOCK_SLEW=$$2 \
			VIEW_DATA_SLEW=$$3 VIEW_FOLD_OUT=$(TARGETS_FOLD_SO) VIEW_LIB=$(TARGETS_FOLD_VIEWS)/ppm_fold_$$1.lib \
			THREADS=$(TARGETS_THREADS) $(TARGETS_STA) scripts/view_accuracy.tcl || exit 1; \
		done; \
	done 2>&1 | tee $(TARGETS_DIR)/view.log

# FLAT TIMING
# One session for each corner and mode, on one SPEF in which every net through a partition port is the
# top's net and the partition's joined at the port.
TARGETS_CORRUPT_NET ?= scan_thread[54]

targets-flat: $(addprefix targets-flat-,$(TARGETS_RUNS))

# Excerpts for the run records, named by the design. The changed design is timed on the changed
# partition's sign-off outputs.
FLAT_RUN ?=
FLAT_DESIGN ?= $(if $(filter %_eco,$(TARGETS_FOLD_SO)),changed,closed)
FLAT_COMMIT = $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null)$(if \
	$(shell git -C $(ROOT) --no-optional-locks status --porcelain --untracked-files=no 2>/dev/null), with uncommitted changes)
FLAT_EXCERPTS = $(TARGETS_DIR)/excerpts
FLAT_EXCERPT_FILE = $(FLAT_EXCERPTS)/flat_$(FLAT_DESIGN)_$(1)_$(2).txt

$(TARGETS_DIR)/flat_%.spef: targets-inputs
	$(TARGETS_LOG) $(PYTHON) scripts/target_flat_spef.py --top $(TARGETS_SYNC_SO)/parasitics/$*.spef \
		--partition $(TARGETS_FOLD_SO)/parasitics/$*.spef --out $@ 2>&1 | tee $(TARGETS_DIR)/flat_$*_spef.log

# Arguments: corner, mode, joined SPEF, excerpt (none if empty).
TARGETS_FLAT = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_OUT=$(TARGETS_SYNC_SO) FLAT_FOLD_OUT=$(TARGETS_FOLD_SO) \
	FLAT_PARASITICS=joined FLAT_SPEF=$(3) FLAT_LIBERTY_DIR=$(TARGETS_DIR)/liberty THREADS=$(TARGETS_THREADS) \
	FLAT_EXCERPT=$(4) FLAT_DESIGN=$(FLAT_DESIGN) FLAT_RUN='$(FLAT_RUN)' FLAT_COMMIT='$(FLAT_COMMIT)' FLAT_TARGET=$@ \
	$(TARGETS_STA) scripts/flat_timing.tcl

targets-flat-SS-%: $(TARGETS_DIR)/flat_SS.spef
	$(TARGETS_LOG) rm -f $(call FLAT_EXCERPT_FILE,SS,$*); \
	$(call TARGETS_FLAT,SS,$*,$<,$(call FLAT_EXCERPT_FILE,SS,$*)) 2>&1 | tee $(TARGETS_DIR)/flat_SS-$*.log

targets-flat-FF-%: $(TARGETS_DIR)/flat_FF.spef
	$(TARGETS_LOG) rm -f $(call FLAT_EXCERPT_FILE,FF,$*); \
	$(call TARGETS_FLAT,FF,$*,$<,$(call FLAT_EXCERPT_FILE,FF,$*)) 2>&1 | tee $(TARGETS_DIR)/flat_FF-$*.log

# The excerpts in runs/ are committed, so they are copied there only on request, one design at a time.
flat-excerpts:
	for run in $(subst -,_,$(TARGETS_RUNS)); do \
		cp $(FLAT_EXCERPTS)/flat_$(FLAT_DESIGN)_$$run.txt runs/excerpts/ || exit 1; \
	done

# The annotation check must fail when one net through a partition port is left out of the joined SPEF.
targets-flat-corrupt: targets-inputs
	$(TARGETS_LOG) $(PYTHON) scripts/target_flat_spef.py --top $(TARGETS_SYNC_SO)/parasitics/FF.spef \
		--partition $(TARGETS_FOLD_SO)/parasitics/FF.spef --leave-out '$(TARGETS_CORRUPT_NET)' \
		--out $(TARGETS_DIR)/flat_corrupt.spef 2>&1 | tee $(TARGETS_DIR)/flat_corrupt_spef.log
	! $(call TARGETS_FLAT,FF,func,$(TARGETS_DIR)/flat_corrupt.spef) > $(TARGETS_DIR)/flat_corrupt.log 2>&1
	grep -F 'unannotated driver' $(TARGETS_DIR)/flat_corrupt.log | grep -F '$(TARGETS_CORRUPT_NET)'
	grep '^FAIL .* drivers with loads carry no parasitics' $(TARGETS_DIR)/flat_corrupt.log

# PLACED DATABASES
targets-placed:
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_utilization.py $(TARGETS_FOLD_PLACED) 2>&1 \
		| tee $(TARGETS_DIR)/utilization_placed.log
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_vt.py $(TARGETS_FOLD_PLACED) 2>&1 \
		| tee $(TARGETS_DIR)/vt_fold_placed.log
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_vt.py $(TARGETS_SYNC_PLACED) 2>&1 \
		| tee $(TARGETS_DIR)/vt_sync_placed.log
	$(TARGETS_LOG) $(TARGETS_ODB_PYTHON) scripts/target_outline.py $(TARGETS_SYNC_PLACED) 2>&1 \
		| tee $(TARGETS_DIR)/outline_placed.log

# Flat timing of the placed levels, with placement estimates for the wires and ideal clocks.
targets-flat-placed:
	$(TARGETS_LOG) mkdir -p $(TARGETS_DIR)/ppm_fold $(TARGETS_DIR)/ppm_sync
	$(TARGETS_LOG) FLOW_CONFIG=flow/ppm_fold/config.tcl THREADS=$(TARGETS_THREADS) INPUT=$(TARGETS_FOLD_PLACED) \
		NETLIST=$(TARGETS_DIR)/ppm_fold/place.v SPEF=$(TARGETS_DIR)/ppm_fold/place.spef \
		$(TARGETS_OPENROAD) scripts/target_netlist.tcl > $(TARGETS_DIR)/ppm_fold/netlist.log 2>&1
	$(TARGETS_LOG) FLOW_CONFIG=flow/ppm_sync/config.tcl THREADS=$(TARGETS_THREADS) INPUT=$(TARGETS_SYNC_PLACED) \
		NETLIST=$(TARGETS_DIR)/ppm_sync/place.v SPEF=$(TARGETS_DIR)/ppm_sync/place.spef \
		$(TARGETS_OPENROAD) scripts/target_netlist.tcl > $(TARGETS_DIR)/ppm_sync/netlist.log 2>&1
	$(TARGETS_LOG) $(PYTHON) scripts/target_flat_spef.py --top $(TARGETS_DIR)/ppm_sync/place.spef \
		--partition $(TARGETS_DIR)/ppm_fold/place.spef --out $(TARGETS_DIR)/flat_place.spef
	@status=0; for run in $(TARGETS_RUNS); do \
		set -o pipefail; \
		FLAT_CORNER=$${run%-*} FLAT_MODE=$${run#*-} FLAT_CLOCKS=ideal FLAT_SPEF=$(TARGETS_DIR)/flat_place.spef \
		FLAT_TOP_NETLIST=$(TARGETS_DIR)/ppm_sync/place.v FLAT_FOLD_NETLIST=$(TARGETS_DIR)/ppm_fold/place.v \
		THREADS=$(TARGETS_THREADS) $(TARGETS_STA) scripts/flat_timing.tcl 2>&1 \
		| tee $(TARGETS_DIR)/flat_placed_$$run.log | grep -E "^(FIGURE|FAIL|PASS|no |ideal|parasitics)" || status=1; \
	done; exit $$status
