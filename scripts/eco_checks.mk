# Own checks of the metal-only change

ECO_GATES ?= metal/rev3.txt
ECO_NAME ?= $(basename $(notdir $(ECO_GATES)))
ECO_DIR ?= $(BUILD)/metal/$(ECO_NAME)
ECO_DESIGN ?= eco/design.json
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)-$(ECO_NAME)
ECO_PARASITICS ?= $(ECO_SIGNOFF_OUT)/parasitics
ECO_ODB ?= $(ECO_DIR)/9_eco.odb
ECO_SPEF ?= $(ECO_DIR)/9_eco.spef
ECO_FINAL_DEF ?= $(ECO_DIR)/final.def
ECO_FINAL_NETLIST ?= $(ECO_DIR)/final.v
ECO_SYNTH_NETLIST ?= $(BUILD)/eco/$(TOP)/synth.v
ECO_OWN_DIR ?= $(BUILD)/own_eco/$(ECO_NAME)

ECO_OWN_CHECKS += eco_clock_report eco_crossing_table eco_scan_shift eco_chain_list eco_reset_four_state \
  eco_reset_four_state_netlist eco_reset_four_state_routed eco_unknown_flops_netlist eco_unknown_flops_routed \
  eco_clock_gating eco_floorplan_final eco_power_sources eco_spare_list eco_spare_reach
.PHONY: $(ECO_OWN_CHECKS) eco_spare_list_write

# Stop a check when one of its inputs is missing: $(call eco_need,CHECK,FILES)
define eco_need
	@for file in $(2); do test -f $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# The flow's views of Release 1.5 are read but never made here. Their rule
# depends on the Makefile, so a sub-make would otherwise write them again
# into Release 1.5's layout folder after every edit of the Makefile. The
# ECO database is held for the same reason, because its rule depends on
# keys of the metal change.
FLOW_VIEWS = $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)
HOLD_FLOW_VIEWS = $(addprefix -o ,$(FLOW_VIEWS))

# Testbench description of the patched copy
eco_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(ECO_DESIGN)')); $(1)" 2>/dev/null)
ECO_RTL = $(call eco_design,print(' '.join(design['files'])))
ECO_BENCH = $(call eco_design,bench = design['bench']; print(' '.join(['+incdir+' + folder for folder in bench['inc']] + bench['files'])))
ECO_BENCH_DIR ?= $(patsubst %/,%,$(dir $(call eco_design,print(design['bench']['files'][0]))))
ECO_CORE_PERIOD = $(call eco_design,print(next(clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk_core')))

# Clock report at three corners
# The trees are held, so every domain's sinks and arrivals and every SRAM
# clock pin's arrival and slew must also match Release 1.5's reports, mode
# by mode and corner by corner. The tolerance covers coupling to rerouted
# data nets along the trees. A rerouted net that runs beside the clk_core
# input wire moves every func arrival at once and fails the check: in the
# spare trial on Release 1.5 the core reset's new route added 1.9 fF there
# and 8 ps at ss.
ECO_CLOCK_DIR ?= $(ECO_OWN_DIR)/clocks
ECO_CLOCK_CORNERS ?= $(CLOCK_CORNERS)
RELEASE_CLOCK_DIR ?= $(DESIGN_DIR)/clocks
HELD_TREE_TOLERANCE ?= 0.005

eco_clock_report:
	$(call eco_need,eco_clock_report,$(ECO_ODB) $(FLOW_VIEWS))
	@rm -rf $(ECO_CLOCK_DIR)
	@echo "reporting the trees of $(ECO_ODB) on $(ECO_PARASITICS)"
	@status=0; \
	$(MAKE) --no-print-directory $(HOLD_FLOW_VIEWS) -o $(ECO_ODB) clock_report_corners CLOCK_LAYOUT=$(ECO_ODB) \
	  CLOCK_PARASITICS=$(ECO_PARASITICS) CLOCK_DIR=$(ECO_CLOCK_DIR) CLOCK_CORNERS="$(ECO_CLOCK_CORNERS)" || status=1; \
	for entry in $(ECO_CLOCK_CORNERS); do for mode in func shift; do \
	  report=$${mode}_$${entry#*:}; \
	  for file in $(RELEASE_CLOCK_DIR)/$$report.rpt $(ECO_CLOCK_DIR)/$$report.rpt; do \
	    test -s $$file || { echo "FAIL held trees $$report: $$file is missing"; status=1; continue 2; }; \
	  done; \
	  awk -v tolerance=$(HELD_TREE_TOLERANCE) -v report=$$report ' \
	    FNR == 1 { derated = 0 } \
	    /with the late derate/ { derated = 1 } \
	    $$1 ~ /^(core|half|quarter|ring)$$/ && $$2 ~ /^[0-9]/ { key = $$1 (derated ? " derated" : ""); \
	      field = derated ? "- min mean max" : "- sinks min mean max" } \
	    $$1 ~ /\/clk[01]$$/ && $$3 ~ /^[0-9]/ { key = $$1; field = "- domain arrival slew" } \
	    key == "" { next } \
	    FNR == NR { held[key] = $$0; fields[key] = field; key = ""; next } \
	    { compared++; seen[key] = 1; \
	      if (!(key in held)) { print "FAIL held trees " report ": " key " is not in Release 1.5 report"; bad++; key = ""; next } \
	      split(held[key], old); split(fields[key], name); \
	      for (i = 2; i <= 5; i++) if (old[i] ~ /^-?[0-9.]+$$/ && $$i ~ /^-?[0-9.]+$$/ && \
	        (old[i] - $$i > tolerance || $$i - old[i] > tolerance)) { \
	        print "FAIL held trees " report ": " key " " name[i] " " $$i " against " old[i] " in Release 1.5"; bad++ } \
	      key = "" } \
	    END { for (key in held) if (!(key in seen)) { print "FAIL held trees " report ": " key " is missing from the ECO report"; bad++ } \
	      if (compared == 0) { print "FAIL held trees " report ": no domain or SRAM pin row was read"; exit 1 } \
	      if (bad) exit 1; \
	      print "PASS held trees " report ": " compared " rows within " tolerance " ns of Release 1.5" }' \
	    $(RELEASE_CLOCK_DIR)/$$report.rpt $(ECO_CLOCK_DIR)/$$report.rpt || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS eco_clock_report"; else echo "FAIL eco_clock_report"; fi; \
	exit $$status

# Crossing table on the ECO sign-off's extraction
# The extraction must belong to this layout: the sign-off record names the
# DEF that it read, and the table must say that its wires came from it.
# The table's script takes the extraction only when it is newer than the
# DEF, and the finish stage can write the same DEF again after sign-off, so
# the check times a fresh copy of the extraction once the record has matched.
ECO_CROSSING_TABLE ?= doc/crossings_$(ECO_NAME).rst
ECO_CROSSING_SDC ?= $(SDC_FUNC)
ECO_CROSSING_DIR ?= $(ECO_OWN_DIR)/crossings
ECO_SIGNOFF_RECORD ?= $(ECO_SIGNOFF_OUT)/report.json

eco_crossing_table:
	$(call eco_need,eco_crossing_table,$(ECO_FINAL_DEF) $(ECO_SPEF) $(ECO_SIGNOFF_RECORD) $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef $(FLOW_VIEWS))
	@$(PYTHON) -c "import hashlib, json, sys; digest = hashlib.sha256(open('$(ECO_FINAL_DEF)', 'rb').read()).hexdigest(); \
	  read = json.load(open('$(ECO_SIGNOFF_RECORD)'))['inputs']; \
	  sys.exit(0 if digest in read.values() else 'FAIL eco_crossing_table: $(ECO_SIGNOFF_RECORD) did not read $(ECO_FINAL_DEF) as it is now')"
	@rm -rf $(ECO_CROSSING_DIR)/parasitics && mkdir -p $(ECO_CROSSING_DIR)/parasitics
	cp $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef $(ECO_CROSSING_DIR)/parasitics/
	@$(MAKE) --no-print-directory $(HOLD_FLOW_VIEWS) crossing_table CROSSING_DEF=$(ECO_FINAL_DEF) CROSSING_SDC=$(ECO_CROSSING_SDC) \
	  CROSSING_FLOW_SPEF=$(ECO_SPEF) SIGNOFF_PARASITICS=$(ECO_CROSSING_DIR)/parasitics CROSSING_TABLE=$(ECO_CROSSING_TABLE) \
	  CROSSING_DIR=$(ECO_CROSSING_DIR) > $(ECO_CROSSING_DIR)/crossing_table.log 2>&1; status=$$?; \
	  grep -h "^layout\|corner timed\|^wrote\|^PASS\|^FAIL" $(ECO_CROSSING_DIR)/crossing_table.log; \
	  if ! grep -q "wires from the sign-off extraction" $(ECO_CROSSING_DIR)/crossing_table.log; then \
	    echo "FAIL eco_crossing_table: the table was not timed on $(ECO_PARASITICS)"; exit 1; fi; \
	  exit $$status

# Scan shift through every chain of the ECO netlist, and the chain list
# The change keeps every scan flop and its chain order, so the chains are
# read from Release 1.5's layout.
ECO_SCAN_CHAINS ?= $(DESIGN_DIR)/scan_chains.txt

eco_scan_shift:
	$(call eco_need,eco_scan_shift,$(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS))
	@$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  SCAN_DIR=$(ECO_OWN_DIR)/scan_shift OWN_DIR=$(ECO_OWN_DIR)

eco_chain_list:
	$(call eco_need,eco_chain_list,$(ECO_FINAL_DEF) $(ECO_SCAN_CHAINS))
	@$(MAKE) --no-print-directory chain_list CHAIN_DEF=$(ECO_FINAL_DEF) SCAN_CHAINS=$(ECO_SCAN_CHAINS)

# Four-state reset of the patched RTL, its synthesis and the ECO netlist
# Each run takes the patched copy's testbench.
ECO_RESET_RTL ?= $(ECO_RTL)

eco_reset_four_state:
	$(call eco_need,eco_reset_four_state,$(ECO_DESIGN))
	@test -n "$(strip $(ECO_RESET_RTL))" || { echo "FAIL eco_reset_four_state: $(ECO_DESIGN) lists no RTL"; exit 1; }
	$(call eco_need,eco_reset_four_state,$(ECO_RESET_RTL) $(ECO_BENCH_DIR)/reset_x_tb.sv)
	@$(MAKE) --no-print-directory reset_four_state RESET_RTL="$(ECO_RESET_RTL)" RESET_RTL_DIR=$(dir $(firstword $(ECO_RESET_RTL))) \
	  RESET_BENCH_DIR=$(ECO_BENCH_DIR) RESET_DIR=$(ECO_OWN_DIR)/reset_four_state OWN_DIR=$(ECO_OWN_DIR)

eco_reset_four_state_netlist:
	$(call eco_need,eco_reset_four_state_netlist,$(ECO_SYNTH_NETLIST) $(ECO_BENCH_DIR)/reset_x_tb.sv)
	@$(MAKE) --no-print-directory reset_four_state RESET_NETLIST=$(ECO_SYNTH_NETLIST) RESET_BENCH_DIR=$(ECO_BENCH_DIR) \
	  RESET_DIR=$(ECO_OWN_DIR)/reset_four_state_netlist OWN_DIR=$(ECO_OWN_DIR)

eco_reset_four_state_routed:
	$(call eco_need,eco_reset_four_state_routed,$(ECO_FINAL_NETLIST) $(ECO_BENCH_DIR)/reset_x_tb.sv)
	@$(MAKE) --no-print-directory reset_four_state RESET_NETLIST=$(ECO_FINAL_NETLIST) RESET_BENCH_DIR=$(ECO_BENCH_DIR) \
	  RESET_DIR=$(ECO_OWN_DIR)/reset_four_state_routed OWN_DIR=$(ECO_OWN_DIR)

# Flops still unknown after the divided resets, in the patched synthesis and
# the ECO netlist
ECO_FLOPS_LIST ?= doc/unreset_flops.txt

eco_unknown_flops_netlist:
	$(call eco_need,eco_unknown_flops_netlist,$(ECO_SYNTH_NETLIST) $(ECO_FLOPS_LIST))
	@$(MAKE) --no-print-directory unknown_flops FLOPS_NETLIST=$(ECO_SYNTH_NETLIST) FLOPS_LIST=$(ECO_FLOPS_LIST) \
	  FLOPS_DIR=$(ECO_OWN_DIR)/unknown_flops_netlist OWN_DIR=$(ECO_OWN_DIR)

# The ECO netlist names the metal change's own unreset flops by their spare
# names, which doc/unreset_flops_rev3.txt lists.
ECO_FLOPS_ADDED ?= doc/unreset_flops_rev3.txt

eco_unknown_flops_routed:
	$(call eco_need,eco_unknown_flops_routed,$(ECO_FINAL_NETLIST) $(ECO_FLOPS_LIST) $(ECO_FLOPS_ADDED))
	@mkdir -p $(ECO_OWN_DIR)/unknown_flops_routed
	cat $(ECO_FLOPS_LIST) $(ECO_FLOPS_ADDED) > $(ECO_OWN_DIR)/unknown_flops_routed/unreset_flops.txt
	@$(MAKE) --no-print-directory unknown_flops FLOPS_NETLIST=$(ECO_FINAL_NETLIST) \
	  FLOPS_LIST=$(ECO_OWN_DIR)/unknown_flops_routed/unreset_flops.txt \
	  FLOPS_DIR=$(ECO_OWN_DIR)/unknown_flops_routed OWN_DIR=$(ECO_OWN_DIR)

# Clock gating of the ECO netlist on the patched testbench's workload
ECO_CLOCK_GATING_REASONS ?= doc/clock_gating_reasons.txt

eco_clock_gating:
	$(call eco_need,eco_clock_gating,$(ECO_DESIGN) $(ECO_FINAL_NETLIST) $(ECO_CLOCK_GATING_REASONS))
	@test -n "$(strip $(ECO_BENCH))" || { echo "FAIL eco_clock_gating: $(ECO_DESIGN) gives no testbench"; exit 1; }
	$(call eco_need,eco_clock_gating,$(filter-out +incdir+%,$(ECO_BENCH)))
	@$(MAKE) --no-print-directory clock_gating CLOCK_GATING_NETLIST=$(ECO_FINAL_NETLIST) CLOCK_GATING_BENCH="$(ECO_BENCH)" \
	  CLOCK_GATING_PERIOD=$(ECO_CORE_PERIOD) CLOCK_GATING_REASONS=$(ECO_CLOCK_GATING_REASONS) \
	  CLOCK_GATING_DIR=$(ECO_OWN_DIR)/clock_gating OWN_DIR=$(ECO_OWN_DIR)

# Outline, pins and feed points of the ECO layout
eco_floorplan_final:
	$(call eco_need,eco_floorplan_final,$(ECO_FINAL_DEF) $(FLOW_VIEWS))
	@$(MAKE) --no-print-directory $(HOLD_FLOW_VIEWS) floorplan_final FINAL_DEF=$(ECO_FINAL_DEF) \
	  FLOORPLAN_LOG=$(ECO_OWN_DIR)/floorplan_final.log OWN_DIR=$(ECO_OWN_DIR)

eco_power_sources:
	$(call eco_need,eco_power_sources,$(ECO_FINAL_DEF))
	@$(MAKE) --no-print-directory power_sources FINAL_DEF=$(ECO_FINAL_DEF)

# Spare list of the ECO layout
# The committed list marks each spare used or free, by the rule in
# flow/spare_list.tcl, so that the next change starts from the free ones.
# The spares that the same rule finds used in Release 1.5's layout must stay
# used, and the ones used since must be exactly those that the metal change
# lists. Release 1.5's layout already has 14 used by that rule, spare flops
# and tie-offs that reach more than the chain. Set ECO_SPARES_USED empty to
# leave the comparison with the metal change out.
ECO_SPARE_LIST ?= doc/spare_cells_$(ECO_NAME).txt
ECO_SPARES_USED ?= $(ECO_DIR)/spares_used.txt
ECO_SPARE_DIR ?= $(ECO_OWN_DIR)/spare_list
ECO_START_ODB ?= $(DESIGN_DIR)/8_clock_eco.odb

eco_spare_list_write:
	$(call eco_need,eco_spare_list_write,$(ECO_ODB) $(FLOW_VIEWS))
	@mkdir -p $(ECO_SPARE_DIR)
	STAGE_INPUT=$(ECO_ODB) SPARE_LIST=$(ECO_SPARE_LIST) SPARE_USE=1 $(PNR_RUN) flow/spare_list.tcl > $(ECO_SPARE_DIR)/write.log 2>&1 \
	  || { tail -20 $(ECO_SPARE_DIR)/write.log; exit 1; }
	@grep -h "^listed" $(ECO_SPARE_DIR)/write.log

eco_spare_list:
	$(call eco_need,eco_spare_list,$(ECO_ODB) $(ECO_START_ODB) $(ECO_SPARE_LIST) $(ECO_SPARES_USED) $(FLOW_VIEWS))
	@mkdir -p $(ECO_SPARE_DIR) && rm -f $(ECO_SPARE_DIR)/spare_cells.txt $(ECO_SPARE_DIR)/start_spare_cells.txt
	@echo "listing the spares of $(ECO_ODB) and of $(ECO_START_ODB)"
	@STAGE_INPUT=$(ECO_ODB) SPARE_LIST=$(ECO_SPARE_DIR)/spare_cells.txt SPARE_USE=1 $(PNR_RUN) flow/spare_list.tcl \
	  > $(ECO_SPARE_DIR)/spare_list.log 2>&1 \
	  || { tail -20 $(ECO_SPARE_DIR)/spare_list.log; echo "FAIL eco_spare_list: the list could not be written"; exit 1; }
	@STAGE_INPUT=$(ECO_START_ODB) SPARE_LIST=$(ECO_SPARE_DIR)/start_spare_cells.txt SPARE_USE=1 $(PNR_RUN) flow/spare_list.tcl \
	  > $(ECO_SPARE_DIR)/start_spare_list.log 2>&1 \
	  || { tail -20 $(ECO_SPARE_DIR)/start_spare_list.log; echo "FAIL eco_spare_list: the start layout's list could not be written"; exit 1; }
	@grep -h "^listed" $(ECO_SPARE_DIR)/spare_list.log $(ECO_SPARE_DIR)/start_spare_list.log
	@status=0; used=$$(grep -c " used$$" $(ECO_SPARE_DIR)/spare_cells.txt); free=$$(grep -c " free$$" $(ECO_SPARE_DIR)/spare_cells.txt); \
	awk '$$NF == "used" { print $$1 }' $(ECO_SPARE_DIR)/spare_cells.txt | LC_ALL=C sort > $(ECO_SPARE_DIR)/used.txt; \
	awk '$$NF == "used" { print $$1 }' $(ECO_SPARE_DIR)/start_spare_cells.txt | LC_ALL=C sort > $(ECO_SPARE_DIR)/start_used.txt; \
	LC_ALL=C comm -13 $(ECO_SPARE_DIR)/used.txt $(ECO_SPARE_DIR)/start_used.txt > $(ECO_SPARE_DIR)/freed.txt; \
	if [ -s $(ECO_SPARE_DIR)/freed.txt ]; then \
	  sed 's/^/  used in Release 1.5 but free in the layout: /' $(ECO_SPARE_DIR)/freed.txt | head -20; \
	  echo "FAIL eco_spare_list: $$(wc -l < $(ECO_SPARE_DIR)/freed.txt) spares used in $(ECO_START_ODB) are free in the layout"; status=1; \
	fi; \
	LC_ALL=C comm -23 $(ECO_SPARE_DIR)/used.txt $(ECO_SPARE_DIR)/start_used.txt > $(ECO_SPARE_DIR)/newly_used.txt; \
	if [ -n "$(ECO_SPARES_USED)" ]; then \
	  grep -v "^#" $(ECO_SPARES_USED) | awk 'NF { print $$1 }' | LC_ALL=C sort \
	    | diff $(ECO_SPARE_DIR)/newly_used.txt - > $(ECO_SPARE_DIR)/used.diff; \
	  if [ -s $(ECO_SPARE_DIR)/used.diff ]; then \
	    sed -n 's/^< /  used in the layout but not listed by the metal change: /p; s/^> /  listed by the metal change but free in the layout: /p' \
	      $(ECO_SPARE_DIR)/used.diff | head -20; \
	    echo "FAIL eco_spare_list: the spares used since Release 1.5 differ from $(ECO_SPARES_USED)"; status=1; \
	  else echo "the $$(wc -l < $(ECO_SPARE_DIR)/newly_used.txt) spares used since Release 1.5 are those of $(ECO_SPARES_USED)"; fi; \
	else echo "the used spares are not compared with the metal change's list, since ECO_SPARES_USED is empty"; fi; \
	if diff -q $(ECO_SPARE_LIST) $(ECO_SPARE_DIR)/spare_cells.txt > /dev/null; then \
	  echo "$(ECO_SPARE_LIST) matches the layout"; \
	else \
	  awk 'FNR == NR && !/^#/ { use[$$1] = $$NF; next } !/^#/ && ($$1 in use) && use[$$1] != $$NF { \
	    print "  " $$1 " is listed " use[$$1] " but " $$NF " in the layout" }' $(ECO_SPARE_LIST) $(ECO_SPARE_DIR)/spare_cells.txt | head -20; \
	  diff $(ECO_SPARE_LIST) $(ECO_SPARE_DIR)/spare_cells.txt | head -10; \
	  echo "FAIL eco_spare_list: $(ECO_SPARE_LIST) differs from the layout"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "PASS eco_spare_list: $$used used and $$free free"; \
	else echo "FAIL eco_spare_list: the layout has $$used used and $$free free"; fi; \
	exit $$status

# Spare reach on the free spares of the ECO layout
# A register that the change leaves out of reach stays open only with a row
# in signoff/pending, which the check prints ready to copy.
ECO_REACH_USED ?= $(ECO_DIR)/spares_used.txt
ECO_REACH_DIR ?= $(ECO_OWN_DIR)/spare_reach

eco_spare_reach:
	$(call eco_need,eco_spare_reach,$(ECO_FINAL_DEF) $(ECO_REACH_USED) $(SPARE_REACH_CLASSES))
	@mkdir -p $(ECO_REACH_DIR)
	@echo "judging reach on the spares of $(ECO_FINAL_DEF) that $(ECO_REACH_USED) leaves free"
	@$(MAKE) --no-print-directory spare_reach SPARE_REACH_DEF=$(ECO_FINAL_DEF) SPARE_REACH_USED=$(ECO_REACH_USED) \
	  SPARE_REACH_DIR=$(ECO_REACH_DIR) > $(ECO_REACH_DIR)/spare_reach.log 2>&1; status=$$?; \
	  grep -h "^spare_reach: [0-9]\|farthest\|^  out of reach\|^PASS\|^FAIL" $(ECO_REACH_DIR)/spare_reach.log; \
	  if [ $$status -eq 0 ] && ! grep -q "^PASS spare_reach" $(ECO_REACH_DIR)/spare_reach.log; then \
	    echo "FAIL eco_spare_reach: the check gave no verdict, see $(ECO_REACH_DIR)/spare_reach.log"; status=1; fi; \
	  if [ $$status -ne 0 ] && grep -q "^  out of reach" $(ECO_REACH_DIR)/spare_reach.log; then \
	    echo "rows for signoff/pending, if the registers are to stay out of reach:"; \
	    sed -n 's/^  out of reach: \([^ ]*\) (\([a-z]*\)) at [^,]*, \([^ ]*\) um from group \([^,]*\), \([^ ]*\) um from \(.*\)/eco_spare_reach  \1 (\2) is \3 um from free spare group \4 and \5 um from \6 after $(ECO_NAME), against reaches of $(SPARE_REACH) and $(SPARE_FLOP_REACH) um/p' \
	      $(ECO_REACH_DIR)/spare_reach.log; \
	  fi; \
	  exit $$status

# Failing cases of the ECO checks
# Each check runs once on a broken copy of its input and must fail with the
# named message. test-eco-checks runs every case and fails at the end if
# any did.
ECO_TEST_DIR ?= $(ECO_OWN_DIR)/tests
ECO_CHECK_TESTS := test-eco-clock-report test-eco-crossing-table test-eco-scan-shift test-eco-chain-list \
  test-eco-reset-four-state test-eco-unknown-flops test-eco-clock-gating test-eco-floorplan test-eco-power-sources \
  test-eco-spare-list test-eco-spare-reach
.PHONY: test-eco-checks $(ECO_CHECK_TESTS)

test-eco-checks:
	@passed=0; failed=; \
	for test in $(ECO_CHECK_TESTS); do \
	  echo "=== $$test"; \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed="$$failed $$test"; fi; \
	done; \
	echo "$$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Run a check on a broken case and expect it to fail with a message:
# $(call expect_failure,CASE,TARGET AND SETTINGS,MESSAGE)
define expect_failure
	@if $(MAKE) --no-print-directory $(2) > $(ECO_TEST_DIR)/$(1).log 2>&1; then \
	  echo "TEST FAIL $(1): the check passed, see $(ECO_TEST_DIR)/$(1).log"; exit 1; fi
	@grep -q -- "$(3)" $(ECO_TEST_DIR)/$(1).log || { \
	  echo "TEST FAIL $(1): the check failed, but not with '$(3)', see $(ECO_TEST_DIR)/$(1).log"; exit 1; }
	@echo "TEST PASS $(1): $$(grep -m1 -- "$(3)" $(ECO_TEST_DIR)/$(1).log)"
endef

# Feed a register of a netlist from its own output: $(call hold_register,NETLIST,OUT)
define hold_register
	awk 'FNR == NR { if (/u_egress\.u_output\.egress_tkeep\[0\]\$$/) found = 1; \
	    if (found && match($$0, /\.Q\([^)]*\)/)) { output = substr($$0, RSTART + 3, RLENGTH - 4); found = 0 } next } \
	  /u_egress\.u_output\.egress_tkeep\[0\]\$$/ { inside = 1 } \
	  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" output ")"); inside = 0 } { print }' $(1) $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "TEST FAIL: could not write the held register into $(2)"; exit 1; }
endef

test-eco-clock-report:
	@rm -rf $(ECO_TEST_DIR)/heavy_parasitics && mkdir -p $(ECO_TEST_DIR)/heavy_parasitics
	@echo "adding 4 pF to the first quarter branch in a copy of $(ECO_PARASITICS)/ss_100C_1v60.spef"
	$(PYTHON) tests/cases/heavy_clock_net.py $(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_TEST_DIR)/heavy_parasitics/ss_100C_1v60.spef \
	  clock_quarter_level1_0_net 4
	$(call expect_failure,clock_report,eco_clock_report ECO_PARASITICS=$(ECO_TEST_DIR)/heavy_parasitics \
	  ECO_CLOCK_CORNERS=slow:ss_100C_1v60 ECO_CLOCK_DIR=$(ECO_TEST_DIR)/clocks,^FAIL quarter skew)
	@grep -m1 "^FAIL held trees func_ss_100C_1v60: quarter" $(ECO_TEST_DIR)/clock_report.log || { \
	  echo "TEST FAIL clock_report: the held tree comparison passed the loaded branch"; exit 1; }

test-eco-crossing-table:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "giving the DEF another digest in a copy of $(ECO_SIGNOFF_RECORD)"
	$(PYTHON) -c "import hashlib, json; digest = hashlib.sha256(open('$(ECO_FINAL_DEF)', 'rb').read()).hexdigest(); \
	  record = json.load(open('$(ECO_SIGNOFF_RECORD)')); \
	  record['inputs'] = {name: '0' * 64 if value == digest else value for name, value in record['inputs'].items()}; \
	  json.dump(record, open('$(ECO_TEST_DIR)/other_record.json', 'w'))"
	$(call expect_failure,crossing_record,eco_crossing_table ECO_SIGNOFF_RECORD=$(ECO_TEST_DIR)/other_record.json \
	  ECO_CROSSING_TABLE=$(ECO_TEST_DIR)/crossings.rst ECO_CROSSING_DIR=$(ECO_TEST_DIR)/crossings,did not read $(ECO_FINAL_DEF))

	@echo "timing the crossings with a whole core period of uncertainty from clk_core to clk_half"
	$(call expect_failure,crossing_table,eco_crossing_table ECO_CROSSING_SDC=tests/cases/crossing_uncertainty.sdc \
	  ECO_CROSSING_TABLE=$(ECO_TEST_DIR)/crossings.rst ECO_CROSSING_DIR=$(ECO_TEST_DIR)/crossings,^FAIL clk_core to clk_half setup at ss: -)

test-eco-scan-shift:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "tying the scan data pin of flop 1000 of chain 2 low in a copy of $(ECO_FINAL_NETLIST)"
	$(PYTHON) tests/cases/cut_chain.py $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS) $(ECO_TEST_DIR)/cut_chain.v 2 1000
	$(call expect_failure,scan_shift,eco_scan_shift ECO_FINAL_NETLIST=$(ECO_TEST_DIR)/cut_chain.v ECO_OWN_DIR=$(ECO_TEST_DIR)/scan_shift,^chain 2: FAIL)

test-eco-chain-list:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "leaving the first flop of chain 2 out of a copy of $(ECO_SCAN_CHAINS)"
	awk '/^chain 2 / {$$NF -= 1; print; skip = 1; next} skip {skip = 0; next} {print}' $(ECO_SCAN_CHAINS) > $(ECO_TEST_DIR)/left_out.txt
	@! cmp -s $(ECO_SCAN_CHAINS) $(ECO_TEST_DIR)/left_out.txt || { echo "TEST FAIL: could not write the shortened list"; exit 1; }
	$(call expect_failure,chain_list,eco_chain_list ECO_SCAN_CHAINS=$(ECO_TEST_DIR)/left_out.txt,missing from the list: )

ECO_TEST_RTL = $(addprefix $(ECO_TEST_DIR)/reset/rtl/,$(notdir $(ECO_RESET_RTL)))

test-eco-reset-four-state:
	@rm -rf $(ECO_TEST_DIR)/reset && mkdir -p $(ECO_TEST_DIR)/reset/rtl
	@echo "removing the reset of the egress output register from the patched RTL"
	cp $(ECO_RESET_RTL) $(ECO_TEST_DIR)/reset/rtl/
	patch -s -p1 -d $(ECO_TEST_DIR)/reset < tests/cases/egress_output_no_reset.patch
	$(call expect_failure,reset_rtl,eco_reset_four_state ECO_RESET_RTL="$(ECO_TEST_RTL)" ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)

	@echo "holding egress_tkeep[0] at its own output in the synthesized and the ECO netlist"
	$(call hold_register,$(ECO_SYNTH_NETLIST),$(ECO_TEST_DIR)/reset/synth.v)
	$(call expect_failure,reset_netlist,eco_reset_four_state_netlist ECO_SYNTH_NETLIST=$(ECO_TEST_DIR)/reset/synth.v ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)
	$(call hold_register,$(ECO_FINAL_NETLIST),$(ECO_TEST_DIR)/reset/final.v)
	$(call expect_failure,reset_routed,eco_reset_four_state_routed ECO_FINAL_NETLIST=$(ECO_TEST_DIR)/reset/final.v ECO_OWN_DIR=$(ECO_TEST_DIR)/reset,egress_tkeep is)

test-eco-unknown-flops:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "taking the ring bridge's data register off a copy of $(ECO_FLOPS_LIST)"
	grep -v "^u_ring_node.frame_data" $(ECO_FLOPS_LIST) > $(ECO_TEST_DIR)/short_flop_list.txt
	@! cmp -s $(ECO_FLOPS_LIST) $(ECO_TEST_DIR)/short_flop_list.txt || { echo "TEST FAIL: could not shorten the list"; exit 1; }
	$(call expect_failure,unknown_flops,eco_unknown_flops_routed ECO_FLOPS_LIST=$(ECO_TEST_DIR)/short_flop_list.txt \
	  ECO_OWN_DIR=$(ECO_TEST_DIR)/unknown_flops,unknown and not listed: u_ring_node.frame_data)

	@echo "leaving out the flops that the metal change added"
	: > $(ECO_TEST_DIR)/no_added_flops.txt
	$(call expect_failure,unknown_flops_added,eco_unknown_flops_routed ECO_FLOPS_ADDED=$(ECO_TEST_DIR)/no_added_flops.txt \
	  ECO_OWN_DIR=$(ECO_TEST_DIR)/unknown_flops_added,unknown and not listed: spare_65_core_flop_0)

test-eco-clock-gating:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "dropping the first reason of $(ECO_CLOCK_GATING_REASONS)"
	awk '!done && /^(registers|enable) / { done = 1; next } { print }' $(ECO_CLOCK_GATING_REASONS) > $(ECO_TEST_DIR)/one_less_reason.txt
	@! cmp -s $(ECO_CLOCK_GATING_REASONS) $(ECO_TEST_DIR)/one_less_reason.txt || { echo "TEST FAIL: could not drop a reason"; exit 1; }
	$(call expect_failure,clock_gating,eco_clock_gating ECO_CLOCK_GATING_REASONS=$(ECO_TEST_DIR)/one_less_reason.txt \
	  ECO_OWN_DIR=$(ECO_TEST_DIR)/clock_gating,^FAIL clock_gating: the ungated group on .* has no reason)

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

# A list with one spare's use turned, a layout in which two spares that the
# list calls free are wired to each other, and a list of the metal change
# that leaves a used spare out
test-eco-spare-list:
	@mkdir -p $(ECO_TEST_DIR)
	@if grep -q " used$$" $(ECO_SPARE_LIST); then from=used; to=free; else from=free; to=used; fi; \
	  echo "listing the first $$from spare as $$to in a copy of $(ECO_SPARE_LIST)"; \
	  awk -v from=$$from -v to=$$to '!done && !/^#/ && $$NF == from { sub(from "$$", to); done = 1 } { print }' \
	    $(ECO_SPARE_LIST) > $(ECO_TEST_DIR)/turned_spare.txt
	@! cmp -s $(ECO_SPARE_LIST) $(ECO_TEST_DIR)/turned_spare.txt || { echo "TEST FAIL: could not write the turned list"; exit 1; }
	$(call expect_failure,spare_list_turned,eco_spare_list ECO_SPARE_LIST=$(ECO_TEST_DIR)/turned_spare.txt ECO_OWN_DIR=$(ECO_TEST_DIR)/spare_turned,is listed .* in the layout)

	@echo "wiring a free spare inverter to a free spare buffer in a copy of $(ECO_ODB)"
	STAGE_INPUT=$(ECO_ODB) OUT=$(ECO_TEST_DIR)/used_spare.odb $(PNR_RUN) tests/cases/use_spare.tcl > $(ECO_TEST_DIR)/used_spare_case.log 2>&1 \
	  || { tail -5 $(ECO_TEST_DIR)/used_spare_case.log; exit 1; }
	@grep -h "^connected" $(ECO_TEST_DIR)/used_spare_case.log
	$(call expect_failure,spare_list_used,eco_spare_list ECO_ODB=$(ECO_TEST_DIR)/used_spare.odb ECO_OWN_DIR=$(ECO_TEST_DIR)/spare_used,is listed free but used in the layout)
	@grep -m1 "_inv_2_1 is listed free but used" $(ECO_TEST_DIR)/spare_list_used.log || { \
	  echo "TEST FAIL spare_list_used: the inverter that drives the buffer was not found used"; exit 1; }

	@echo "listing the buffer but not the inverter with the metal change's spares"
	STAGE_INPUT=$(ECO_TEST_DIR)/used_spare.odb SPARE_LIST=$(ECO_TEST_DIR)/used_spare_list.txt SPARE_USE=1 $(PNR_RUN) flow/spare_list.tcl \
	  > $(ECO_TEST_DIR)/used_spare_list.log 2>&1 || { tail -5 $(ECO_TEST_DIR)/used_spare_list.log; exit 1; }
	{ cat $(ECO_SPARES_USED); sed -n 's/^connected .* to \(spare_[0-9]*_buf_2_0\)\/A .*/\1/p' $(ECO_TEST_DIR)/used_spare_case.log; } \
	  > $(ECO_TEST_DIR)/stage_used.txt
	@test $$(wc -l < $(ECO_TEST_DIR)/stage_used.txt) -gt $$(wc -l < $(ECO_SPARES_USED)) || { echo "TEST FAIL: could not add the buffer"; exit 1; }
	$(call expect_failure,spare_list_stage,eco_spare_list ECO_ODB=$(ECO_TEST_DIR)/used_spare.odb ECO_SPARE_LIST=$(ECO_TEST_DIR)/used_spare_list.txt \
	  ECO_SPARES_USED=$(ECO_TEST_DIR)/stage_used.txt ECO_OWN_DIR=$(ECO_TEST_DIR)/spare_stage,used in the layout but not listed by the metal change: spare_)

# A used list that also takes every gate of the only group within reach of
# some register, and one that names a register as a spare
test-eco-spare-reach:
	@mkdir -p $(ECO_TEST_DIR)
	$(call eco_need,test-eco-spare-reach,$(ECO_FINAL_DEF) $(ECO_REACH_USED))
	$(PYTHON) tests/cases/lone_group.py --def $(ECO_FINAL_DEF) $(SPARE_REACH_VIEWS) --classes $(SPARE_REACH_CLASSES) \
	  --group-reach $(SPARE_REACH) --used $(ECO_REACH_USED) --out $(ECO_TEST_DIR)/lone_group_used.txt > $(ECO_TEST_DIR)/lone_group.log
	@grep -h "^lone_group" $(ECO_TEST_DIR)/lone_group.log
	$(call expect_failure,spare_reach_lone,eco_spare_reach ECO_REACH_USED=$(ECO_TEST_DIR)/lone_group_used.txt \
	  ECO_OWN_DIR=$(ECO_TEST_DIR)/spare_reach_lone,out of a spare's reach and in no listed class)
	@register=$$(awk '/^register/ {print $$2}' $(ECO_TEST_DIR)/lone_group.log); \
	  grep -F "out of reach: $$register " $(ECO_TEST_DIR)/spare_reach_lone.log || { \
	  echo "TEST FAIL spare_reach_lone: $$register is not named out of reach"; exit 1; }; \
	  grep -F "eco_spare_reach  $$register " $(ECO_TEST_DIR)/spare_reach_lone.log || { \
	  echo "TEST FAIL spare_reach_lone: no row for signoff/pending names $$register"; exit 1; }

	@echo "naming a register as a used spare"
	@{ cat $(ECO_REACH_USED); echo 'u_clock_reset.core_reset$$_DFF_P_'; } > $(ECO_TEST_DIR)/register_used.txt
	$(call expect_failure,spare_reach_register,eco_spare_reach ECO_REACH_USED=$(ECO_TEST_DIR)/register_used.txt \
	  ECO_OWN_DIR=$(ECO_TEST_DIR)/spare_reach_register,is not a spare cell of the layout)
