ECO_DIR ?= $(FLOW_ROOT)/build/eco1
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_RTL = $(ECO_DIR)/rtl/polonaise_pkg.sv $(filter-out %/polonaise_pkg.sv,$(sort $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO_DIR)/rtl/%,$(wildcard $(FLOW_ROOT)/rtl/*.sv))))
ECO_CONFIG := signoff/polonaise_agc_eco1.toml

.PHONY: eco-copy eco-synth eco1

# a stage's inputs by content, as in the flow's own stages
define eco_inputs
$(ECO_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched copies of the RTL and the bench
eco-copy: $(ECO_DIR)/copy.done
$(eval $(call eco_inputs,copy,$(wildcard $(FLOW_ROOT)/rtl/*.sv) $(wildcard $(FLOW_ROOT)/tb/*.sv) $(FLOW_ROOT)/design.json $(wildcard $(FLOW_ROOT)/eco/*.patch) $(FLOW_ROOT)/eco/design_copy.py,))
$(ECO_DIR)/copy.done: $(ECO_DIR)/copy.inputs
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_DIR)/
	for patch in $(FLOW_ROOT)/eco/*.patch; do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	$(PYTHON) -B $(FLOW_ROOT)/eco/design_copy.py $(FLOW_ROOT)/design.json $(patsubst $(FLOW_ROOT)/%,%,$(ECO_DIR)) > $(ECO_DIR)/design.json
	touch $@

# resynthesis of the patched RTL with the settings of release 1.0
eco-synth: $(ECO_DIR)/synth/1_2_yosys.v
$(ECO_DIR)/synth/1_2_yosys.v: $(ECO_DIR)/copy.done FORCE
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_DIR=$(ECO_DIR)/synth FLOW_RTL="$(ECO_RTL)" synth

# the changed registers' cones, from the netlists of release 1.0 and of the patched RTL
# the lead registers are the ones whose assignment the patch changes; every register that it adds is taken as well
ECO_CHANGED = g_canceller[[]*[]].g_used.u_cw_canceller.lead_*
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
# the netlist of release 1.0 comes with its synthesis database
$(FLOW_DIR)/1_2_yosys.v: $(FLOW_DIR)/1_synth.odb ;

$(eval $(call eco_inputs,patch,$(FLOW_DIR)/1_2_yosys.v $(ECO_DIR)/synth/1_2_yosys.v $(FLOW_ROOT)/eco/cone_patch.py,$(ECO_CHANGED)))
$(ECO_FLOW_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	$(PYTHON) -B $(FLOW_ROOT)/eco/cone_patch.py $(FLOW_DIR)/1_2_yosys.v $(ECO_DIR)/synth/1_2_yosys.v $@ \
	    --changed '$(ECO_CHANGED)' --liberty $(ECO_LIBERTY) > $(ECO_FLOW_DIR)/reports/cone_patch.rpt
	@head -2 $(ECO_FLOW_DIR)/reports/cone_patch.rpt

# the patch on release 1.0's routed database
ECO_RUN = FLOW_DIR=$(ECO_FLOW_DIR) $(OPENROAD_RUN)
$(eval $(call eco_inputs,7_1_patch,$(FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/patch.tcl $(FLOW_ROOT)/eco/functional_eco.tcl $(SETTINGS) $(FUNC_SDC),))
$(ECO_FLOW_DIR)/7_1_patch.odb: $(ECO_DIR)/7_1_patch.inputs
	RELEASE_DB=$(FLOW_DIR)/6_final.odb PATCH_TCL=$(ECO_FLOW_DIR)/patch.tcl $(ECO_RUN) $(FLOW_ROOT)/eco/functional_eco.tcl \
	    > $(ECO_FLOW_DIR)/logs/7_1_patch.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/7_1_patch.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/7_1_patch.rpt

# the committed except list of the ECO level's [frozen] table must name exactly the cells that the patch removed
# and the released cells that the rounds moved
$(ECO_DIR)/frozen_except.ok: $(ECO_FLOW_DIR)/6_final.odb $(FLOW_ROOT)/eco/frozen_except.py $(FLOW_ROOT)/signoff/polonaise_agc_eco1_frozen.toml
	$(PYTHON) -B $(FLOW_ROOT)/eco/frozen_except.py $(ECO_FLOW_DIR)/reports/removed_cells.txt $(FLOW_DIR)/6_final.def \
	    $(ECO_FLOW_DIR)/6_final.def > $(ECO_DIR)/frozen_except.toml
	cmp -s $(ECO_DIR)/frozen_except.toml $(FLOW_ROOT)/signoff/polonaise_agc_eco1_frozen.toml \
	    || { echo "FAIL the committed except list differs from the cells that the ECO removed and moved"; \
	         diff $(ECO_DIR)/frozen_except.toml $(FLOW_ROOT)/signoff/polonaise_agc_eco1_frozen.toml | head; exit 1; }
	touch $@

# repair rounds of release 1.0's ECO stages, each against sign-off's extraction of the database before it
define eco1_round
$(ECO_FLOW_DIR)/$(2)_parasitics/report.json: $(ECO_FLOW_DIR)/$(2).odb
	sed -e 's|^odb = .*|odb = "$(ECO_FLOW_DIR)/$(2).odb"|' $(FLOW_ROOT)/$(ECO_CONFIG) > $(ECO_FLOW_DIR)/$(2)_signoff.toml
	cd $(FLOW_ROOT) && signoff run $(ECO_FLOW_DIR)/$(2)_signoff.toml --only parasitics --out $(ECO_FLOW_DIR)/$(2)_parasitics \
	    > $(ECO_FLOW_DIR)/logs/$(2)_parasitics.log 2>&1 || { tail -5 $(ECO_FLOW_DIR)/logs/$(2)_parasitics.log; exit 1; }
$(eval $(call eco_inputs,$(1),$(ECO_FLOW_DIR)/$(2).odb $(ECO_FLOW_DIR)/$(2)_parasitics/report.json $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC) $(FLOW_ROOT)/constraints/shift.sdc,$(3)))
$(ECO_FLOW_DIR)/$(1).odb: $(ECO_DIR)/$(1).inputs
	ECO_MODE=$(3) ECO_INPUT=$(2) ECO_STAGE=$(1) $(ECO_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/$(1).rpt
endef
$(eval $(call eco1_round,7_2_eco,7_1_patch,func))
$(eval $(call eco1_round,7_3_eco_test,7_2_eco,test))
$(eval $(call eco1_round,7_4_eco_final,7_3_eco_test,func))

# fill and the final database by release 1.0's finishing script, which reads the last round under its own name
$(eval $(call eco_inputs,6_final,$(ECO_FLOW_DIR)/7_4_eco_final.odb $(FLOW_ROOT)/flow/finish.tcl $(SETTINGS),))
$(ECO_FLOW_DIR)/6_final.odb: $(ECO_DIR)/6_final.inputs
	ln -sfn 7_4_eco_final.odb $(ECO_FLOW_DIR)/5_6_eco_close.odb
	$(ECO_RUN) $(FLOW_ROOT)/flow/finish.tcl > $(ECO_FLOW_DIR)/logs/6_final.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/6_final.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/6_final.rpt

$(eval $(call eco_inputs,6_final_gds,$(ECO_FLOW_DIR)/6_final.odb,$(KLAYOUT_LEFS) $(KLAYOUT_GDS)))
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(ECO_FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_FLOW_DIR) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(ECO_FLOW_DIR)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=polonaise_agc -rd in_def=$(ECO_FLOW_DIR)/6_final.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(ECO_FLOW_DIR)/6_final.gds -rd tech_file=$(ECO_FLOW_DIR)/klayout.lyt \
	    -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_FLOW_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/logs/6_gds.log; rm -f $(ECO_FLOW_DIR)/6_final.gds; exit 1; }
	@grep -E "ERROR|All LEF cells|No orphan" $(ECO_FLOW_DIR)/logs/6_gds.log

# the files that the ECO level's configuration names
eco1: $(ECO_DIR)/copy.done $(ECO_DIR)/synth/1_2_yosys.v $(ECO_DIR)/frozen_except.ok $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.gds
