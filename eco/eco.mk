# Revision 1 as an ECO on Release 1.0

ECO_COPY := $(BUILD)/eco/rev1
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)

.PHONY: eco-copy

# Patched copy of the RTL, model, testbench and cases
# The case files of the copy are written again by its own model, and the
# generator's check must then find them current. Before that, the check must
# fail on the copied cases of Release 1.0: revision 1 changes what they read
# (the identification in registers.txt), so cases that still pass would show
# that the model patch did not reach the generator.
eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -p1 -s -d $(ECO_COPY) < $$patch || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-copy: checking Release 1.0's cases against the patched model (must fail)"
	@out=$$($(PYTHON) $(ECO_COPY)/model/make_cases.py --check 2>&1); status=$$?; \
	  [ -z "$$out" ] || printf '%s\n' "$$out" | sed 's/^/eco-copy:   /'; \
	  if [ $$status -eq 0 ]; then \
	    echo "eco-copy: FAIL: Release 1.0's cases are current under the patched model"; exit 1; fi; \
	  if ! printf '%s\n' "$$out" | grep -q "differs from the model"; then \
	    echo "eco-copy: FAIL: the check did not run to a comparison"; exit 1; fi
	@echo "eco-copy: Release 1.0's cases are stale, as expected; writing the copy's cases"
	$(PYTHON) $(ECO_COPY)/model/make_cases.py
	@echo "eco-copy: checking the written cases (must pass)"
	$(PYTHON) $(ECO_COPY)/model/make_cases.py --check
	@echo "eco-copy: $(ECO_COPY) ready"

# Layout of revision 1
# The ECO starts from Release 1.0's routed database, which the flow above
# builds when it is missing. The patched RTL is synthesized on its own, for
# the logic patch and for the equivalence proof.
ECO_DIR := $(BUILD)/eco/$(TOP)
ECO_PREFIX := rev1_
ECO_KEYS := $(ECO_DIR)/keys
ECO_NETLIST := $(ECO_DIR)/synth.v
ECO_DEF := $(ECO_DIR)/final.def
ECO_GDS := $(ECO_DIR)/final.gds
ECO_STAGE = DESIGN_DIR=$(ECO_DIR) ECO_PREFIX=$(ECO_PREFIX)

.PHONY: eco eco-synth eco-layout eco-gds eco-picture eco-except eco-except-write eco_worst_paths

eco:
	$(MAKE) synth floorplan scan place detail cts groute THREADS=$(THREADS)
	$(MAKE) route THREADS=$(ROUTE_THREADS)
	$(MAKE) clock_eco gds THREADS=$(THREADS)
	$(MAKE) eco-synth eco-layout eco-gds THREADS=$(THREADS)

eco-synth: eco-copy
	$(MAKE) synth RTL_DIR=$(ECO_COPY)/rtl DESIGN_DIR=$(ECO_DIR) THREADS=$(THREADS)

# Logic patch, placement, routing of the changed nets and fill
ECO_LAYOUT_INPUTS = $(ECO) $(NETLIST) $(ECO_NETLIST) eco/changed_registers.txt scripts/eco_patch.py scripts/def_splice.py \
  flow/eco_patch.tcl flow/eco_route.tcl flow/eco_finish.tcl $(FLOW_COMMON)
$(ECO_KEYS)/eco.key: FORCE
	$(call content_key,$(ECO_LAYOUT_INPUTS),$(ECO_PREFIX) $(LAYER_ADJUST))

$(ECO_DEF): $(ECO_KEYS)/eco.key
	$(PYTHON) scripts/eco_patch.py --old $(NETLIST) --new $(ECO_NETLIST) --registers eco/changed_registers.txt \
	  --prefix $(ECO_PREFIX) --out $(ECO_DIR)/patch.tcl
	STAGE_INPUT=$(ECO) ECO_PATCH=$(ECO_DIR)/patch.tcl $(ECO_STAGE) $(PNR_RUN) flow/eco_patch.tcl > $(ECO_DIR)/9_eco_placed.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/9_eco_placed.log; exit 1; }
	@grep -h "^added\|^moved\|^swept\|^eco:" $(ECO_DIR)/9_eco_placed.log
	$(ECO_STAGE) $(PNR) -threads $(ROUTE_THREADS) -no_splash -exit flow/eco_route.tcl > $(ECO_DIR)/9_eco_route.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/9_eco_route.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/9_eco_route.log
	$(PYTHON) scripts/def_splice.py --into $(ECO_DIR)/9_eco_placed.def --wiring $(ECO_DIR)/9_eco_route.def \
	  --nets $(ECO_DIR)/eco_routed_nets.txt --out $(ECO_DIR)/9_eco_routed.def
	$(ECO_STAGE) $(PNR_RUN) flow/eco_finish.tcl > $(ECO_DIR)/9_eco.log 2>&1 || { tail -30 $(ECO_DIR)/9_eco.log; exit 1; }
	@grep -h "^clk_\|^cells\|ANT-0002" $(ECO_DIR)/9_eco.log

eco-layout: $(ECO_DEF)

# Stream-out of the ECO layout
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(CELL_LEF) $(MACRO_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --reference-dir $(ECO_DIR)

$(ECO_GDS): $(ECO_DEF) $(ECO_DIR)/klayout.lyt flow/pin_datatype.py
	$(STREAM) -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DEF) -rd in_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(ECO_DIR)/final_stream.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	$(STREAM) -zz -rd source=$(ECO_DIR)/final_stream.gds -rd target=$@ -r flow/pin_datatype.py

eco-gds: $(ECO_GDS)

# Picture of the ECO layout with the new cells ringed
ECO_PNG := $(ECO_DIR)/eco.png
$(ECO_PNG): $(ECO_DEF) flow/picture.tcl scripts/mark_cells.py
	PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_PNG=$(abspath $(ECO_DIR))/eco_full.png PICTURE_WIDTH=1400 \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py --def $(ECO_DEF) --prefix $(ECO_PREFIX) --picture $(ECO_DIR)/eco_full.png \
	  --out $(ECO_DIR)/eco_marked.png --convert $(SHRINK)
	$(SHRINK) $(ECO_DIR)/eco_marked.png -resize 800x -colors 16 $@

eco-picture: $(ECO_PNG)

-include scripts/eco_checks.mk

# Cells that the ECO swept, against the frozen check's except list
ECO_CONFIG := signoff/$(TOP)_rev1.toml

eco-except:
	@test -f $(ECO_DIR)/eco_removed.txt || { echo "FAIL eco_except: $(ECO_DIR)/eco_removed.txt is missing"; exit 1; }
	$(PYTHON) scripts/eco_except.py --removed $(ECO_DIR)/eco_removed.txt --config $(ECO_CONFIG)

eco-except-write:
	$(PYTHON) scripts/eco_except.py --removed $(ECO_DIR)/eco_removed.txt --config $(ECO_CONFIG) --write

# Worst paths of the ECO layout, and through its new cells
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)-rev1

eco_worst_paths:
	THROUGH='$(ECO_PREFIX)*' $(MAKE) --no-print-directory worst_paths FINAL_DEF=$(ECO_DEF) \
	  SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics WORST_DIR=$(OWN_DIR)/eco/worst_paths
