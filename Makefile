SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polonaise_agc.toml

-include flow/flow.mk

.PHONY: help cases model bench mutants coverage early ci signoff docs picture

help:
	@echo "targets: cases model bench mutants coverage synth floorplan place early check-placed ci signoff docs"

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

ci: bench mutants ci-place early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

docs:
	$(PYTHON) -m docutils doc/specification.rst build/doc/specification.html

# placement picture, flip-flops coloured by unit
picture: place
	PLACED_DB=$(FLOW_DIR)/3_place.odb BOXES=$(FLOW_DIR)/placed_boxes.txt openroad -exit -no_init scripts/placement_picture.tcl
	$(PYTHON) -B scripts/placement_picture.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed_units.png
