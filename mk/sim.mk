# RTL SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_BENCH := $(SIM_DIR)/obj/ppm_sync_tb
SIM_JOBS := 3
SIM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_CASES = $(if $(CASE),$(CASE),$(basename $(notdir $(wildcard tests/cases/*.stim))))

.PHONY: sim sim-build

sim-build: $(SIM_BENCH)

$(SIM_BENCH): tb/ppm_sync_tb.sv design.json $(SIM_MODELS) $(SIM_RTL)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	  --top-module ppm_sync_tb -Mdir $(SIM_DIR)/obj -o ppm_sync_tb \
	  $(SIM_MODELS) $(SIM_RTL) tb/ppm_sync_tb.sv > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

# One run per case, each printing its verdict line, cycles and wall time.
sim: $(SIM_BENCH)
	@failed=0; \
	total_start=$$(date +%s.%N); \
	for name in $(SIM_CASES); do \
	  log=$(SIM_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BENCH) +case=$$name +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  printf '%-28s %-12s %8s cycles %6.2f s\n' $$name "$$verdict" "$${cycles:-?}" $$seconds; \
	  grep -e '^FIGURE slots_per_cycle' -e '^FIGURE latency_cycles' $$log | sed 's/^/    /'; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); \
	    grep -m 3 -e '^MISMATCH' -e '^ERROR' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(awk -v start=$$total_start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }') $$failed; \
	test $$failed -eq 0
