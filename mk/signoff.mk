# Full rebuild of both levels to GDS, the sign-off command at each level, and the project's own checks

SIGNOFF_JOBS ?= 6
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-fold signoff-sync signoff-own signoff-eco signoff-eco-fold signoff-eco-sync signoff-eco-own

signoff: signoff-fold signoff-sync signoff-own signoff-eco

signoff-fold: fold-final fold-views
	signoff run signoff/ppm_fold.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ppm_fold

signoff-sync: signoff-fold sync-final
	signoff run signoff/ppm_sync.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ppm_sync

# Own checks of what the sign-off command does not measure. Each step runs even when an earlier one
# fails, and the target fails if any of them does.
signoff-own: signoff-sync
	status=0; \
	$(MAKE) -k targets || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) xprop NETLIST="$(SIGNOFF_OUT)/ppm_sync/layout/final.v $(SIGNOFF_OUT)/ppm_fold/layout/final.v" || status=1; \
	$(MAKE) scan-sim LEVEL=ppm_fold ODB=$(BUILD)/ppm_fold/final.odb || status=1; \
	$(MAKE) scan-sim LEVEL=ppm_sync ODB=$(BUILD)/ppm_sync/final.odb SCAN_FOLD_ODB=$(BUILD)/ppm_fold/final.odb || status=1; \
	exit $$status

# LATE CHANGE
# The ECO on the closed partition, the top's GDS with the changed partition, sign-off of both, and the
# own checks on the changed design.
ECO_TARGETS := TARGETS_DIR=$(BUILD)/targets_eco TARGETS_FOLD_SO=$(SIGNOFF_OUT)/ppm_fold_eco \
	TARGETS_SYNC_SO=$(SIGNOFF_OUT)/ppm_sync_eco TARGETS_FOLD_ODB=$(BUILD)/eco_layout/final.odb \
	TARGETS_SYNC_ODB=$(BUILD)/ppm_sync/final.odb TARGETS_FOLD_VIEWS=$(BUILD)/eco_layout/views

signoff-eco: signoff-eco-fold signoff-eco-sync signoff-eco-own

# The ECO stages read the closed databases without making them prerequisites, so under make -j they are
# started only once the closed level is signed off. Listed beside it, they had started on a clean
# checkout before the partition existed.
signoff-eco-fold: signoff-fold
	$(MAKE) eco-cases fold-eco-late fold-eco-late-views
	signoff run signoff/ppm_fold_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ppm_fold_eco

# The changed top is judged against the patched copy of the current RTL and cases, so they are made
# again here too: a top built after an RTL change with only sync-eco-late kept the copy of the RTL before it.
signoff-eco-sync: signoff-sync signoff-eco-fold
	$(MAKE) eco-rtl eco-cases sync-eco-late
	signoff run signoff/ppm_sync_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ppm_sync_eco

signoff-eco-own: signoff-eco-sync
	status=0; \
	$(MAKE) -k targets $(ECO_TARGETS) || status=1; \
	$(MAKE) xprop NETLIST="$(SIGNOFF_OUT)/ppm_sync_eco/layout/final.v $(SIGNOFF_OUT)/ppm_fold_eco/layout/final.v" || status=1; \
	$(MAKE) scan-sim LEVEL=ppm_fold ODB=$(BUILD)/eco_layout/final.odb || status=1; \
	$(MAKE) scan-sim LEVEL=ppm_sync ODB=$(BUILD)/ppm_sync/final.odb SCAN_FOLD_ODB=$(BUILD)/eco_layout/final.odb || status=1; \
	exit $$status
