# Functional ECO levels. A level applies its patch set to a copy of rtl/ and tb/, resynthesizes the copy with the released
# settings, copies the data cones of the changed registers from that netlist into the routed database that it
# starts from, removes the dead gates, places only the new cells, routes the new nets, and runs the flow's ECO
# rounds, fill and GDS. One set of rules and scripts serves every level; a level is its ECO<n>_ variables and one
# call of eco_level at the end.

# A level names its inputs in ECO<n>_ variables and is added to ECO_LEVELS; releases 1.1 and 1.2 were levels 1 and 2
# on release 1.0's layout (commit 46215a4 holds their definitions, patches and sign-off configurations). A level on
# release 2.0 sets:
#   ECO<n>_DIR, ECO<n>_CONFIG, ECO<n>_FROZEN     build folder, sign-off configuration and its [frozen] table
#   ECO<n>_START, ECO<n>_START_NETLIST           the routed database it starts from and the netlist its cells are read from
#   ECO<n>_START_FLAGS, ECO<n>_CONE_FLAGS        --start-layout when that netlist is written from the database
#   ECO<n>_PATCHES                               patch files (shell patterns) applied to copies of rtl/ and tb/
#   ECO<n>_SYNTH_FLAGS                           make variables of the resynthesis beyond the released settings
#   ECO<n>_CHANGED, ECO<n>_CHANGED_SUPPORT       registers whose cones are replaced
#   ECO<n>_PREFIX, ECO<n>_UNIT, ECO<n>_ANCHOR    names of the patch's cells, their unit and scan anchor
#   ECO<n>_REPORT_THROUGH, ECO<n>_NEW_CELLS, ECO<n>_CONES, ECO<n>_RUNS
ECO_LEVELS =

ECO_SRAM_LIBERTY = $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_SRAM_LIBERTY)

# the patches of a level, each pattern in name order
eco_patches = $(foreach pattern,$(ECO$(1)_PATCHES),$(sort $(wildcard $(pattern))))
# RTL files that the patches of a level add
eco_new_rtl = $(filter-out $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/rtl/*.sv)),$(if $(call eco_patches,$(1)),$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(call eco_patches,$(1)))))
# the copy's RTL for resynthesis: the package, then release 1.0's files and those that the patches add, by name
eco_rtl = $(ECO$(1)_DIR)/rtl/polonaise_pkg.sv $(filter-out %/polonaise_pkg.sv,$(sort $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO$(1)_DIR)/rtl/%,$(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(addprefix $(ECO$(1)_DIR)/,$(call eco_new_rtl,$(1)))))


# the netlist of the main level comes with its synthesis database
$(FLOW_DIR)/1_2_yosys.v: $(FLOW_DIR)/1_synth.odb ;

# a stage's inputs by content, as in the flow's own stages: level, stage, files, text
define eco_inputs
$(ECO$(1)_DIR)/$(2).inputs: $(3) FORCE
	@mkdir -p $(ECO$(1)_DIR)/flow/logs $(ECO$(1)_DIR)/flow/reports
	@{ sha256sum $(3); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# repair rounds of release 1.0's ECO stages, each against sign-off's extraction of the database before it: level,
# stage, stage before, mode
define eco_round
$(ECO$(1)_DIR)/flow/$(3)_parasitics/report.json: $(ECO$(1)_DIR)/flow/$(3).odb
	sed -e 's|^odb = .*|odb = "$(ECO$(1)_DIR)/flow/$(3).odb"|' $(FLOW_ROOT)/$(ECO$(1)_CONFIG) > $(ECO$(1)_DIR)/flow/$(3)_signoff.toml
	cd $(FLOW_ROOT) && signoff run $(ECO$(1)_DIR)/flow/$(3)_signoff.toml --only parasitics --out $(ECO$(1)_DIR)/flow/$(3)_parasitics \
	    > $(ECO$(1)_DIR)/flow/logs/$(3)_parasitics.log 2>&1 || { tail -5 $(ECO$(1)_DIR)/flow/logs/$(3)_parasitics.log; exit 1; }
$(call eco_inputs,$(1),$(2),$(ECO$(1)_DIR)/flow/$(3).odb $(ECO$(1)_DIR)/flow/$(3)_parasitics/report.json $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/post_tree_constraints.tcl $(SETTINGS) $(FUNC_SDC) $(FLOW_ROOT)/constraints/shift.sdc,$(4))
$(ECO$(1)_DIR)/flow/$(2).odb: $(ECO$(1)_DIR)/$(2).inputs
	ECO_MODE=$(4) ECO_INPUT=$(3) ECO_STAGE=$(2) FLOW_DIR=$(ECO$(1)_DIR)/flow $(OPENROAD_RUN) $(FLOW_ROOT)/flow/eco.tcl > $(ECO$(1)_DIR)/flow/logs/$(2).log 2>&1 \
	    || { tail -20 $(ECO$(1)_DIR)/flow/logs/$(2).log; exit 1; }
	@cat $(ECO$(1)_DIR)/flow/reports/$(2).rpt
endef

define eco_level
# patched copies of the RTL and the bench
$(call eco_inputs,$(1),copy,$(wildcard $(FLOW_ROOT)/rtl/*.sv) $(wildcard $(FLOW_ROOT)/tb/*.sv) $(FLOW_ROOT)/design.json $(call eco_patches,$(1)) $(FLOW_ROOT)/eco/design_copy.py $(ECO$(1)_RUNS),)
$(ECO$(1)_DIR)/copy.done: $(ECO$(1)_DIR)/copy.inputs
	rm -rf $(ECO$(1)_DIR)/rtl $(ECO$(1)_DIR)/tb
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO$(1)_DIR)/
	for patch in $(call eco_patches,$(1)); do patch -s -p1 -d $(ECO$(1)_DIR) < $$$$patch || exit 1; done
	$(PYTHON) -B $(FLOW_ROOT)/eco/design_copy.py $(FLOW_ROOT)/design.json $(patsubst $(FLOW_ROOT)/%,%,$(ECO$(1)_DIR)) \
	    $(if $(ECO$(1)_RUNS),--runs $(ECO$(1)_RUNS)) > $(ECO$(1)_DIR)/design.json
	touch $$@

# resynthesis of the patched RTL with the settings of release 1.0, and the level's own flags; a change of the flags or
# of a file that they name reruns it
$(if $(ECO$(1)_SYNTH_FLAGS),$(call eco_inputs,$(1),synth_flags,$(ECO$(1)_LIBERTY),$(subst ",,$(ECO$(1)_SYNTH_FLAGS))))
$(ECO$(1)_DIR)/synth/1_2_yosys.v: $(ECO$(1)_DIR)/copy.done $(if $(ECO$(1)_SYNTH_FLAGS),$(ECO$(1)_DIR)/synth_flags.inputs) FORCE
	$(if $(ECO$(1)_SYNTH_FLAGS),if [ $(ECO$(1)_DIR)/synth_flags.inputs -nt $$@ ]; then rm -f $(ECO$(1)_DIR)/synth/1_synth.inputs; fi)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_DIR=$(ECO$(1)_DIR)/synth FLOW_RTL="$(call eco_rtl,$(1))" $(ECO$(1)_SYNTH_FLAGS) synth

# the changed registers' cones, from the start netlist and the netlist of the patched RTL
$(call eco_inputs,$(1),patch,$(ECO$(1)_START_NETLIST) $(ECO$(1)_DIR)/synth/1_2_yosys.v $(FLOW_ROOT)/eco/cone_patch.py,$(ECO$(1)_CHANGED) $(ECO$(1)_CHANGED_SUPPORT) $(ECO$(1)_PREFIX) $(ECO$(1)_START_FLAGS) $(ECO$(1)_CONE_FLAGS))
$(ECO$(1)_DIR)/flow/patch.tcl: $(ECO$(1)_DIR)/patch.inputs
	$(PYTHON) -B $(FLOW_ROOT)/eco/cone_patch.py $(ECO$(1)_START_NETLIST) $(ECO$(1)_DIR)/synth/1_2_yosys.v $$@ \
	    --changed $(foreach pattern,$(ECO$(1)_CHANGED),'$(pattern)') $(if $(ECO$(1)_CHANGED_SUPPORT),--changed-support $(foreach pattern,$(ECO$(1)_CHANGED_SUPPORT),'$(pattern)')) \
	    --prefix $(ECO$(1)_PREFIX) $(ECO$(1)_START_FLAGS) $(ECO$(1)_CONE_FLAGS) \
	    --liberty $(ECO_LIBERTY) > $(ECO$(1)_DIR)/flow/reports/cone_patch.rpt
	@head -3 $(ECO$(1)_DIR)/flow/reports/cone_patch.rpt

# the patch on the start database
$(call eco_inputs,$(1),7_1_patch,$(ECO$(1)_START) $(ECO$(1)_DIR)/flow/patch.tcl $(FLOW_ROOT)/eco/functional_eco.tcl $(SETTINGS) $(FUNC_SDC),$(ECO$(1)_PREFIX) $(ECO$(1)_UNIT) $(ECO$(1)_ANCHOR) $(ECO$(1)_REPORT_THROUGH))
$(ECO$(1)_DIR)/flow/7_1_patch.odb: $(ECO$(1)_DIR)/7_1_patch.inputs
	RELEASE_DB=$(ECO$(1)_START) PATCH_TCL=$(ECO$(1)_DIR)/flow/patch.tcl ECO_PREFIX=$(ECO$(1)_PREFIX) ECO_UNIT='$(ECO$(1)_UNIT)' \
	    ECO_ANCHOR='$(ECO$(1)_ANCHOR)' ECO_REPORT_THROUGH='$(ECO$(1)_REPORT_THROUGH)' FLOW_DIR=$(ECO$(1)_DIR)/flow \
	    $(OPENROAD_RUN) $(FLOW_ROOT)/eco/functional_eco.tcl > $(ECO$(1)_DIR)/flow/logs/7_1_patch.log 2>&1 \
	    || { tail -20 $(ECO$(1)_DIR)/flow/logs/7_1_patch.log; exit 1; }
	@cat $(ECO$(1)_DIR)/flow/reports/7_1_patch.rpt

$(call eco_round,$(1),7_2_eco,7_1_patch,func)
$(call eco_round,$(1),7_3_eco_test,7_2_eco,test)
$(call eco_round,$(1),7_4_eco_final,7_3_eco_test,func)

# fill and the final database by release 1.0's finishing script, which reads the last round under its own name
$(call eco_inputs,$(1),6_final,$(ECO$(1)_DIR)/flow/7_4_eco_final.odb $(FLOW_ROOT)/flow/finish.tcl $(SETTINGS),)
$(ECO$(1)_DIR)/flow/6_final.odb: $(ECO$(1)_DIR)/6_final.inputs
	ln -sfn 7_4_eco_final.odb $(ECO$(1)_DIR)/flow/5_8_eco_skew.odb
	FLOW_DIR=$(ECO$(1)_DIR)/flow $(OPENROAD_RUN) $(FLOW_ROOT)/flow/finish.tcl > $(ECO$(1)_DIR)/flow/logs/6_final.log 2>&1 \
	    || { tail -20 $(ECO$(1)_DIR)/flow/logs/6_final.log; exit 1; }
	@cat $(ECO$(1)_DIR)/flow/reports/6_final.rpt

$(call eco_inputs,$(1),6_final_gds,$(ECO$(1)_DIR)/flow/6_final.odb,$(KLAYOUT_LEFS) $(KLAYOUT_GDS))
$(ECO$(1)_DIR)/flow/6_final.gds: $(ECO$(1)_DIR)/6_final_gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(ECO$(1)_DIR)/flow/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO$(1)_DIR)/flow \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(ECO$(1)_DIR)/flow/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=polonaise_agc -rd in_def=$(ECO$(1)_DIR)/flow/6_final.def -rd in_files="$(KLAYOUT_GDS)" \
	    -rd seal_file= -rd out_file=$(ECO$(1)_DIR)/flow/6_final.gds -rd tech_file=$(ECO$(1)_DIR)/flow/klayout.lyt \
	    -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py >> $(ECO$(1)_DIR)/flow/logs/6_gds.log 2>&1 \
	    || { tail -20 $(ECO$(1)_DIR)/flow/logs/6_gds.log; rm -f $(ECO$(1)_DIR)/flow/6_final.gds; exit 1; }
	@grep -E "ERROR|All LEF cells|No orphan" $(ECO$(1)_DIR)/flow/logs/6_gds.log

# the committed except list of the level's [frozen] table must name exactly the patch's cells, the cells that the patch
# removed and the start's cells that the rounds moved
$(ECO$(1)_DIR)/frozen_except.ok: $(ECO$(1)_DIR)/flow/6_final.odb $(FLOW_ROOT)/eco/frozen_except.py $(FLOW_ROOT)/$(ECO$(1)_FROZEN)
	$(PYTHON) -B $(FLOW_ROOT)/eco/frozen_except.py $(ECO$(1)_DIR)/flow/reports/removed_cells.txt $(basename $(ECO$(1)_START)).def \
	    $(ECO$(1)_DIR)/flow/6_final.def --new $(foreach name,$(ECO$(1)_NEW_CELLS),'$(name)') --cones '$(ECO$(1)_CONES)' > $(ECO$(1)_DIR)/frozen_except.toml
	cmp -s $(ECO$(1)_DIR)/frozen_except.toml $(FLOW_ROOT)/$(ECO$(1)_FROZEN) \
	    || { echo "FAIL the committed except list differs from the cells that the ECO removed and moved"; \
	         diff $(ECO$(1)_DIR)/frozen_except.toml $(FLOW_ROOT)/$(ECO$(1)_FROZEN) | head; exit 1; }
	touch $$@

# the files that the level's configuration names
eco$(1): $(ECO$(1)_DIR)/copy.done $(ECO$(1)_DIR)/synth/1_2_yosys.v $(ECO$(1)_DIR)/frozen_except.ok $(ECO$(1)_DIR)/flow/6_final.odb $(ECO$(1)_DIR)/flow/6_final.gds
eco$(1)-copy: $(ECO$(1)_DIR)/copy.done
eco$(1)-synth: $(ECO$(1)_DIR)/synth/1_2_yosys.v
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

