# Speed grade timing study

# Constraints of the grade
# The grade's SDCs are committed, and grade_sdc writes them again from the
# functional ones.
GRADE_PERIOD ?= 8.990
GRADE_SDC_DIR ?= constraints/grade_111232
.PHONY: grade_sdc grade_study

grade_sdc:
	$(PYTHON) scripts/grade_sdc.py --period $(GRADE_PERIOD) --out $(GRADE_SDC_DIR)

# Timing of a routed layout at the grade
# Every corner and mode gets a timer session of its own on sign-off's
# extraction. GRADE_DEF and GRADE_PARASITICS name another layout and its
# extraction, such as the metal-only change's.
GRADE_DEF ?= $(DESIGN_DIR)/final.def
GRADE_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
GRADE_OUT ?= $(BUILD)/grade_111232
GRADE_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TIMER_RUN ?= openroad -no_init -no_splash -exit

grade_study:
	@mkdir -p $(GRADE_OUT)
	@echo "timing $(GRADE_DEF) with $(GRADE_PARASITICS) at $(GRADE_PERIOD) ns"
	@status=0; \
	for mode in func shift; do for corner in $(GRADE_CORNERS); do \
	  spef=$(GRADE_PARASITICS)/$$corner.spef; log=$(GRADE_OUT)/$${mode}_$$corner.log; \
	  if [ ! -f $$spef ]; then echo "FAIL grade_study: no extraction at $$spef"; status=1; continue; fi; \
	  echo "timing $$mode at $$corner"; \
	  DEF=$(GRADE_DEF) SPEF=$$spef SDC=$(GRADE_SDC_DIR)/crochet_rsq_$$mode.sdc MODE=$$mode CORNER=$$corner OUT=$(GRADE_OUT) \
	    VIEWS=$(VIEWS) THREADS=$(THREADS) $(TIMER_RUN) -threads $(THREADS) scripts/grade_timing.tcl > $$log 2>&1 || status=1; \
	  grep -h "^FAIL\|^no class\| design \| gate enables\|pulse and period" $$log; \
	  grep -h " class " $$log | grep -v " 0 failing"; \
	  grep -q "^wrote " $$log || { echo "FAIL grade_study: $$mode at $$corner did not finish, see $$log"; status=1; }; \
	done; done; \
	exit $$status
