SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polonaise_agc.toml

-include flow/flow.mk

.PHONY: help cases model bench mutants coverage early ci signoff docs picture layout-picture

help:
	@echo "targets: cases model bench mutants coverage synth floorplan place early check-placed ci signoff views power-sources docs"

# bench vectors from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# elastic buffer and resync protocol, Murphi (outside CI)
model:
	bash scripts/run_model.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early

ci: bench mutants coverage ci-place early

# the whole sign-off run, then the project's own checks on the final layout; every one is run, and the target fails if any fails
SIGNOFF_SPEF = SPEF_SLOW=build/signoff/full/parasitics/slow_1p08V_125C.spef SPEF_FAST=build/signoff/full/parasitics/fast_1p32V_m40C.spef

signoff: signoff-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	for check in clock_report lane_input_hold capture_hold gray_bus_report; do \
	    TREE_DB=$(FLOW_DIR)/6_final.odb FLOW_DIR=$(FLOW_DIR) $(SIGNOFF_SPEF) openroad -exit -no_init scripts/$$check.tcl > $(FLOW_DIR)/logs/$$check.log 2>&1 || { echo "FAIL $$check"; status=1; }; \
	    tail -3 $(FLOW_DIR)/logs/$$check.log; \
	done; \
	$$PYTHON_EXE -B scripts/worst_paths.py build/signoff/full/timing > $(FLOW_DIR)/reports/worst_paths.txt || { tail -1 $(FLOW_DIR)/reports/worst_paths.txt; status=1; }; \
	$$PYTHON_EXE -B scripts/check_topmetal2.py $(FLOW_DIR)/6_final.gds || status=1; \
	$$PYTHON_EXE -B scripts/check_antenna_strict.py check $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/antenna_strict || status=1; \
	PLACED_DB=$(FLOW_DIR)/6_final.odb openroad -exit -no_init scripts/check_placed.tcl > $(FLOW_DIR)/logs/check_final.log 2>&1 || { echo "FAIL check_placed on the final layout"; status=1; }; \
	grep -E "^(PASS|FAIL) (utilization|scan_chains|check_placed)" $(FLOW_DIR)/logs/check_final.log; \
	echo "read_db $(FLOW_DIR)/6_final.odb; write_verilog $(FLOW_DIR)/6_final.v" | openroad -exit -no_init > $(FLOW_DIR)/logs/final_netlist.log 2>&1 || status=1; \
	bash scripts/reset_x.sh $(FLOW_DIR)/6_final.v || status=1; \
	bash scripts/scan_shift.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/reports/scan_chains.rpt || status=1; \
	exit $$status

docs:
	$(PYTHON) -m docutils doc/specification.rst build/doc/specification.html

# placement picture, flip-flops coloured by unit
picture: place
	PLACED_DB=$(FLOW_DIR)/3_place.odb BOXES=$(FLOW_DIR)/placed_boxes.txt openroad -exit -no_init scripts/placement_picture.tcl
	$(PYTHON) -B scripts/placement_picture.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed_units.png

# routed layout picture, metals only
layout-picture: gds
	$$PYTHON_EXE -B scripts/layout_picture.py $(FLOW_DIR)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(FLOW_DIR)/layout.png 1200
