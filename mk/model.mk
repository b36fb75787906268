PYTHON ?= python3
CASES_130 = --out tests/cases_130 --period-ns 7.692

.PHONY: cases cases-check

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_cases.py $(CASES_130)

# both grades are checked even when the first differs
cases-check:
	@status=0; \
	$(PYTHON) model/gen_cases.py --out tests/cases --check || status=1; \
	$(PYTHON) model/gen_cases.py $(CASES_130) --check || status=1; \
	exit $$status
