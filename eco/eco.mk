# Revision 1 as an ECO on Release 1.0

ECO_COPY := $(BUILD)/eco/rev1
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)

.PHONY: eco-copy

# Patched copy of the RTL, model, testbench and cases
# The case files of the copy are written again by its own model, and the
# generator's check must then find them current.
eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done
	$(PYTHON) $(ECO_COPY)/model/make_cases.py
	$(PYTHON) $(ECO_COPY)/model/make_cases.py --check
