# CI: function checks with coverage, early sign-off of both levels, the partition through global placement, floorplan checks

CI_OUT := $(BUILD)/ci
FOLD_GPL_ODB := $(BUILD)/ppm_fold/3_1_gpl.odb
SYNC_SYNTH_V := $(BUILD)/ppm_sync/synth.v

.PHONY: ci ci-function ci-fold-function ci-sync-function ci-flow ci-early ci-floorplan

ci: ci-function ci-flow ci-early ci-floorplan

ci-function: ci-fold-function ci-sync-function

ci-fold-function:
	signoff run signoff/ppm_fold.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fold_function

ci-sync-function:
	signoff run signoff/ppm_sync.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sync_function

ci-flow:
	$(MAKE) fold-gpl sync-synth

ci-early: ci-flow
	signoff run signoff/ppm_fold.toml -j $(THREADS) --early $(FOLD_GPL_ODB) --out $(CI_OUT)/fold_early
	signoff run signoff/ppm_sync.toml -j $(THREADS) --early $(SYNC_SYNTH_V) --out $(CI_OUT)/sync_early

ci-floorplan: ci-flow
	PYTHONPATH=$(ROOT)/scripts openroad -python -exit scripts/check_fold_floorplan.py $(FOLD_GPL_ODB)
