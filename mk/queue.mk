# depth of the best-two write queue, proved on the RTL with a harness of its inputs
QUEUE_BOUND_DIR := $(BUILD)/queue_bound
QUEUE_BOUND_TIMEOUT ?= 60

.PHONY: queue-bound

queue-bound:
	$(PYTHON) tests/queue_bound/prove.py --work $(QUEUE_BOUND_DIR) --timeout $(QUEUE_BOUND_TIMEOUT)
