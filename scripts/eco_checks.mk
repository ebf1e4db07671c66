# Own checks of the ECO layout

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)-rev1
ECO_PARASITICS ?= $(ECO_SIGNOFF_OUT)/parasitics
ECO_ODB ?= $(ECO_DIR)/9_eco.odb
ECO_SPEF ?= $(ECO_DIR)/9_eco.spef
ECO_FINAL_DEF ?= $(ECO_DEF)
ECO_FINAL_NETLIST ?= $(ECO_DIR)/final.v
ECO_OWN_DIR ?= $(OWN_DIR)/eco

ECO_OWN_CHECKS := eco-except eco_clock_report eco_crossing_table eco_scan_shift eco_reset_four_state eco_reset_four_state_netlist \
  eco_reset_four_state_routed eco_floorplan_final eco_power_sources
.PHONY: $(ECO_OWN_CHECKS) test-eco-checks test-eco-clock-report test-eco-crossing-table test-eco-scan-shift \
  test-eco-reset-four-state test-eco-floorplan test-eco-power-sources

# Insertion delay and skew at ss
# The rule only checks that its inputs exist, because the clock_report target
# would first remake Release 1.0's balancing stage and the view rules would
# rewrite Release 1.0's copies of the SRAM views.
ECO_CLOCK_DIR ?= $(ECO_DIR)

eco_clock_report:
	@for file in $(ECO_ODB) $(ECO_SPEF) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS); do test -f $$file || { echo "FAIL eco_clock_report: $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_CLOCK_DIR)
	STAGE_INPUT=$(ECO_ODB) SPEF=$(ECO_SPEF) DESIGN_DIR=$(ECO_CLOCK_DIR) CORNERS=slow CLOCK_REPORT=9_eco.clocks \
	  $(PNR_RUN) flow/clock_report.tcl > $(ECO_CLOCK_DIR)/9_eco.clocks.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^clock report" $(ECO_CLOCK_DIR)/9_eco.clocks.log; exit $$status

# Crossing table on the ECO sign-off's extraction
ECO_CROSSING_TABLE ?= doc/crossings_rev1.rst

eco_crossing_table:
	@test -f $(ECO_PARASITICS)/ss_100C_1v60.spef || { echo "FAIL eco_crossing_table: no sign-off extraction in $(ECO_PARASITICS)"; exit 1; }
	@$(MAKE) --no-print-directory crossing_table CROSSING_DEF=$(ECO_FINAL_DEF) CROSSING_FLOW_SPEF=$(ECO_SPEF) \
	  SIGNOFF_PARASITICS=$(ECO_PARASITICS) CROSSING_TABLE=$(ECO_CROSSING_TABLE) CROSSING_DIR=$(ECO_OWN_DIR)/crossings

# Scan shift through the routed netlist
# The ECO keeps every scan flop and its chain order, so the chains are read
# from Release 1.0's layout.
ECO_SCAN_CHAINS ?= $(DESIGN_DIR)/scan_chains.txt

eco_scan_shift:
	@$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  SCAN_DIR=$(ECO_OWN_DIR)/scan_shift

# Four-state reset of the patched RTL, its synthesis and the routed netlist
ECO_RESET_RTL_DIR ?= $(ECO_COPY)/rtl
ECO_RESET_NETLIST ?= $(ECO_NETLIST)

eco_reset_four_state:
	@$(MAKE) --no-print-directory reset_four_state RESET_RTL_DIR=$(ECO_RESET_RTL_DIR) RESET_BENCH_DIR=$(ECO_COPY)/tb \
	  RESET_DIR=$(ECO_OWN_DIR)/reset_four_state

eco_reset_four_state_netlist:
	@$(MAKE) --no-print-directory reset_four_state RESET_NETLIST=$(ECO_RESET_NETLIST) RESET_BENCH_DIR=$(ECO_COPY)/tb \
	  RESET_DIR=$(ECO_OWN_DIR)/reset_four_state_netlist

eco_reset_four_state_routed:
	@$(MAKE) --no-print-directory reset_four_state RESET_NETLIST=$(ECO_FINAL_NETLIST) RESET_BENCH_DIR=$(ECO_COPY)/tb \
	  RESET_DIR=$(ECO_OWN_DIR)/reset_four_state_routed

# Outline, pins and feed points of the final layout
eco_floorplan_final:
	@$(MAKE) --no-print-directory floorplan_final FINAL_DEF=$(ECO_FINAL_DEF) FLOORPLAN_LOG=$(ECO_OWN_DIR)/floorplan_final.log

eco_power_sources:
	@$(MAKE) --no-print-directory power_sources FINAL_DEF=$(ECO_FINAL_DEF)

# Hand-off views of Release 1.1
# The views rules take the ECO layout and its sign-off extraction unless
# VIEW_RELEASE is 1.0, which gives Release 1.0's views from its own layout.
VIEW_RELEASE ?= 1.1
ifeq ($(VIEW_RELEASE),1.1)
VIEW_LAYOUT_DIR = $(ECO_DIR)
FINAL_ODB = $(ECO_ODB)
VIEW_PARASITICS = $(ECO_PARASITICS)
else ifneq ($(VIEW_RELEASE),1.0)
$(error VIEW_RELEASE is $(VIEW_RELEASE), but must be 1.0 or 1.1)
endif

# Failing cases of the ECO checks
# Scan shift and the crossing table rerun their own tests on the ECO's files.
# The other checks are run once on a broken copy and must fail on it.
ECO_TEST_DIR ?= $(ECO_OWN_DIR)/tests

test-eco-checks: test-eco-clock-report test-eco-crossing-table test-eco-scan-shift test-eco-reset-four-state \
  test-eco-floorplan test-eco-power-sources

test-eco-scan-shift:
	SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_SCAN_CHAINS) tests/test_scan_shift.sh

test-eco-crossing-table:
	@$(MAKE) --no-print-directory test-crossing-table CROSSING_DEF=$(ECO_FINAL_DEF) CROSSING_FLOW_SPEF=$(ECO_SPEF) \
	  SIGNOFF_PARASITICS=$(ECO_PARASITICS)

# Run a check on a broken case and expect it to fail with a message:
# $(call expect_failure,CASE,TARGET AND SETTINGS,MESSAGE)
define expect_failure
	@if $(MAKE) --no-print-directory $(2) > $(ECO_TEST_DIR)/$(1).log 2>&1; then echo "TEST FAIL $(1): the check passed"; exit 1; fi
	@grep -q -- "$(3)" $(ECO_TEST_DIR)/$(1).log || { echo "TEST FAIL $(1): the check failed, but not with '$(3)', see $(ECO_TEST_DIR)/$(1).log"; exit 1; }
	@echo "TEST PASS $(1): $$(grep -m1 -- "$(3)" $(ECO_TEST_DIR)/$(1).log)"
endef

# Feed a register of a netlist from its own output: $(call hold_register,NETLIST,OUT)
define hold_register
	awk '/u_egress\.u_output\.egress_tkeep\[0\]/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(egress_tkeep[0])"); found = 0 } { print }' \
	  $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "TEST FAIL: could not write the held register into $(2)"; exit 1; }
endef

# The unbalanced case starts from the ECO's placement before fill, because
# the filled rows leave no site for its delay cells.
test-eco-clock-report:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "delaying one quarter branch of the ECO layout"
	STAGE_INPUT=$(ECO_DIR)/9_eco_placed.odb OUT=$(ECO_TEST_DIR)/unbalanced.odb CORNERS=slow $(PNR_RUN) tests/cases/unbalanced_tree.tcl \
	  > $(ECO_TEST_DIR)/unbalanced_case.log 2>&1 || { tail -5 $(ECO_TEST_DIR)/unbalanced_case.log; exit 1; }
	@echo "reporting the unbalanced case"
	$(call expect_failure,clock_report,eco_clock_report ECO_ODB=$(ECO_TEST_DIR)/unbalanced.odb ECO_CLOCK_DIR=$(ECO_TEST_DIR),^FAIL quarter skew)

test-eco-reset-four-state:
	@rm -rf $(ECO_TEST_DIR)/reset && mkdir -p $(ECO_TEST_DIR)/reset
	@echo "removing the reset of the egress output register from the patched RTL"
	cp -r $(ECO_RESET_RTL_DIR) $(ECO_TEST_DIR)/reset/rtl
	patch -s -p1 -d $(ECO_TEST_DIR)/reset < tests/cases/egress_output_no_reset.patch
	$(call expect_failure,reset_rtl,eco_reset_four_state ECO_RESET_RTL_DIR=$(ECO_TEST_DIR)/reset/rtl ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)

	@echo "holding egress_tkeep[0] at its own output in the synthesized and the routed netlist"
	$(call hold_register,$(ECO_RESET_NETLIST),$(ECO_TEST_DIR)/reset/synth.v)
	$(call expect_failure,reset_netlist,eco_reset_four_state_netlist ECO_RESET_NETLIST=$(ECO_TEST_DIR)/reset/synth.v ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)
	$(call hold_register,$(ECO_FINAL_NETLIST),$(ECO_TEST_DIR)/reset/final.v)
	$(call expect_failure,reset_routed,eco_reset_four_state_routed ECO_FINAL_NETLIST=$(ECO_TEST_DIR)/reset/final.v ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)

test-eco-floorplan:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "moving egress_tvalid of the ECO layout to the west edge"
	DEF=$(ECO_FINAL_DEF) OUT=$(ECO_TEST_DIR)/moved_pin.def $(TIMER_RUN) tests/cases/moved_pin.tcl \
	  > $(ECO_TEST_DIR)/moved_pin_case.log 2>&1 || { tail -5 $(ECO_TEST_DIR)/moved_pin_case.log; exit 1; }
	$(call expect_failure,floorplan,eco_floorplan_final ECO_FINAL_DEF=$(ECO_TEST_DIR)/moved_pin.def ECO_OWN_DIR=$(ECO_TEST_DIR),egress_tvalid is on the west edge)

test-eco-power-sources:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "moving one west VPWR pin of the ECO layout 10 um north"
	sed 's/+ FIXED ( 1600 2023680 ) N/+ FIXED ( 1600 2033680 ) N/' $(ECO_FINAL_DEF) > $(ECO_TEST_DIR)/moved_supply.def
	@! cmp -s $(ECO_FINAL_DEF) $(ECO_TEST_DIR)/moved_supply.def || { echo "TEST FAIL: could not write the moved supply pin"; exit 1; }
	$(call expect_failure,power_sources,eco_power_sources ECO_FINAL_DEF=$(ECO_TEST_DIR)/moved_supply.def,FAIL power_sources: VPWR)
