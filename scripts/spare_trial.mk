# Spare cell trial

SPARE_TRIAL_DEF ?= $(DESIGN_DIR)/final.def
.PHONY: spare_trial

spare_trial: $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)
	DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TIMER_RUN="$(TIMER_RUN)" \
	  scripts/spare_trial.sh $(SPARE_TRIAL_DEF)
