EQY ?= eqy
SBY ?= sby
FORMAL_JOBS ?= 4

.PHONY: formal

# proofs of mutants 97 and 102, the unreachable condition of mutant 28, and mutant 11 as the case that must fail
formal:
	rm -rf build/formal
	mkdir -p build/formal/peak_search_97 build/formal/peak_search_102 build/formal/peak_search_11 build/formal/peak_search_start build/formal/regenerator_fits
	ln -sfn $(PDK_ROOT)/ihp-sg13g2/libs.ref build/formal/pdk
	patch -s -o - rtl/monitor_peak_search.sv formal/peak_search_97.patch > build/formal/peak_search_97/mutant.sv
	patch -s -o - build/formal/peak_search_97/mutant.sv formal/peak_search_97_clears.patch > build/formal/peak_search_97/monitor_peak_search.sv
	patch -s -o - rtl/monitor_peak_search.sv formal/peak_search_11.patch > build/formal/peak_search_11/monitor_peak_search.sv
	status=0; \
	for proof in peak_search_97 peak_search_102; do \
	    start=$$SECONDS; \
	    if $(EQY) -f -j $(FORMAL_JOBS) -d build/formal/$$proof/eqy formal/$$proof.eqy > build/formal/$$proof/eqy.log 2>&1; \
	    then echo "PASS $$proof equivalent ($$((SECONDS - start)) s)"; \
	    else echo "FAIL $$proof not proved ($$((SECONDS - start)) s), see build/formal/$$proof/eqy.log"; status=1; fi; \
	done; \
	for proof in peak_search_start regenerator_fits; do \
	    start=$$SECONDS; \
	    if $(SBY) -f -d build/formal/$$proof/sby formal/$$proof.sby > build/formal/$$proof/sby.log 2>&1; \
	    then echo "PASS $$proof proved ($$((SECONDS - start)) s)"; \
	    else echo "FAIL $$proof $$(cat build/formal/$$proof/sby/status 2>/dev/null) ($$((SECONDS - start)) s), see build/formal/$$proof/sby.log"; status=1; fi; \
	done; \
	start=$$SECONDS; \
	if $(EQY) -f -j $(FORMAL_JOBS) -d build/formal/peak_search_11/eqy formal/peak_search_11.eqy > build/formal/peak_search_11/eqy.log 2>&1; then \
	    echo "FAIL peak_search_11 proved equivalent, a mutant that the bench catches"; status=1; \
	elif grep -q "partitions not equivalent" build/formal/peak_search_11/eqy.log; then \
	    echo "PASS peak_search_11 not equivalent, as it must be ($$((SECONDS - start)) s)"; \
	    grep -m 3 "partitions not equivalent" build/formal/peak_search_11/eqy.log; \
	else \
	    echo "FAIL peak_search_11 ended without a counterexample, see build/formal/peak_search_11/eqy.log"; status=1; \
	fi; \
	exit $$status
