PYTHON ?= python3

.PHONY: cases cases-check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out tests/cases --check
