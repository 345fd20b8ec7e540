# REFERENCE MODEL AND CASES
PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/make_cases.py --bins $(BINS) --out tests/cases

model-test:
	$(PYTHON) -m unittest -q model/test_model.py
