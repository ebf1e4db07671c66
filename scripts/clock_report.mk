# Clock report at three corners

# Every corner gets a timer session of its own on sign-off's extraction, in
# both modes, because with several corners loaded a generated clock's
# latency mixes them. The limits hold at ss in func mode alone, so only that
# run can fail on a figure. CLOCK_LAYOUT and CLOCK_PARASITICS name another
# layout and its extraction, such as an earlier release's.
LIB_TYPICAL := $(PDK_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_TYPICAL
CLOCK_LAYOUT ?= $(ECO)
CLOCK_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
CLOCK_DIR ?= $(DESIGN_DIR)/clocks
CLOCK_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
.PHONY: clock_report_corners

clock_report_corners: $(CLOCK_LAYOUT) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for entry in $(CLOCK_CORNERS); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; spef=$(CLOCK_PARASITICS)/$$name.spef; \
	  for mode in func shift; do \
	    if [ ! -f $$spef ]; then echo "FAIL $$mode $$name: no extraction at $$spef"; status=1; continue; fi; \
	    sdc=$(SDC_FUNC); if [ $$mode = shift ]; then sdc=$(SDC_SHIFT); fi; \
	    echo "clock report, $$mode mode at $$name"; \
	    STAGE_INPUT=$(CLOCK_LAYOUT) SPEF=$$spef CORNERS=$$corner SDC=$$sdc DESIGN_DIR=$(CLOCK_DIR) CLOCK_REPORT=$${mode}_$$name \
	      $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_DIR)/$${mode}_$$name.log 2>&1 || status=1; \
	    grep -h "^FAIL\|insertion delay\|skew at most\|skew over every\|^crossing pairs\|^worst crossing pair\|^clock report" $(CLOCK_DIR)/$${mode}_$$name.log; \
	    grep -q "^clock report:" $(CLOCK_DIR)/$${mode}_$$name.log || { echo "FAIL $$mode $$name: the report did not finish"; status=1; }; \
	  done; \
	done; \
	exit $$status
