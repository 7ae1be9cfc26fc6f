FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR ?= $(FLOW_ROOT)/build/flow
NUM_CORES ?= 6
CORE_SOURCE ?= frozen
FLOW_RTL ?= $(FLOW_ROOT)/rtl/polonaise_pkg.sv $(filter-out %/polonaise_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))

export FLOW_DIR CORE_SOURCE
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(NUM_CORES) RTL_FILES="$(FLOW_RTL)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/polonaise_agc/base
SETTINGS = $(FLOW_ROOT)/flow/settings.tcl
FUNC_SDC = $(FLOW_ROOT)/constraints/func.sdc

.PHONY: synth floorplan place check-placed ci-place cts test-modes route finish eco gds signoff-views flow-clean FORCE

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
test-modes: $(FLOW_DIR)/4_2_capture.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_8_eco_skew.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# each stage keeps a file of its inputs' hashes that is rewritten only when a hash changes, so a stage reruns
# when the content of an input changes and never for a date alone.
define input_hashes
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ABC chooses the slow library's wire-load model by the area that it has just mapped, and the model's boundary lies
# between release 1.0's area (model "50k") and release 1.2's RTL, where a larger model took the netlist past the
# outline's utilization ceiling. Mapping takes a copy of the slow Liberty whose selection gives "50k" at every area,
# as release 1.2's resynthesis did, and ABC's output is logged in full to show the model used.
SYNTH_WIRE_LOAD = 50k
SYNTH_LIBERTY = $(FLOW_DIR)/liberty/sg13g2_stdcell_slow_1p08V_125C_wire_load_$(SYNTH_WIRE_LOAD).lib
SYNTH_SRAM_LIBERTY = $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_FLAGS = LIB_FILES="$(SYNTH_LIBERTY) $(SYNTH_SRAM_LIBERTY)" YOSYS_FLAGS="-v 3 -l $(FLOW_DIR)/logs/1_2_yosys_full.log"

$(SYNTH_LIBERTY): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*wire_load_from_area\s*\([^,]+,[^,]+,\s*)[^) ]+(\s*\).*)$$/\1$(SYNTH_WIRE_LOAD)\2/' $< > $@
	@grep -E "wire_load_from_area" $@ | sort -u | awk '{ print "pinned: " $$0 }' | head -3

$(eval $(call input_hashes,1_synth,$(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FUNC_SDC) $(FLOW_ROOT)/flow/synth_report.tcl $(SYNTH_LIBERTY),$(SYNTH_WIRE_LOAD)))
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_synth.inputs
	$(ORFS_RUN) clean_synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	$(ORFS_RUN) $(SYNTH_FLAGS) synth >> $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@grep -h 'WireLoad = ' $(FLOW_DIR)/logs/1_2_yosys_full.log | sed -e 's/^ABC: *//' -e 's/  */ /g' | sort -u | awk '{ print "abc: " $$0 }'
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/synth_report.tcl > $(FLOW_DIR)/logs/1_synth_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/1_synth_cells.rpt

$(eval $(call input_hashes,2_1_floorplan,$(FLOW_DIR)/1_synth.odb $(FLOW_ROOT)/flow/floorplan.tcl $(SETTINGS),core from $(CORE_SOURCE)))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/floorplan.tcl > $(FLOW_DIR)/logs/2_1_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/2_1_floorplan.log; exit 1; }
	@cat $(FLOW_DIR)/reports/floorplan.rpt

$(eval $(call input_hashes,2_2_scan_replace,$(FLOW_DIR)/2_1_floorplan.odb $(FLOW_ROOT)/flow/scan_replace.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/2_2_scan_replace.odb: $(FLOW_DIR)/2_2_scan_replace.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/scan_replace.tcl > $(FLOW_DIR)/logs/2_2_scan_replace.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/2_2_scan_replace.log; exit 1; }

$(eval $(call input_hashes,2_3_pdn,$(FLOW_DIR)/2_2_scan_replace.odb $(FLOW_ROOT)/flow/pdn.tcl $(SETTINGS),))
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/pdn.tcl > $(FLOW_DIR)/logs/2_3_pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/2_3_pdn.log; exit 1; }

$(eval $(call input_hashes,3_1_global_place,$(FLOW_DIR)/2_3_pdn.odb $(FLOW_ROOT)/flow/global_place.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_1_global_place.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/global_place.tcl > $(FLOW_DIR)/logs/3_1_global_place.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/3_1_global_place.log; exit 1; }

$(eval $(call input_hashes,3_place,$(FLOW_DIR)/3_1_global_place.odb $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/clock_domains.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1; }
	@cat $(FLOW_DIR)/reports/3_place_timing.rpt

$(eval $(call input_hashes,4_cts,$(FLOW_DIR)/3_place.odb $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/cts.tcl > $(FLOW_DIR)/logs/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/4_cts.log; exit 1; }
	@cat $(FLOW_DIR)/reports/4_cts_timing.rpt

# the test modes: the scan_clk feed balanced against the trees, then hold in shift and in capture
TEST_SCRIPTS = $(FLOW_ROOT)/flow/test_modes.tcl $(FLOW_ROOT)/flow/clock_domains.tcl $(SETTINGS)
$(eval $(call input_hashes,4_2_shift,$(FLOW_DIR)/4_cts.odb $(TEST_SCRIPTS) $(FLOW_ROOT)/constraints/shift.sdc,))
$(FLOW_DIR)/4_2_shift.odb: $(FLOW_DIR)/4_2_shift.inputs
	TEST_MODE=shift $(OPENROAD_RUN) $(FLOW_ROOT)/flow/test_modes.tcl > $(FLOW_DIR)/logs/4_2_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/4_2_shift.log; exit 1; }
	@cat $(FLOW_DIR)/reports/4_2_shift.rpt

$(eval $(call input_hashes,4_2_capture,$(FLOW_DIR)/4_2_shift.odb $(TEST_SCRIPTS) $(FLOW_ROOT)/constraints/capture.sdc,))
$(FLOW_DIR)/4_2_capture.odb: $(FLOW_DIR)/4_2_capture.inputs
	TEST_MODE=capture $(OPENROAD_RUN) $(FLOW_ROOT)/flow/test_modes.tcl > $(FLOW_DIR)/logs/4_2_capture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/4_2_capture.log; exit 1; }
	@cat $(FLOW_DIR)/reports/4_2_capture.rpt

$(eval $(call input_hashes,5_1_grt,$(FLOW_DIR)/4_2_capture.odb $(FLOW_ROOT)/flow/groute.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/groute.tcl > $(FLOW_DIR)/logs/5_1_grt.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_1_grt.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_1_grt_timing.rpt

# the SPEF is written in the same run, after the database.
$(eval $(call input_hashes,5_2_route,$(FLOW_DIR)/5_1_grt.odb $(FLOW_ROOT)/flow/droute.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/droute.tcl > $(FLOW_DIR)/logs/5_2_route.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_2_route.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_2_route_timing.rpt

# ECO rounds, each against sign-off's own extraction of the database before it
define signoff_parasitics
$(FLOW_DIR)/$(1)_parasitics/report.json: $(FLOW_DIR)/$(1).odb
	sed -e 's|^odb = .*|odb = "$(FLOW_DIR)/$(1).odb"|' $(FLOW_ROOT)/signoff/polonaise_agc.toml > $(FLOW_DIR)/$(1)_signoff.toml
	cd $(FLOW_ROOT) && signoff run $(FLOW_DIR)/$(1)_signoff.toml --only parasitics --out $(FLOW_DIR)/$(1)_parasitics > $(FLOW_DIR)/logs/$(1)_parasitics.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/$(1)_parasitics.log; exit 1; }
endef
define eco_round
$(call signoff_parasitics,$(2))
$(eval $(call input_hashes,$(1),$(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2)_parasitics/report.json $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC) $(FLOW_ROOT)/constraints/shift.sdc,$(3)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	ECO_MODE=$(3) ECO_INPUT=$(2) ECO_STAGE=$(1) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(1).rpt
endef
$(eval $(call eco_round,5_3_eco,5_2_route,func))
$(eval $(call eco_round,5_4_eco_test,5_3_eco,test))
$(eval $(call eco_round,5_5_eco_final,5_4_eco_test,func))

# closing round: the scan enable tree and useful skew at clock gates, with sign-off's extraction of the last round
$(eval $(call signoff_parasitics,5_5_eco_final))
$(eval $(call input_hashes,5_6_eco_close,$(FLOW_DIR)/5_5_eco_final.odb $(FLOW_DIR)/5_5_eco_final_parasitics/report.json $(FLOW_ROOT)/flow/eco_close.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/5_6_eco_close.odb: $(FLOW_DIR)/5_6_eco_close.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/eco_close.tcl > $(FLOW_DIR)/logs/5_6_eco_close.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_6_eco_close.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_6_eco_close.rpt

# last round: the closing round times its new nets without parasitics, so one more round of setup and hold repair
# runs against sign-off's extraction of it (the closing round left -0.008 ns on the histograms' write data in
# release 2.0's first build from a clean checkout)
$(eval $(call eco_round,5_7_eco_last,5_6_eco_close,func))

# useful skew at the registers that still miss setup, with sign-off's extraction of the last round
$(eval $(call signoff_parasitics,5_7_eco_last))
$(eval $(call input_hashes,5_8_eco_skew,$(FLOW_DIR)/5_7_eco_last.odb $(FLOW_DIR)/5_7_eco_last_parasitics/report.json $(FLOW_ROOT)/flow/eco_skew.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC),))
$(FLOW_DIR)/5_8_eco_skew.odb: $(FLOW_DIR)/5_8_eco_skew.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/eco_skew.tcl > $(FLOW_DIR)/logs/5_8_eco_skew.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_8_eco_skew.log; exit 1; }
	@cat $(FLOW_DIR)/reports/5_8_eco_skew.rpt

$(eval $(call input_hashes,6_final,$(FLOW_DIR)/5_8_eco_skew.odb $(FLOW_ROOT)/flow/finish.tcl $(SETTINGS),))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(OPENROAD_RUN) $(FLOW_ROOT)/flow/finish.tcl > $(FLOW_DIR)/logs/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_final.log; exit 1; }

# the layout tool finds the LEF files relative to the DEF, so its technology file is generated in the DEF's folder.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
KLAYOUT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
$(eval $(call input_hashes,6_final_gds,$(FLOW_DIR)/6_final.odb,$(KLAYOUT_LEFS) $(KLAYOUT_GDS)))
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final_gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(FLOW_DIR)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=polonaise_agc -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(FLOW_DIR)/6_final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/6_gds.log; rm -f $(FLOW_DIR)/6_final.gds; exit 1; }
	@grep -E "ERROR|All LEF cells|No orphan" $(FLOW_DIR)/logs/6_gds.log

# the files that the sign-off configuration names
signoff-views: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

check-placed: $(FLOW_DIR)/3_place.odb
	PLACED_DB=$(FLOW_DIR)/3_place.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_placed.tcl > $(FLOW_DIR)/logs/check_placed.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/check_placed.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW_DIR)/logs/check_placed.log

ci-place: place check-placed

flow-clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/1_2_yosys.v $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(FLOW_DIR)/orfs

include $(FLOW_ROOT)/flow/views.mk
