# Revision 3 copy of the sources

ECO_COPY ?= $(BUILD)/eco/rev3
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-copy

# Patched copy of the RTL, model, testbench and cases
# The copy's case files are written again by its own model. Before that, the
# generator's check must fail on the copied cases of Release 1.5, because
# revision 3 changes what they read (the identification and CONTROL in
# registers.txt). Cases that still pass would show that the model patch did
# not reach the generator.
eco-copy:
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco-copy: $$patch is missing"; exit 1; }; \
	done
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -p1 -s -d $(ECO_COPY) < $$patch || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-copy: checking Release 1.5's cases against the patched model (must fail)"
	@out=$$($(PYTHON) $(ECO_COPY)/model/make_cases.py --check 2>&1); status=$$?; \
	  [ -z "$$out" ] || printf '%s\n' "$$out" | sed 's/^/eco-copy:   /'; \
	  if [ $$status -eq 0 ]; then \
	    echo "eco-copy: FAIL: Release 1.5's cases are current under the patched model"; exit 1; fi; \
	  if ! printf '%s\n' "$$out" | grep -q "differs from the model"; then \
	    echo "eco-copy: FAIL: the check did not run to a comparison"; exit 1; fi
	@echo "eco-copy: Release 1.5's cases are stale, as expected; writing the copy's cases"
	$(PYTHON) $(ECO_COPY)/model/make_cases.py
	@echo "eco-copy: checking the written cases (must pass)"
	$(PYTHON) $(ECO_COPY)/model/make_cases.py --check
	@echo "eco-copy: $(ECO_COPY) ready"
