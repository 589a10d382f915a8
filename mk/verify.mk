# FOUR-STATE RUN
# make xprop runs the RTL. make xprop NETLIST="top.v partition.v" runs gate netlists instead.
VERIFY_DIR := $(BUILD)/verify
VERIFY_THREADS := 2
XPROP_CASES ?= workload control
XPROP_CYCLES ?= 4000

.PHONY: xprop scan-sim

xprop:
	XPROP_CASES="$(XPROP_CASES)" XPROP_CYCLES=$(XPROP_CYCLES) \
	  XPROP_OUT=$(VERIFY_DIR)/$(if $(NETLIST),xprop_netlist,xprop) scripts/xprop_sim.sh $(NETLIST)

# SCAN SHIFT SIMULATION
# make scan-sim LEVEL=ppm_fold ODB=X.odb, or LEVEL=ppm_sync ODB=X.odb with the partition from SCAN_FOLD_ODB.
# A netlist (.v) can stand in for either database.
LEVEL ?= ppm_fold
SCAN_FOLD_ODB ?= $(BUILD)/ppm_fold/3_place.odb

scan-sim:
	@test -n "$(ODB)" || { echo "SCAN FAIL no ODB given"; exit 1; }
	$(PYTHON) scripts/scan_shift_sim.py --level $(LEVEL) --netlist $(ODB) \
	  $(if $(filter ppm_sync,$(LEVEL)),--netlist $(SCAN_FOLD_ODB)) \
	  --out $(VERIFY_DIR)/scan --threads $(VERIFY_THREADS)
