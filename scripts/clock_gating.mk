# Clock gating on the workload

include tools/clock_gating.mk

CLOCK_GATING_NETLIST ?= $(DESIGN_DIR)/final.v
CLOCK_GATING_DIR ?= $(OWN_DIR)/clock_gating
CLOCK_GATING_REASONS ?= doc/clock_gating_reasons.txt
CLOCK_GATING_BENCH := $(shell $(PYTHON) -c "import json; bench = json.load(open('design.json'))['bench']; \
  print(' '.join(['+incdir+' + folder for folder in bench['inc']] + bench['files']))")
CLOCK_GATING_PERIOD := $(shell $(PYTHON) -c "import json; \
  print(next(clock['period_ns'] for clock in json.load(open('design.json'))['clocks'] if clock['port'] == 'clk_core'))")

CLOCK_GATING_WORKLOAD = $(CLOCK_GATING_SIM_START) +test=workload +seed=1 +period_ns=$(CLOCK_GATING_PERIOD)

.PHONY: clock_gating test-clock-gating

clock_gating: $(OWN_SRAM_MODELS)
	@test -f $(CLOCK_GATING_NETLIST) || { echo "FAIL clock_gating: $(CLOCK_GATING_NETLIST) is missing"; exit 1; }
	@mkdir -p $(CLOCK_GATING_DIR)
	@rm -f $(CLOCK_GATING_DIR)/structure.json $(CLOCK_GATING_DIR)/clock_gating_probe.sv $(CLOCK_GATING_DIR)/workload.log $(CLOCK_GATING_DIR)/clock_gating.rpt
	@$(PYTHON) scripts/clock_gating_probe.py --netlist $(CLOCK_GATING_NETLIST) --structure $(CLOCK_GATING_DIR)/structure.json \
	  --probe $(CLOCK_GATING_DIR)/clock_gating_probe.sv
	@printf '%s\n' $(SIM_MODELS) $(CLOCK_GATING_NETLIST) $(CLOCK_GATING_BENCH) $(CLOCK_GATING_DIR)/clock_gating_probe.sv > $(CLOCK_GATING_DIR)/files.f
	@echo "running the workload on $(CLOCK_GATING_NETLIST)"
	@$(call simulate,$(CLOCK_GATING_DIR)/files.f,clock_gating_probe,$(CLOCK_GATING_DIR)/workload.log,$(CLOCK_GATING_WORKLOAD)); status=$$?; \
	  grep -h "BENCH" $(CLOCK_GATING_DIR)/workload.log; \
	  $(PYTHON) scripts/clock_gating.py --structure $(CLOCK_GATING_DIR)/structure.json --log $(CLOCK_GATING_DIR)/workload.log \
	    --status $$status --reasons $(CLOCK_GATING_REASONS) --report $(CLOCK_GATING_DIR)/clock_gating.rpt

test-clock-gating: $(OWN_SRAM_MODELS)
	CLOCK_GATING_NETLIST=$(CLOCK_GATING_NETLIST) CLOCK_GATING_DIR=$(CLOCK_GATING_DIR)/test CLOCK_GATING_REASONS=$(CLOCK_GATING_REASONS) \
	  OWN_DIR=$(OWN_DIR) PYTHON=$(PYTHON) tests/test_clock_gating.sh
