# Protocol models and reference model

BUILD ?= ../build/model
PYTHON ?= python3
CC ?= cc
THREADS ?= 4
CYCLES ?= 30000
SEED ?= 1

.PHONY: model murphi selftest figure clean

model: murphi selftest figure

murphi: $(BUILD)/crossing.out $(BUILD)/abort.out

# Fail on any error, violated property or missing summary
$(BUILD)/%.out: %.m
	@mkdir -p $(BUILD)
	@echo "model: checking $<"
	rumur $< --output $(BUILD)/$*.c
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(BUILD)/$* --threads $(THREADS) > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; exit 1)
	@grep -q "No error found" $(BUILD)/$*.log || (tail -40 $(BUILD)/$*.log; exit 1)
	@grep "states," $(BUILD)/$*.log | tail -1
	@cp $(BUILD)/$*.log $@

# The self-test must pass, and must fail with one corrupted element
selftest:
	@echo "model: self-test"
	$(PYTHON) huchen_model.py --selftest --seed $(SEED)
	@echo "model: self-test with an injected error, which must fail"
	@if $(PYTHON) huchen_model.py --selftest --seed $(SEED) --inject-error > /dev/null; then \
	  echo "model: ERROR the self-test missed the injected error"; exit 1; \
	else echo "model: injected error detected"; fi

figure:
	$(PYTHON) huchen_model.py --cycles $(CYCLES) --seed $(SEED) --drain both

clean:
	rm -rf $(BUILD)
