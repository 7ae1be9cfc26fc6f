SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/polonaise_agc.toml

-include flow/flow.mk
-include eco/eco.mk
include formal/formal.mk

.PHONY: help cases model bench seeds random-start mutants coverage early ci ci-release monitor-spacing signoff records docs picture layout-picture pins register-groups release-1.2

help:
	@echo "targets: cases model bench seeds random-start mutants coverage synth floorplan place early check-placed ci signoff pins records views power-sources docs formal release-1.2"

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

ci:
	$(MAKE) --no-print-directory --output-sync=target -j4 ci-release

ci-release: bench seeds random-start mutants coverage ci-place early

# the spacing rules of the peak search in the monitor model
monitor-spacing:
	$(PYTHON) -B model/monitor_spacing.py --processes 4

# the tests that the twelve runs of the sign-off bench cannot hold, at the seeds in tests/seed_runs.txt, each judged
# on a design file of its own
SEED_RUNS = tests/seed_runs.txt
SEED_TESTS = canceller_close canceller_crowded agc_off_block_end agc_off_request agc_off_on_update rf_manual_release
SEED_DIR = build/seeds
seeds:
	mkdir -p $(SEED_DIR)
	status=0; \
	for test in $(SEED_TESTS); do \
	    grep -- "+test=$$test " $(SEED_RUNS) > $(SEED_DIR)/$$test.txt || status=1; \
	    $(PYTHON) -B -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	        design["bench"]["plusargs"] = open(sys.argv[2]).read().split(chr(10))[:-1]; json.dump(design, sys.stdout, indent=2)' \
	        design.json $(SEED_DIR)/$$test.txt > $(SEED_DIR)/$$test.json || status=1; \
	    sed -e "s|^design = .*|design = \"$(SEED_DIR)/$$test.json\"|" $(SIGNOFF_CONFIG) > $(SEED_DIR)/$$test.toml; \
	    signoff run $(SEED_DIR)/$$test.toml --only design,bench --out build/signoff/seeds-$$test || status=1; \
	done; \
	exit $$status

# canceller_band at the places in tests/band_runs.txt, on the design and, for +band_inner=1, on a copy of rtl/ and tb/
# with three cancellers. Away from 60.5 bins the free tone can rise past its 0.2 dB, a known miss, so the target
# fails there; every run is run.
BAND_RUNS = tests/band_runs.txt
BAND_DIR = build/band
.PHONY: band
band:
	rm -rf $(BAND_DIR)/three
	mkdir -p $(BAND_DIR)/three
	cp -r rtl tb $(BAND_DIR)/three/
	sed -i -E 's/(parameter int CANCELLERS =) [0-9]+;/\1 3;/' $(BAND_DIR)/three/rtl/polonaise_pkg.sv
	grep -q "parameter int CANCELLERS = 3;" $(BAND_DIR)/three/rtl/polonaise_pkg.sv
	grep -v -- "+band_inner=1" $(BAND_RUNS) > $(BAND_DIR)/two.txt
	grep -- "+band_inner=1" $(BAND_RUNS) > $(BAND_DIR)/three.txt
	$(PYTHON) -B -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = open(sys.argv[2]).read().split(chr(10))[:-1]; json.dump(design, sys.stdout, indent=2)' \
	    design.json $(BAND_DIR)/two.txt > $(BAND_DIR)/two.json
	$(PYTHON) -B eco/design_copy.py design.json $(BAND_DIR)/three --runs $(BAND_DIR)/three.txt > $(BAND_DIR)/three.json
	status=0; \
	for count in two three; do \
	    sed -e "s|^design = .*|design = \"$(BAND_DIR)/$$count.json\"|" $(SIGNOFF_CONFIG) > $(BAND_DIR)/$$count.toml; \
	    signoff run $(BAND_DIR)/$$count.toml --only design,bench --out build/signoff/band-$$count || status=1; \
	done; \
	exit $$status

# the bench's runs from a random register start, which sign-off's bench does not make
random-start:
	bash scripts/random_start.sh design.json build/random_start

# the whole sign-off run, then the project's own checks on the final layout, the seed runs and the random-start runs;
# every one is run, and the target fails if any fails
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
	PIN_DB=$(3)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl || status=1; \
	exit $$status
endef

.PHONY: signoff-release
signoff: signoff-release

signoff-release: signoff-views
	status=0; \
	( $(call level_checks,$(SIGNOFF_CONFIG),build/signoff/full,$(FLOW_DIR)) ) || status=1; \
	$(MAKE) --no-print-directory seeds || { echo "FAIL seeds"; status=1; }; \
	$(MAKE) --no-print-directory random-start || { echo "FAIL random-start"; status=1; }; \
	exit $$status

# release 1.2 rebuilt as released: its commit checked out in a work tree under build/, its own make signoff (which
# rebuilds releases 1.0 and 1.1 to their SHA-256 and signs off all three levels) and make views-eco2 run there with
# the flags of its release build, and its final database compared with release 1.2's SHA-256. The work tree and its
# build folder are kept, so a later run redoes only the stages whose inputs changed, and every sign-off run and
# check again. LOCK_DIR, when given, is placed where signoff lock looks for the locked limits beside the work tree.
RELEASE_1_2_COMMIT = 46215a4
RELEASE_1_2_ODB_SHA256 = 2965548e3612d2464aa79fe574d37e8da2eee6e1c21eb7d27cfd4319a203c0d0
RELEASE_1_2_TREE = build/release-1.2/src
.PHONY: release-1.2
release-1.2:
	git worktree prune
	if [ ! -d $(RELEASE_1_2_TREE) ]; then mkdir -p build/release-1.2 && git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT); fi
	test "$$(git -C $(RELEASE_1_2_TREE) rev-parse --short=7 HEAD)" = "$(RELEASE_1_2_COMMIT)" \
	    || { echo "FAIL $(RELEASE_1_2_TREE) is not at commit $(RELEASE_1_2_COMMIT)"; exit 1; }
	if [ -n "$(LOCK_DIR)" ]; then rm -rf build/release-1.2/shared && mkdir -p build/release-1.2/shared && cp -r $(LOCK_DIR) build/release-1.2/shared/lock; fi
	env -u FLOW_DIR -u CORE_SOURCE -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) -j3 signoff SIGNOFF_FLAGS=--record
	env -u FLOW_DIR -u CORE_SOURCE -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) -j4 views-eco2
	@sha256sum $(RELEASE_1_2_TREE)/build/eco2/flow/6_final.odb | grep -q "^$(RELEASE_1_2_ODB_SHA256)" \
	    && echo "PASS release 1.2 database $(RELEASE_1_2_ODB_SHA256)" \
	    || { echo "FAIL release 1.2 database differs: $$(sha256sum $(RELEASE_1_2_TREE)/build/eco2/flow/6_final.odb)"; exit 1; }
	git -C $(RELEASE_1_2_TREE) status --short doc/views_1_2

# die and pins of the final layout against release 1.2's, for a drop-in release
pins:
	PIN_DB=$(FLOW_DIR)/6_final.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl

# setup slack of every register group within 0.3 ns of the limit at the slow corner, with the latency target that
# binds each, from the final layout and sign-off's extraction
REGISTER_GROUPS_TITLE ?= Register groups near the limit, release 2.2
register-groups:
	mkdir -p $(RECORD_DIR)
	STAGE_DB=$(FLOW_DIR)/6_final.odb STAGE_PARASITICS=$(SIGNOFF_DIR)/parasitics openroad -exit -no_init -threads 4 \
	    scripts/register_groups.tcl > $(FLOW_DIR)/logs/register_groups.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/register_groups.log; exit 1; }
	$(PYTHON) -B scripts/register_groups.py $(FLOW_DIR)/logs/register_groups.log "$(REGISTER_GROUPS_TITLE)" \
	    "the final layout and sign-off extraction of make signoff at commit $(RECORD_COMMIT)" > $(RECORD_DIR)/register_groups.rst

# the committed records of the last make signoff: Gray-bus report, resync latency and worst paths
SIGNOFF_DIR ?= build/signoff/full
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
RECORD_DIR ?= runs/release_2_2
records:
	mkdir -p $(RECORD_DIR)
	{ echo "# generated by make records from scripts/gray_bus_report.tcl in make signoff at commit $(RECORD_COMMIT), with sign-off's extracted parasitics"; \
	  grep -E "^(spread|delay|bus|write|read|PASS|FAIL)" $(FLOW_DIR)/logs/gray_bus_report.log; } > $(RECORD_DIR)/gray_bus_report.txt
	{ echo "# generated by make records from the RESYNC lines of the bench's resync run in make signoff at commit $(RECORD_COMMIT); release to output is held by the RTL assertion release_to_output at 7 cycles for pair 0 and 8 for pair 1"; \
	  grep "^RESYNC" "$(SIGNOFF_DIR)/bench/run.test=resync.log"; } > $(RECORD_DIR)/resync_latency.txt
	{ echo "# generated by make records with scripts/worst_paths.py from the timing reports of make signoff at commit $(RECORD_COMMIT)"; \
	  $(PYTHON) -B scripts/worst_paths.py $(SIGNOFF_DIR)/timing; } > $(RECORD_DIR)/worst_paths.txt

docs:
	mkdir -p build/doc
	$(PYTHON) -m docutils doc/specification.rst build/doc/specification.html

# placement picture, flip-flops coloured by unit
picture: place
	PLACED_DB=$(FLOW_DIR)/3_place.odb BOXES=$(FLOW_DIR)/placed_boxes.txt openroad -exit -no_init scripts/placement_picture.tcl
	$(PYTHON) -B scripts/placement_picture.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed_units.png

# routed layout picture, metals only
layout-picture: gds
	$$PYTHON_EXE -B scripts/layout_picture.py $(FLOW_DIR)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(FLOW_DIR)/layout.png 1200
