# REFERENCE MODEL AND CASE FILES

.PHONY: cases model-check model-check-corrupt

cases:
	$(PYTHON) model/cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py --cases tests/cases

# The replay must fail when one expected beat is moved.
model-check-corrupt:
	! $(PYTHON) model/check_model.py --cases tests/cases --case workload --corrupt
