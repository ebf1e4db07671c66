# Revision 3 on Release 1.5's routed layout

# The patched RTL is synthesized on its own for the equivalence proof, and
# the gate list metal/rev3.txt is applied to Release 1.5's routed DEF by the
# metal change targets (scripts/metal_change.mk).
ECO_DESIGN_DIR ?= $(BUILD)/eco/$(TOP)
ECO_GATES ?= metal/rev3.txt
ECO_NAME := $(basename $(notdir $(ECO_GATES)))
ECO_SIGNOFF_EDITED ?= $(BUILD)/signoff/$(TOP)-$(ECO_NAME)-edited

.PHONY: eco eco-synth eco-equiv-edited

eco-synth: eco-copy
	$(MAKE) synth RTL_DIR=$(ECO_COPY)/rtl DESIGN_DIR=$(ECO_DESIGN_DIR) THREADS=$(THREADS)

# Equivalence of the edited netlist before any routing
# Sign-off's equivalence reads the netlist from the DEF, so it runs here on
# the edited DEF, before the changed nets have a single wire.
eco-equiv-edited: eco-synth
	$(MAKE) metal-edit METAL_GATES=$(ECO_GATES)
	@mkdir -p $(BUILD)/metal/$(ECO_NAME)
	sed -e 's|^def = .*|def = "$(BUILD)/metal/$(ECO_NAME)/edited.def"|' -e '/^gds = /d' \
	  signoff/$(TOP)_rev3.toml > $(BUILD)/metal/$(ECO_NAME)/edited.toml
	$(SIGNOFF) run $(BUILD)/metal/$(ECO_NAME)/edited.toml --only equiv --out $(ECO_SIGNOFF_EDITED)

# Whole change: Release 1.5's layout, the patched synthesis, the edit and its
# proof, then the held route, finish and stream-out
eco:
	$(MAKE) eco-equiv-edited THREADS=$(THREADS)
	$(MAKE) metal-layout metal-gds metal-picture METAL_GATES=$(ECO_GATES) THREADS=$(THREADS)
