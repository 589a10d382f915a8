# PORT BUDGETS
# The top's side of every partition port in each of the four placements, at SS and FF in both modes,
# against the budgets in the partition's SDC. Each run first reads the partition alone for its reference
# register and budgets, then the routed top for the port figures.
BUDGETS_DIR = $(TARGETS_DIR)/budgets
BUDGETS_RUN = BUDGET_CORNER=$(1) BUDGET_MODE=$(2) BUDGET_FOLD_ODB=$(TARGETS_FOLD_ODB) BUDGET_FOLD_OUT=$(TARGETS_FOLD_SO) \
	BUDGET_TOP_ODB=$(TARGETS_SYNC_ODB) BUDGET_TOP_OUT=$(TARGETS_SYNC_SO) \
	BUDGET_FOLD_VIEWS=$(TARGETS_FOLD_VIEWS) BUDGET_OUT=$(BUDGETS_DIR) $(TARGETS_OPENROAD) scripts/port_budgets.tcl

.PHONY: targets-budgets targets-budgets-tight
targets-budgets: $(addprefix targets-budgets-,$(TARGETS_RUNS))
	$(TARGETS_LOG) $(PYTHON) scripts/port_budgets_table.py $(foreach run,$(TARGETS_RUNS),\
		$(BUDGETS_DIR)/ports_$(subst -,_,$(run)).tsv) 2>&1 | tee $(BUDGETS_DIR)/table.txt

targets-budgets-%: targets-inputs
	$(TARGETS_LOG) mkdir -p $(BUDGETS_DIR); \
	corner=$(firstword $(subst -, ,$*)); mode=$(lastword $(subst -, ,$*)); \
	BUDGET_STEP=reference $(call BUDGETS_RUN,$$corner,$$mode) > $(BUDGETS_DIR)/reference_$${corner}_$$mode.log 2>&1 \
		|| { tail -n 5 $(BUDGETS_DIR)/reference_$${corner}_$$mode.log; exit 1; }; \
	BUDGET_STEP=ports $(call BUDGETS_RUN,$$corner,$$mode) 2>&1 | tee $(BUDGETS_DIR)/ports_$${corner}_$$mode.log \
		| grep -E "^(PASS|FAIL|UNTIMED|budget override|[0-9]+ partition pins)"

# The check must fail on a budget tighter than the top's figure: slot_data -max set 1 ps under the
# worst figure that the SS run found.
targets-budgets-tight: targets-budgets-SS-func
	$(TARGETS_LOG) worst=$$(awk -F'\t' '$$2 ~ /^slot_data/ && $$4 != "none" && $$4 > max { max = $$4 } END { print max - 1 }' \
		$(BUDGETS_DIR)/ports_SS_func.tsv); \
	echo "slot_data -max budget set to $$worst ps"; \
	! BUDGET_STEP=ports BUDGET_OVERRIDE="slot_data*:max=$$worst" $(call BUDGETS_RUN,SS,func) \
		> $(BUDGETS_DIR)/tight.log 2>&1; \
	grep '^FAIL port budgets, mode func, corner SS' $(BUDGETS_DIR)/tight.log
