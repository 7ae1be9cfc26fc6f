SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polonaise_agc.toml

-include flow/flow.mk
-include eco/eco.mk
-include eco/bench.mk
include formal/formal.mk

.PHONY: help cases model bench mutants coverage early ci ci-release ci-eco1 ci-eco2 eco1-bench eco1-mutants eco1-early eco1-reason eco2-early monitor-spacing signoff records docs picture layout-picture pins

help:
	@echo "targets: cases model bench mutants coverage synth floorplan place early check-placed ci signoff records views power-sources docs eco-copy eco-synth eco1 eco2-copy eco2-synth eco2 views-eco1 views-eco2 records-eco1 records-eco2 formal"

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

# the three levels side by side; the ECO levels have no routed database in CI, so their constraints are read on
# their resynthesized netlists
ci:
	$(MAKE) --no-print-directory --output-sync=target -j4 ci-release ci-eco1 ci-eco2

ci-release: bench mutants coverage ci-place early

ci-eco1: eco1-bench eco1-mutants eco1-early

ci-eco2: eco2-bench eco2-seeds eco2-mutants eco2-early

eco2-early: eco2-synth
	signoff run $(ECO2_CONFIG) --early $(ECO2_DIR)/synth/1_2_yosys.v --out build/signoff/eco2-early

# the spacing rules of the peak search in the monitor model
monitor-spacing:
	$(PYTHON) -B model/monitor_spacing.py --processes 4

eco1-bench: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench

eco1-mutants: eco-copy
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco1-mutants

# the ECO's reason: the patched bench's crowded run on release 1.0's RTL, which must miss on the outer pair
eco1-reason: eco-copy
	$(PYTHON) -B eco/design_copy.py design.json build/eco1 --bench-only --tests canceller_crowded > build/eco1/reason.json
	sed -e 's|^design = .*|design = "build/eco1/reason.json"|' $(ECO_CONFIG) > build/eco1/reason.toml
	signoff run build/eco1/reason.toml --only design,bench --out build/signoff/eco1-reason > build/eco1/reason.log 2>&1; \
	grep -h "outer pair" build/signoff/eco1-reason/bench/*.log; \
	if grep -q "^SIGNOFF FAIL" build/eco1/reason.log && grep -qh "MISS.*outer pair" build/signoff/eco1-reason/bench/*.log; \
	then echo "PASS eco1-reason: release 1.0 misses the outer pair"; else echo "FAIL eco1-reason: release 1.0 does not miss the outer pair"; exit 1; fi

eco1-early: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_DIR)/synth/1_2_yosys.v --out build/signoff/eco1-early

# the whole sign-off run of each level, then the project's own checks on its final layout; every one is run, and the
# target fails if any fails. Releases 1.0 and 1.1 are rebuilt as released and must give their databases to the byte.
RELEASE_1_0_ODB_SHA256 = c444314a56dcc77e
RELEASE_1_1_ODB_SHA256 = 762ae8e2ec9705158de3ba865dd57d1c7a285b75c44666f6b4e93deac3ff55bc
define level_checks
	status=0; \
	signoff run $(1) --out $(2) $(SIGNOFF_FLAGS) || status=1; \
	for check in clock_report lane_input_hold capture_hold gray_bus_report; do \
	    TREE_DB=$(3)/6_final.odb FLOW_DIR=$(3) SPEF_SLOW=$(2)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(2)/parasitics/fast_1p32V_m40C.spef \
	        openroad -exit -no_init scripts/$$check.tcl > $(3)/logs/$$check.log 2>&1 || { echo "FAIL $$check"; status=1; }; \
	    tail -3 $(3)/logs/$$check.log; \
	done; \
	$$PYTHON_EXE -B scripts/worst_paths.py $(2)/timing > $(3)/reports/worst_paths.txt || { tail -1 $(3)/reports/worst_paths.txt; status=1; }; \
	$$PYTHON_EXE -B scripts/check_topmetal2.py $(3)/6_final.gds || status=1; \
	$$PYTHON_EXE -B scripts/check_antenna_strict.py check $(3)/6_final.gds $(3)/antenna_strict || status=1; \
	PLACED_DB=$(3)/6_final.odb openroad -exit -no_init scripts/check_placed.tcl > $(3)/logs/check_final.log 2>&1 || { echo "FAIL check_placed on the final layout"; status=1; }; \
	grep -E "^(PASS|FAIL) (utilization|scan_chains|check_placed)" $(3)/logs/check_final.log; \
	echo "read_db $(3)/6_final.odb; write_verilog $(3)/6_final.v" | openroad -exit -no_init > $(3)/logs/final_netlist.log 2>&1 || status=1; \
	bash scripts/reset_x.sh $(3)/6_final.v || status=1; \
	bash scripts/scan_shift.sh $(3)/6_final.v $(3)/reports/scan_chains.rpt || status=1; \
	exit $$status
endef

# the three levels; release 1.2's ECO starts from release 1.1's database as soon as it is built, so under make -j3 it
# runs beside the sign-off runs of the levels before it
.PHONY: signoff-release signoff-eco1 signoff-eco2
signoff: signoff-release signoff-eco1 signoff-eco2

signoff-release: signoff-views
	@sha256sum $(FLOW_DIR)/6_final.odb | grep -q "^$(RELEASE_1_0_ODB_SHA256)" \
	    && echo "PASS release 1.0 database $(RELEASE_1_0_ODB_SHA256)" || { echo "FAIL release 1.0 database differs: $$(sha256sum $(FLOW_DIR)/6_final.odb)"; exit 1; }
	$(call level_checks,$(SIGNOFF_CONFIG),build/signoff/full,$(FLOW_DIR))

signoff-eco1: eco1
	@sha256sum $(ECO_FLOW_DIR)/6_final.odb | grep -q "^$(RELEASE_1_1_ODB_SHA256)" \
	    && echo "PASS release 1.1 database $(RELEASE_1_1_ODB_SHA256)" || { echo "FAIL release 1.1 database differs: $$(sha256sum $(ECO_FLOW_DIR)/6_final.odb)"; exit 1; }
	$(call level_checks,$(ECO_CONFIG),build/signoff/eco1,$(ECO_FLOW_DIR))

# release 1.2 adds its seed runs and a bench run from a random register start, which sign-off's bench does not make
signoff-eco2: eco2
	level=0; \
	( $(call level_checks,$(ECO2_CONFIG),build/signoff/eco2,$(ECO2_FLOW_DIR)) ) || level=1; \
	$(MAKE) --no-print-directory eco2-seeds || { echo "FAIL eco2-seeds"; level=1; }; \
	$(MAKE) --no-print-directory random-start-eco2 || { echo "FAIL random-start-eco2"; level=1; }; \
	exit $$level

# release 1.2 rebuilt as released: its commit checked out in a work tree under build/, its own make signoff (which
# rebuilds releases 1.0 and 1.1 to their SHA-256 and signs off all three levels) and make views-eco2 run there, and its
# final database compared with release 1.2's SHA-256. LOCK_DIR, when given, is placed where signoff lock looks for the
# locked limits beside the work tree, so that the old levels' lock checks run.
RELEASE_1_2_COMMIT = 46215a4
RELEASE_1_2_ODB_SHA256 = 2965548e3612d2464aa79fe574d37e8da2eee6e1c21eb7d27cfd4319a203c0d0
RELEASE_1_2_TREE = build/release-1.2/src
.PHONY: release-1.2
release-1.2:
	rm -rf build/release-1.2; git worktree prune; mkdir -p build/release-1.2
	git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	if [ -n "$(LOCK_DIR)" ]; then mkdir -p build/release-1.2/shared && cp -r $(LOCK_DIR) build/release-1.2/shared/lock; fi
	env -u FLOW_DIR -u CORE_SOURCE -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) -j3 signoff SIGNOFF_FLAGS=
	env -u FLOW_DIR -u CORE_SOURCE -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) -j4 views-eco2
	@sha256sum $(RELEASE_1_2_TREE)/build/eco2/flow/6_final.odb | grep -q "^$(RELEASE_1_2_ODB_SHA256)" \
	    && echo "PASS release 1.2 database $(RELEASE_1_2_ODB_SHA256)" \
	    || { echo "FAIL release 1.2 database differs: $$(sha256sum $(RELEASE_1_2_TREE)/build/eco2/flow/6_final.odb)"; exit 1; }
	git -C $(RELEASE_1_2_TREE) status --short doc/views_1_2

records-eco1:
	$(MAKE) --no-print-directory records FLOW_DIR=$(ECO_FLOW_DIR) SIGNOFF_DIR=build/signoff/eco1 RECORD_DIR=runs/release_1_1

records-eco2:
	$(MAKE) --no-print-directory records FLOW_DIR=$(ECO2_FLOW_DIR) SIGNOFF_DIR=build/signoff/eco2 RECORD_DIR=runs/release_1_2

# hand-off views of releases 1.1 and 1.2, from each ECO level's layout and its sign-off extraction
.PHONY: views-eco1 records-eco1 views-eco2 records-eco2
views-eco1:
	$(MAKE) --no-print-directory -f flow/flow.mk views PYTHON=$(PYTHON) FLOW_DIR=$(ECO_FLOW_DIR) SIGNOFF_PARASITICS=$(FLOW_ROOT)/build/signoff/eco1/parasitics \
	    VIEW_DOC=$(FLOW_ROOT)/doc/views_1_1 VIEW_SOURCE="routed layout of release 1.1"

views-eco2:
	$(MAKE) --no-print-directory -f flow/flow.mk views PYTHON=$(PYTHON) FLOW_DIR=$(ECO2_FLOW_DIR) SIGNOFF_PARASITICS=$(FLOW_ROOT)/build/signoff/eco2/parasitics \
	    VIEW_DOC=$(FLOW_ROOT)/doc/views_1_2 VIEW_SOURCE="routed layout of release 1.2"

# die and pins of the final layout against release 1.2's, for a drop-in release
pins:
	PIN_DB=$(FLOW_DIR)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl

# the committed records of the last make signoff: Gray-bus report, resync latency and worst paths
SIGNOFF_DIR ?= build/signoff/full
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
RECORD_DIR ?= runs
records:
	mkdir -p $(RECORD_DIR)
	{ echo "# generated by make records from scripts/gray_bus_report.tcl in make signoff at commit $(RECORD_COMMIT), with sign-off's extracted parasitics"; \
	  grep -E "^(spread|delay|bus|write|read|PASS|FAIL)" $(FLOW_DIR)/logs/gray_bus_report.log; } > $(RECORD_DIR)/gray_bus_report.txt
	{ echo "# generated by make records from the RESYNC lines of the bench's resync run in make signoff at commit $(RECORD_COMMIT); release to output is held by the RTL assertion release_to_output at 7 cycles for pair 0 and 8 for pair 1"; \
	  grep "^RESYNC" "$(SIGNOFF_DIR)/bench/run.test=resync.log"; } > $(RECORD_DIR)/resync_latency.txt
	{ echo "# generated by make records with scripts/worst_paths.py from the timing reports of make signoff at commit $(RECORD_COMMIT)"; \
	  $(PYTHON) -B scripts/worst_paths.py $(SIGNOFF_DIR)/timing; } > $(RECORD_DIR)/worst_paths.txt

docs:
	$(PYTHON) -m docutils doc/specification.rst build/doc/specification.html

# placement picture, flip-flops coloured by unit
picture: place
	PLACED_DB=$(FLOW_DIR)/3_place.odb BOXES=$(FLOW_DIR)/placed_boxes.txt openroad -exit -no_init scripts/placement_picture.tcl
	$(PYTHON) -B scripts/placement_picture.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed_units.png

# routed layout picture, metals only
layout-picture: gds
	$$PYTHON_EXE -B scripts/layout_picture.py $(FLOW_DIR)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(FLOW_DIR)/layout.png 1200
