# MUTANT PROOFS
# A proof counts only on PASS, so FAIL, UNKNOWN, ERROR, a time-out or a missing status fail the
# target. A cover task passes only when every cover is reached. A bad task runs a proof on a change
# that reaches a compared signal, or without one of its assumptions, and must end in FAIL with a
# trace.
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS := 2
FORMAL_TIMEOUT := 3600
FORMAL_PROOFS := fold:step fold:drain_control fold:drain report:rep_idle sync_marker:pending sync_marker:pending_reach \
	sync_feed:done sync_feed:rules sync_feed:rules_reach
FORMAL_BAD := fold:step_bad fold:drain_control_bad fold:drain_bad report:rep_idle_bad sync_marker:pending_bad \
	sync_feed:done_bad sync_feed:rules_bad

FORMAL_RUN = file=$${job%%:*}; task=$${job\#*:}; work=$(FORMAL_DIR)/$${file}_$$task; \
	mkdir -p $(FORMAL_DIR); \
	timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) -d $$work formal/$$file.sby $$task > $$work.log 2>&1; \
	status=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
	printf '%-28s %s\n' $${file}_$$task "$${status:-MISSING}"

.PHONY: formal formal-bad formal-marker formal-feed

formal:
	@failed=0; \
	for job in $(FORMAL_PROOFS); do \
	  $(FORMAL_RUN); \
	  test "$$status" = PASS || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

formal-bad:
	@failed=0; \
	for job in $(FORMAL_BAD); do \
	  $(FORMAL_RUN); \
	  test "$$status" = FAIL -a -s $$work/engine_0/trace.vcd || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The marker fold's tasks alone, with the same rules.
formal-marker:
	@$(MAKE) --no-print-directory formal FORMAL_PROOFS="sync_marker:pending sync_marker:pending_reach"
	@$(MAKE) --no-print-directory formal-bad FORMAL_BAD=sync_marker:pending_bad

# The top's fold feed against the rules that the marker fold's proof assumes.
formal-feed:
	@$(MAKE) --no-print-directory formal FORMAL_PROOFS="sync_feed:done sync_feed:rules sync_feed:rules_reach"
	@$(MAKE) --no-print-directory formal-bad FORMAL_BAD="sync_feed:done_bad sync_feed:rules_bad"
