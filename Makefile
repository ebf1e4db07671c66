# Crochet-RSQ implementation flow

include tools/tools.mk
-include model/model.mk

TOP := crochet_rsq
# Contexts come from the top's default unless set here
CONTEXTS ?=
THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

BUILD := build
DESIGN_DIR := $(BUILD)/$(TOP)
KEYS := $(DESIGN_DIR)/keys
VIEWS := $(DESIGN_DIR)/views

RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
EXTRA_RTL ?=
# Constraints
# The flow runs on the EuroDOCSIS grade's functional SDC (8.990 ns), and the
# layout is signed off at both core clocks. scripts/func_sdc.py writes both
# functional SDCs from one source (make sdc).
SDC_FUNC := constraints/crochet_rsq_eurodocsis_func.sdc
SDC_FUNC_GRADES := constraints/crochet_rsq_func.sdc constraints/crochet_rsq_eurodocsis_func.sdc
SDC_SHIFT := constraints/crochet_rsq_shift.sdc
SDC_FILES := $(SDC_FUNC) constraints/crochet_rsq_common.tcl
# clock of each scan chain's flops, on which the functional SDCs time its ports
CHAIN_DOMAINS ?= core core core core half quarter quarter ring

# Kit views
PDK_LIB := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(PDK_LIB)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(PDK_LIB)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
LIB_SLOW := $(PDK_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(PDK_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
MACRO_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
MACRO_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SIGNOFF_SDC_DIR ?= /opt/signoff

# Floorplan and placement settings
# The outline is fixed at RTL freeze, as the specification derives it
# (Floorplan). UTILIZATION is the target that the floorplan reports against.
DIE_AREA ?= 0 0 2608.20 2086.24
CORE_AREA ?= 10.12 10.88 2598.08 2075.36
UTILIZATION ?= 0.46
KEEPOUT ?= 400
# Left edge of the data bank column, which sets the lane writer's width
BANK_X ?= 520
# Rows kept by each bank edge in the read channels
READ_CHANNEL_ROWS ?= 3
PLACE_DENSITY ?= 0.55
PLACE_SEED ?= 1
CLOCK_GATE ?= sky130_fd_sc_hd__sdlclkp_2
# Registers that synthesis leaves out of clock gating, as instance patterns
# separated by commas. The release queue's entries sit behind the gate of
# their group of four and hold their value through the flop's enable, as the
# RTL writes them. A gate inferred for each entry under its group's gate
# would add a clock cell to the core tree's longest branch.
GATING_EXCEPT ?= u_egress.u_queue.*

export TECH_LEF CELL_LEF LIB_SLOW LIB_FAST MACRO_LIBS MACRO_LEFS PLATFORM_DIR
export CHAIN_DOMAINS READ_CHANNEL_ROWS TOP THREADS DIE_AREA CORE_AREA UTILIZATION KEEPOUT BANK_X PLACE_DENSITY PLACE_SEED
FLOW_DIR := flow
export DESIGN_DIR FLOW_DIR
export SDC := $(SDC_FUNC)

NETLIST := $(DESIGN_DIR)/synth.v
FLOORPLAN := $(DESIGN_DIR)/1_floorplan.odb
SCAN := $(DESIGN_DIR)/2_scan.odb
PLACE := $(DESIGN_DIR)/3_place.odb
DETAIL := $(DESIGN_DIR)/4_detail.odb
PLACED_DEF := $(DESIGN_DIR)/placed.def
CTS_TRIAL := $(DESIGN_DIR)/5_cts_trial.odb
PICTURE_PNG := $(DESIGN_DIR)/placed.png

.PHONY: all synth floorplan scan place detail ci-flow checks cts_trial cts clock_report clock_report_cts clock_report_stage clock_eco test-clock-report groute route gds routed_picture spare_picture gate_picture picture equivalence signoff clean-flow FORCE
all: detail

# Content keys
# A key file changes only when the contents of a stage's inputs or its
# settings change, so a stage reruns for a real change and never for a
# touched file alone.
define content_key
	@mkdir -p $(KEYS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $(notdir $@) changed"; fi
endef

# SRAM views for the flow
# The Liberty copy replaces the 0.04 ns slew limit of the address and mask
# pins, which no cell meets, with SRAM_INPUT_SLEW on every input pin. The
# view's tables end at 0.04 ns, and its own default limit is 0.5 ns. The LEF
# copy gives every input pin an antenna gate area, which the kit's LEF lacks.
SRAM_INPUT_SLEW ?= 0.5
$(VIEWS)/%.lib: $(PDK_LIB)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	awk '/max_transition *: *0.04 *;/ {next} {print} /direction *: *input *;/ {print "        max_transition : $(SRAM_INPUT_SLEW) ;"}' $< > $@

# Cell view for the flow
# The copy drops the gate area that the kit's LEF gives the antenna diode,
# which sign-off's view lacks. With it every added diode counts as a gate
# and the flow's antenna check passes nets that sign-off fails.
CELL_LEF := $(VIEWS)/sky130_fd_sc_hd.lef
$(CELL_LEF): $(KIT_CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/{diode=1} /^END sky130_fd_sc_hd__diode_2/{diode=0} !(diode && /ANTENNAGATEAREA/)' $< > $@

$(VIEWS)/%.lef: $(PDK_LIB)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '/DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# Synthesis
SYNTH_INPUTS = $(RTL) $(EXTRA_RTL) $(SYNTH_SCRIPT) $(SDC_FILES) $(LIB_SLOW) $(MACRO_LIBS) $(TECH_LEF)
SYNTH_SETTINGS = $(CONTEXTS) $(CLOCK_GATE) $(GATING_EXCEPT) $(RTL) $(EXTRA_RTL)

$(KEYS)/synth.key: FORCE | $(MACRO_LIBS)
	$(call content_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(NETLIST): $(KEYS)/synth.key
	@mkdir -p $(DESIGN_DIR)/synth
	printf '%s\n' $(RTL) $(EXTRA_RTL) > $(DESIGN_DIR)/synth/sources.f
	$(SYNTH) $(SYNTH_SCRIPT) out=$(DESIGN_DIR)/synth top=$(TOP) $(if $(CONTEXTS),contexts=$(CONTEXTS)) \
	  sources=$(DESIGN_DIR)/synth/sources.f sdc=$(SDC_FUNC) \
	  cell_lib=$(LIB_SLOW) macro_libs=$(subst $(space),$(comma),$(MACRO_LIBS)) sdc_dir=$(SIGNOFF_SDC_DIR) tech_lef=$(TECH_LEF) \
	  clock_gate=$(CLOCK_GATE) gating_except=$(GATING_EXCEPT) threads=$(THREADS) > $(DESIGN_DIR)/synth.log 2>&1 || { tail -20 $(DESIGN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011" $(DESIGN_DIR)/synth.log
	cp $(DESIGN_DIR)/synth/crochet_rsq.v $@

synth: $(NETLIST)

# Layout stages
# Each stage reads the one before from its database and writes its own.
FLOW_COMMON := flow/setup.tcl $(SDC_FILES) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)

define run_stage
	$(PNR_RUN) flow/$(1).tcl > $(DESIGN_DIR)/$(2).log 2>&1 || { tail -30 $(DESIGN_DIR)/$(2).log; exit 1; }
	grep -h "^clk_\|^cells\|^chain\|^utilization\|fed at\|swapped\|tied\|^clock\|^launch\|^worst\|^moved\|^made\|^balancing\|^shift\|^removed\|^delayed\|^buffered\|^took out\|^clock window\|^fixed\|^sram gate\|^left\|^drove\|^dense\|^spare groups\|^spare top-up" $(DESIGN_DIR)/$(2).log || true
endef

FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/regions.tcl flow/pins.tcl flow/taps.tcl flow/sram_gates.tcl flow/power.tcl
$(KEYS)/floorplan.key: FORCE $(NETLIST) $(CELL_LEF) $(MACRO_LEFS)
	$(call content_key,$(FLOORPLAN_INPUTS),$(DIE_AREA) $(CORE_AREA) $(UTILIZATION) $(KEEPOUT) $(BANK_X) $(READ_CHANNEL_ROWS))
$(FLOORPLAN): $(KEYS)/floorplan.key
	NETLIST=$(NETLIST) $(call run_stage,floorplan,1_floorplan)
floorplan: $(FLOORPLAN)

SCAN_INPUTS = $(FLOORPLAN) $(FLOW_COMMON) flow/scan_swap.tcl
$(KEYS)/scan.key: FORCE $(FLOORPLAN)
	$(call content_key,$(SCAN_INPUTS),)
$(SCAN): $(KEYS)/scan.key
	STAGE_INPUT=$(FLOORPLAN) $(call run_stage,scan_swap,2_scan)
scan: $(SCAN)

PLACE_INPUTS = $(SCAN) $(FLOW_COMMON) flow/global_place.tcl flow/spares.tcl flow/spare_topup.tcl flow/scan_stitch.tcl flow/reports.tcl
$(KEYS)/place.key: FORCE $(SCAN)
	$(call content_key,$(PLACE_INPUTS),$(PLACE_DENSITY) $(PLACE_SEED) $(SPARE_REACH) $(SPARE_FLOP_REACH) $(CHAIN_DOMAINS))
$(PLACE): $(KEYS)/place.key
	STAGE_INPUT=$(SCAN) $(call run_stage,global_place,3_place)
place: $(PLACE)

DETAIL_INPUTS = $(PLACE) $(FLOW_COMMON) flow/detail_place.tcl flow/reports.tcl
$(KEYS)/detail.key: FORCE $(PLACE)
	$(call content_key,$(DETAIL_INPUTS),)
$(DETAIL): $(KEYS)/detail.key
	STAGE_INPUT=$(PLACE) $(call run_stage,detail_place,4_detail)
	cp $(DESIGN_DIR)/4_detail.def $(PLACED_DEF)
detail: $(DETAIL)

# Checks that CI needs on the placed design
# An endpoint fails only if no mode constrains it, and a constraint that
# matches nothing shows as a warning of the timer.
checks: $(DETAIL)
	STAGE_INPUT=$(DETAIL) SDC=$(SDC_SHIFT) CHECK_MODE=shift $(PNR_RUN) flow/checks.tcl > $(DESIGN_DIR)/checks_shift.log 2>&1
	STAGE_INPUT=$(DETAIL) CHECK_MODE=func $(PNR_RUN) flow/checks.tcl > $(DESIGN_DIR)/checks.log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL\|^  \|unconstrained in" $(DESIGN_DIR)/checks_shift.log $(DESIGN_DIR)/checks.log; \
	  comm -12 $(DESIGN_DIR)/unconstrained_func.txt $(DESIGN_DIR)/unconstrained_shift.txt | grep . > $(DESIGN_DIR)/unconstrained.txt; \
	  if [ -s $(DESIGN_DIR)/unconstrained.txt ]; then \
	    echo "FAIL unconstrained_endpoints: $$(wc -l < $(DESIGN_DIR)/unconstrained.txt) in every mode"; head -20 $(DESIGN_DIR)/unconstrained.txt; status=1; \
	  else echo "PASS unconstrained_endpoints"; fi; \
	  if grep -h "STA-036[0-9]\].*not found\|STA-0471" $(DESIGN_DIR)/checks.log $(DESIGN_DIR)/checks_shift.log; then \
	    echo "FAIL constraints: some match nothing"; status=1; else echo "PASS constraints"; fi; \
	  exit $$status

ci-flow: detail checks

# Clock-tree trial on the placed design
CTS_INPUTS = $(DETAIL) $(FLOW_COMMON) flow/cts_trial.tcl flow/reports.tcl
$(KEYS)/cts_trial.key: FORCE $(DETAIL)
	$(call content_key,$(CTS_INPUTS),)
$(CTS_TRIAL): $(KEYS)/cts_trial.key
	STAGE_INPUT=$(DETAIL) CORNERS=slow $(call run_stage,cts_trial,5_cts_trial)
cts_trial: $(CTS_TRIAL)

# Clock trees and repair after them
CTS := $(DESIGN_DIR)/5_cts.odb
CTS_STAGE_INPUTS = $(DETAIL) $(FLOW_COMMON) flow/cts.tcl flow/clock_common.tcl flow/reports.tcl
$(KEYS)/cts.key: FORCE $(DETAIL)
	$(call content_key,$(CTS_STAGE_INPUTS),)
$(CTS): $(KEYS)/cts.key
	STAGE_INPUT=$(DETAIL) $(call run_stage,cts,5_cts)
cts: $(CTS)

test-clock-report: $(CTS)
	DESIGN_DIR=$(DESIGN_DIR) PNR_RUN="$(PNR_RUN)" tests/test_clock_report.sh

# Global routing, repair and antennas
# Layer adjustments are the gcell capacity taken from met1 to met4.
LAYER_ADJUST ?= 0.2 0.2 0.1 0.05
export LAYER_ADJUST
GROUTE := $(DESIGN_DIR)/6_groute.odb
GROUTE_INPUTS = $(CTS) $(FLOW_COMMON) flow/global_route.tcl flow/reports.tcl
$(KEYS)/groute.key: FORCE $(CTS)
	$(call content_key,$(GROUTE_INPUTS),$(LAYER_ADJUST))
$(GROUTE): $(KEYS)/groute.key
	STAGE_INPUT=$(CTS) $(call run_stage,global_route,6_groute)
	@grep -h "GRT-9011\|GRT-0015\|ANT-0002" $(DESIGN_DIR)/6_groute.log | tail -3
groute: $(GROUTE)

# Detailed routing and fill
# The router runs only on a global route without overflow, unless
# ROUTE_ANYWAY is set for a trial.
ROUTE := $(DESIGN_DIR)/7_route.odb
ROUTE_INPUTS = $(GROUTE) $(FLOW_COMMON) flow/detail_route.tcl flow/reports.tcl
$(KEYS)/route.key: FORCE $(GROUTE)
	$(call content_key,$(ROUTE_INPUTS),$(ROUTE_TIME_LIMIT))
$(ROUTE): $(KEYS)/route.key
	@if grep -q "GRT-0115" $(DESIGN_DIR)/6_groute.log && [ -z "$(ROUTE_ANYWAY)" ]; then \
	  echo "global route ends with overflow (6_groute.log): no detailed route"; exit 1; fi
	STAGE_INPUT=$(GROUTE) $(call run_stage,detail_route,7_route)
route: $(ROUTE)

# Clock balance on the routed layout
# The balance judges the trees on sign-off's extraction of its layout at ss
# and ff, which scripts/layout_extract.tcl makes with OpenROAD's extractor,
# since the router's own extraction reads the trees up to 40 ps away from
# sign-off's. The stage then runs the clock report on the ss extraction, and
# where a tree misses a limit it fails and moves its database aside, so no
# later stage starts from it. CLOCK_MISS_ANYWAY keeps the database for a
# trial.
ECO := $(DESIGN_DIR)/8_clock_eco.odb
SIGNOFF_EXTRACT = $(TIMER_RUN) -threads $(THREADS) scripts/layout_extract.tcl
ECO_INPUTS = $(ROUTE) $(FLOW_COMMON) flow/clock_eco.tcl flow/clock_common.tcl flow/reports.tcl flow/clock_report.tcl scripts/layout_extract.tcl
$(KEYS)/clock_eco.key: FORCE $(ROUTE)
	$(call content_key,$(ECO_INPUTS),$(LAYER_ADJUST))
$(ECO): $(KEYS)/clock_eco.key
	STAGE_INPUT=$(ROUTE) SIGNOFF_EXTRACT="$(SIGNOFF_EXTRACT)" $(call run_stage,clock_eco,8_clock_eco)
	@( $(clock_report_run) ) || if [ -n "$(CLOCK_MISS_ANYWAY)" ]; then echo "a tree misses its limit; the database stays for a trial"; \
	  else mv $@ $@.missed; echo "a tree misses its limit on sign-off's extraction (8_clock_eco.clocks.log): $@ moved to $@.missed"; exit 1; fi
clock_eco: $(ECO)

# Insertion delay and skew of the trees at ss
# The report reads the final layout with sign-off's extraction at ss, which
# the clock balance wrote, and clock_report_cts reads the tree stage with
# estimated wires.
clock_report_run = STAGE_INPUT=$(ECO) SPEF=$(DESIGN_DIR)/8_clock_eco.spef CORNERS=slow CLOCK_REPORT=8_clock_eco.clocks \
  $(PNR_RUN) flow/clock_report.tcl > $(DESIGN_DIR)/8_clock_eco.clocks.log 2>&1; \
  status=$$?; grep -h "^PASS\|^FAIL\|^clock report" $(DESIGN_DIR)/8_clock_eco.clocks.log; test $$status -eq 0
clock_report: $(ECO)
	@$(clock_report_run)

# The same report on a routed stage's own extraction, for trials
CLOCK_STAGE ?= 7_route
clock_report_stage:
	STAGE_INPUT=$(DESIGN_DIR)/$(CLOCK_STAGE).odb SPEF=$(DESIGN_DIR)/$(CLOCK_STAGE).spef CORNERS=slow CLOCK_REPORT=$(CLOCK_STAGE).clocks \
	  $(PNR_RUN) flow/clock_report.tcl > $(DESIGN_DIR)/$(CLOCK_STAGE).clocks.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^clock report" $(DESIGN_DIR)/$(CLOCK_STAGE).clocks.log; exit $$status

clock_report_cts: $(CTS)
	STAGE_INPUT=$(CTS) CORNERS=slow CLOCK_REPORT=5_cts.clocks $(PNR_RUN) flow/clock_report.tcl > $(DESIGN_DIR)/5_cts.clocks.log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL\|^clock report" $(DESIGN_DIR)/5_cts.clocks.log; exit $$status

# Spare cell list
# The committed list gives every spare cell with its clock and place, and
# spare_list fails when it differs from the final layout.
SPARE_LIST := doc/spare_cells.txt
.PHONY: spare_list spare_list_write
spare_list_write: $(ECO)
	STAGE_INPUT=$(ECO) SPARE_LIST=$(SPARE_LIST) $(PNR_RUN) flow/spare_list.tcl > $(DESIGN_DIR)/spare_list.log 2>&1 \
	  || { tail -20 $(DESIGN_DIR)/spare_list.log; exit 1; }
	@grep -h "^listed" $(DESIGN_DIR)/spare_list.log

spare_list: $(ECO)
	STAGE_INPUT=$(ECO) SPARE_LIST=$(DESIGN_DIR)/spare_cells.txt $(PNR_RUN) flow/spare_list.tcl > $(DESIGN_DIR)/spare_list.log 2>&1 \
	  || { tail -20 $(DESIGN_DIR)/spare_list.log; echo "FAIL spare_list: the list could not be written"; exit 1; }
	@grep -h "^listed" $(DESIGN_DIR)/spare_list.log
	@if diff -q $(SPARE_LIST) $(DESIGN_DIR)/spare_cells.txt > /dev/null; then echo "PASS spare_list: $(SPARE_LIST) matches the layout"; \
	  else diff $(SPARE_LIST) $(DESIGN_DIR)/spare_cells.txt | head -10; echo "FAIL spare_list: $(SPARE_LIST) differs from the layout"; exit 1; fi

# Stream-out
# The technology file's LEF paths count from the DEF's folder.
GDS := $(DESIGN_DIR)/final.gds
SRAM_GDS := $(SRAMS:%=$(PDK_LIB)/sky130_sram_macros/gds/%.gds)
CELL_GDS := $(PDK_LIB)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
$(DESIGN_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(CELL_LEF) $(MACRO_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --reference-dir $(DESIGN_DIR)
$(GDS): $(ECO) $(DESIGN_DIR)/klayout.lyt flow/pin_datatype.py
	$(STREAM) -zz -rd design_name=$(TOP) -rd in_def=$(DESIGN_DIR)/final.def -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(DESIGN_DIR)/final_stream.gds -rd tech_file=$(DESIGN_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DESIGN_DIR)/gds.log 2>&1 || { tail -20 $(DESIGN_DIR)/gds.log; exit 1; }
	$(STREAM) -zz -rd source=$(DESIGN_DIR)/final_stream.gds -rd target=$@ -r flow/pin_datatype.py
gds: $(GDS)

# Picture of the routed layout
ROUTED_PNG := $(DESIGN_DIR)/routed.png
$(ROUTED_PNG): $(ECO) flow/picture.tcl
	PICTURE_NETS=1 PICTURE_DEF=$(abspath $(DESIGN_DIR))/final.def PICTURE_PNG=$(abspath $(DESIGN_DIR))/routed_full.png PICTURE_WIDTH=1400 \
	  $(PICTURE_RUN) flow/picture.tcl > $(DESIGN_DIR)/routed_picture.log 2>&1
	$(SHRINK) $(DESIGN_DIR)/routed_full.png -resize 800x -colors 16 $@
routed_picture: $(ROUTED_PNG)

# Picture of the routed layout with the spare cells ringed
SPARE_PNG := $(DESIGN_DIR)/spares.png
$(SPARE_PNG): $(ROUTED_PNG) scripts/mark_cells.py
	$(PYTHON) scripts/mark_cells.py --def $(DESIGN_DIR)/final.def --prefix spare_ --picture $(DESIGN_DIR)/routed_full.png \
	  --out $(DESIGN_DIR)/spares_marked.png --convert $(SHRINK)
	$(SHRINK) $(DESIGN_DIR)/spares_marked.png -resize 800x -colors 16 $@
spare_picture: $(SPARE_PNG)

# Picture of the routed layout with the spare cells and the SRAM clock gates
GATE_PNG := $(DESIGN_DIR)/gates.png
$(GATE_PNG): $(ROUTED_PNG) scripts/mark_cells.py
	$(PYTHON) scripts/mark_cells.py --def $(DESIGN_DIR)/final.def --prefix spare_ --picture $(DESIGN_DIR)/routed_full.png \
	  --out $(DESIGN_DIR)/spares_marked.png --convert $(SHRINK)
	$(PYTHON) scripts/mark_cells.py --def $(DESIGN_DIR)/final.def --match 'u_port[01]_gate' --color magenta --radius 16 \
	  --picture $(DESIGN_DIR)/spares_marked.png --out $(DESIGN_DIR)/gates_marked.png --convert $(SHRINK)
	$(SHRINK) $(DESIGN_DIR)/gates_marked.png -resize 800x -colors 16 $@
gate_picture: $(GATE_PNG)

# Picture of the placed layout
$(PICTURE_PNG): $(DETAIL) flow/picture.tcl
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $(DESIGN_DIR))/placed_full.png PICTURE_WIDTH=1400 \
	  $(PICTURE_RUN) flow/picture.tcl > $(DESIGN_DIR)/picture.log 2>&1
	$(SHRINK) $(DESIGN_DIR)/placed_full.png -resize 800x -colors 16 $@
picture: $(PICTURE_PNG)

# Equivalence of the synthesized netlist
# Equivalence of the placed, stitched netlist with the RTL
PLACED_NETLIST := $(DESIGN_DIR)/placed.v

equivalence: $(DETAIL)
	@test -f $(EQUIV_JOB) || { echo "no equivalence job at $(EQUIV_JOB)"; exit 1; }
	CONTEXTS=$(CONTEXTS) SYNTH_OUT=$(DESIGN_DIR)/synth $(EQUIV_RUN) $(PLACED_NETLIST) \
	  $(DESIGN_DIR)/synth/sources.f $(LIB_SLOW) $(MACRO_LIBS)

# Whole sign-off
# The stages are made one at a time so that detailed routing gets its own
# thread count. The one layout is signed off under each configuration of
# SIGNOFF_CONFIGS. Every check runs even after one fails, and the target fails
# at the end if any did, unless the open items list (PENDING) names it.
# The list is tb/pending, sign-off's own list of open items: a row of
# sign-off's is CONFIG:CHECK, and a row whose key has no colon names one of
# the project's checks. Its locked copy holds the one row '*', which allows
# any row and is not a check.
# A listed check that passes fails the target until its row goes. OWN_CHECKS
# lists the project's own check targets.
ROUTE_THREADS ?= 8
SIGNOFF := signoff
SIGNOFF_CONFIGS ?= $(TOP) $(TOP)_eurodocsis
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_FAILED := $(SIGNOFF_OUT).failed
OWN_CHECKS ?= clock_report_corners spare_list test-own-limits
# SIGNOFF_ARGS passes options to the sign-off run, such as --record
SIGNOFF_ARGS ?=
PENDING := tb/pending

signoff: bench-cases
	$(MAKE) synth floorplan scan place detail cts groute THREADS=$(THREADS)
	$(MAKE) route THREADS=$(ROUTE_THREADS)
	$(MAKE) gds THREADS=$(THREADS)
	@mkdir -p $(dir $(SIGNOFF_OUT)) && rm -f $(SIGNOFF_FAILED)
	@for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS) || echo signoff-$$config >> $(SIGNOFF_FAILED); \
	done
	@for check in $(OWN_CHECKS); do $(MAKE) $$check THREADS=$(THREADS) || echo $$check >> $(SIGNOFF_FAILED); done
	@open=""; failed=""; touch $(SIGNOFF_FAILED); \
	  for check in $$(cat $(SIGNOFF_FAILED)); do \
	    if grep -q "^$$check[[:space:]]" $(PENDING); then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  done; \
	  for row in $$(awk '$$1 !~ /:/ && $$1 != "*" {print $$1}' $(PENDING)); do \
	    grep -qx "$$row" $(SIGNOFF_FAILED) || failed="$$failed $$row(passed,_but_listed_in_$(PENDING))"; \
	  done; \
	  if [ -n "$$open" ]; then echo "open, as $(PENDING) lists:$$open"; fi; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Case files where the testbench reads them
# The testbench opens the directed cases at build/eco/rev3/tests/cases, the
# path of the copy that it was written for. This copies the committed cases,
# which model/make_cases.py writes, to that path; the bench and sign-off's
# function checks need it first.
BENCH_CASES_DIR := $(BUILD)/eco/rev3/tests/cases
BENCH_CASES := ordering registers timeouts
.PHONY: bench-cases
bench-cases: $(BENCH_CASES:%=$(BENCH_CASES_DIR)/%.txt)
$(BENCH_CASES_DIR)/%.txt: tests/cases/%.txt
	@mkdir -p $(@D)
	cp $< $@

# Metal-only change
# METAL_DEF is a copy of the routed DEF with its connections edited, and
# METAL_NETS lists the nets that the edit touched, one a line. They are
# routed again with every other net held, and their wiring is spliced into a
# copy of METAL_DEF.
METAL_DIR ?= $(BUILD)/metal
METAL_DEF ?=
METAL_NETS ?=
.PHONY: held_route

held_route: $(CELL_LEF) $(MACRO_LEFS)
	@test -f "$(METAL_DEF)" && test -f "$(METAL_NETS)" || { echo "held_route: set METAL_DEF and METAL_NETS to an edited DEF and its nets"; exit 1; }
	@mkdir -p $(METAL_DIR)
	DEF=$(METAL_DEF) NETS=$(METAL_NETS) OUT=$(METAL_DIR)/held_route.def DRC_REPORT=$(METAL_DIR)/held_route.drc.rpt \
	  ANTENNA_REPORT=$(METAL_DIR)/held_route.antenna.rpt \
	  $(PNR_RUN) flow/held_route.tcl > $(METAL_DIR)/held_route.log 2>&1 || { tail -30 $(METAL_DIR)/held_route.log; exit 1; }
	@grep -h "^held_route:" $(METAL_DIR)/held_route.log
	@grep -h "Number of violations" $(METAL_DIR)/held_route.log | tail -1
	$(PYTHON) scripts/def_splice.py --into $(METAL_DEF) --wiring $(METAL_DIR)/held_route.def --nets $(METAL_NETS) \
	  --out $(METAL_DIR)/spliced.def

clean-flow:
	rm -rf $(DESIGN_DIR)

-include scripts/checks.mk
-include scripts/clock_gating.mk
-include scripts/views.mk
-include scripts/spare_trial.mk
-include scripts/clock_report.mk
-include scripts/spare_reach.mk
-include scripts/metal_change.mk
-include scripts/grade_study.mk
-include scripts/constraints.mk
