# Functional ECO levels. A level applies its patch set to a copy of rtl/ and tb/, resynthesizes the copy with release
# 1.0's settings, copies the data cones of the changed registers from that netlist into the routed database that it
# starts from, removes the dead gates, places only the new cells, routes the new nets, and runs release 1.0's ECO
# rounds, fill and GDS. One set of rules and scripts serves every level; a level is its ECO<n>_ variables and one
# call of eco_level at the end.

# level 1, release 1.1: the cancellers' lead weights, on release 1.0's routed database
ECO_DIR ?= $(FLOW_ROOT)/build/eco1
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_CONFIG := signoff/polonaise_agc_eco1.toml
ECO1_DIR = $(ECO_DIR)
ECO1_CONFIG = $(ECO_CONFIG)
ECO1_FROZEN = signoff/polonaise_agc_eco1_frozen.toml
# the start: a routed database, and the netlist that its cells are read from (release 1.0's synthesized netlist, whose
# cells the routed database still holds under their names)
ECO1_START = $(FLOW_DIR)/6_final.odb
ECO1_START_NETLIST = $(FLOW_DIR)/1_2_yosys.v
ECO1_START_FLAGS =
# release 1.1's patch also copied the clock and reset gating of its new registers, which the patch stage leaves
# without a load (eco1_cell_708 in its database); level 1 keeps doing so to rebuild its released database
ECO1_CONE_FLAGS = --copy-clock-reset
# the patches, in the order applied, as shell patterns
ECO1_PATCHES = $(FLOW_ROOT)/eco/*.patch
# make variables of the resynthesis beyond release 1.0's settings
ECO1_SYNTH_FLAGS =
# the lead registers are the ones whose assignment the patch changes; every register that it adds is taken as well
ECO1_CHANGED = g_canceller[[]*[]].g_used.u_cw_canceller.lead_*
# registers whose support differs between the netlists and reaches registers of these patterns are changed as well
ECO1_CHANGED_SUPPORT =
# the names of the patch's cells and nets start with the prefix; a new register's clock leaves and scan anchor are
# taken in its unit, the first group of ECO1_UNIT (a Tcl pattern), and each unit's new registers go into its scan chain
# ahead of the first of its registers on a chain whose name continues with ECO1_ANCHOR
ECO1_PREFIX = eco1
ECO1_UNIT = ^(.*u_cw_canceller)\.
ECO1_ANCHOR = .lead_i
ECO1_REPORT_THROUGH = *smooth_*/D
# the generated except list of the level's [frozen] table: the patch's own cells, then the cells removed and moved
ECO1_NEW_CELLS = eco1_* g_canceller*.smooth_*
ECO1_CONES = the released lead-weight cones

# level 2, release 1.2: the monitor's assignment spacing, on release 1.1's routed database
ECO2_DIR ?= $(FLOW_ROOT)/build/eco2
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_CONFIG := signoff/polonaise_agc_eco2.toml
ECO2_FROZEN = signoff/polonaise_agc_eco2_frozen.toml
# the start is release 1.1's routed database, whose cells are read from the netlist written from it, since its peak
# search cells come from release 1.0's synthesis as the repair rounds left them
ECO2_START = $(ECO1_DIR)/flow/6_final.odb
ECO2_START_NETLIST = $(ECO2_DIR)/start.v
ECO2_START_FLAGS = --start-layout
ECO2_CONE_FLAGS =
# release 1.1's patches as they are, then release 1.2's (its bench patch when it is there)
ECO2_PATCHES = $(FLOW_ROOT)/eco/*.patch $(FLOW_ROOT)/eco/release_1_2/*.patch
# ABC chooses the slow library's wire-load model by the area that it has just mapped, and the model's boundary lies
# between release 1.0's area (314,914, model "50k") and the patched RTL's; the resynthesis takes a copy of the slow
# Liberty whose selection gives release 1.0's model at every area, and logs ABC's output in full to show the model used
ECO2_WIRE_LOAD = 50k
ECO2_LIBERTY = $(ECO2_DIR)/synth/liberty/sg13g2_stdcell_slow_1p08V_125C_wire_load_$(ECO2_WIRE_LOAD).lib
ECO2_SYNTH_FLAGS = LIB_FILES="$(ECO2_LIBERTY) $(ECO_SRAM_LIBERTY)" YOSYS_FLAGS="-v 3 -l $(ECO2_DIR)/synth/logs/1_2_yosys_full.log"
# the peak search's registers whose next state the patch changes: the zone test feeds the candidate list's insert
# and kept, and the walk's conflict test feeds picked, the state, the walk index and the target registers; peak_up
# and peak_partner are added. Synthesis leaves target[0]'s register and output without a name (target[1]'s is named
# by its output net), so registers whose support differs and reaches into the peak search are taken as well.
ECO2_CHANGED = $(foreach register,candidate_* kept* picked* state* walk_index* target*,u_spectrum_monitor.u_monitor_peak_search.$(register))
ECO2_CHANGED_SUPPORT = u_spectrum_monitor.u_monitor_peak_search.*
ECO2_PREFIX = eco2
ECO2_UNIT = ^(u_spectrum_monitor\.u_monitor_peak_search)\.
ECO2_ANCHOR = .
ECO2_REPORT_THROUGH = *u_monitor_peak_search.*/D
ECO2_NEW_CELLS = eco2_* u_spectrum_monitor.u_monitor_peak_search.peak_up* u_spectrum_monitor.u_monitor_peak_search.peak_partner*
ECO2_CONES = the released peak-search cones
# the bench and mutant runs of level 2 take this configuration (its bench patch is eco/release_1_2/bench.patch)
ECO2_BENCH_CONFIG = $(ECO2_CONFIG)
# the level's bench: release 1.1's runs with canceller_close at seed 4, where release 1.1 misses; the 16 seed runs of
# canceller_close and canceller_crowded are judged by make eco2-seeds, because a bench holds twelve runs at most
ECO2_RUNS = $(FLOW_ROOT)/eco/release_1_2/bench_runs.txt

ECO_LEVELS = 1 2

ECO_SRAM_LIBERTY = $(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_SRAM_LIBERTY)

# the patches of a level, each pattern in name order
eco_patches = $(foreach pattern,$(ECO$(1)_PATCHES),$(sort $(wildcard $(pattern))))
# RTL files that the patches of a level add
eco_new_rtl = $(filter-out $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/rtl/*.sv)),$(if $(call eco_patches,$(1)),$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(call eco_patches,$(1)))))
# the copy's RTL for resynthesis: the package, then release 1.0's files and those that the patches add, by name
eco_rtl = $(ECO$(1)_DIR)/rtl/polonaise_pkg.sv $(filter-out %/polonaise_pkg.sv,$(sort $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO$(1)_DIR)/rtl/%,$(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(addprefix $(ECO$(1)_DIR)/,$(call eco_new_rtl,$(1)))))
ECO_RTL = $(call eco_rtl,1)
ECO2_RTL = $(call eco_rtl,2)

.PHONY: eco-copy eco-synth eco1 eco1-copy eco1-synth eco2 eco2-copy eco2-synth

# the netlist of release 1.0 comes with its synthesis database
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
	ln -sfn 7_4_eco_final.odb $(ECO$(1)_DIR)/flow/5_6_eco_close.odb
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

# the slow Liberty of level 2's resynthesis: every row of the wire-load selection gives the pinned model
$(ECO2_LIBERTY): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*wire_load_from_area\s*\([^,]+,[^,]+,\s*)[^) ]+(\s*\).*)$$/\1$(ECO2_WIRE_LOAD)\2/' $< > $@
	@grep -E "wire_load_from_area" $@ | sort -u | awk '{ print "pinned: " $$0 }' | head -3

# the netlist of release 1.1's routed database, which level 2's cones are read against
$(ECO2_START_NETLIST): $(ECO2_START)
	@mkdir -p $(ECO2_DIR)/flow/logs
	echo "read_db $<; write_verilog $@" | openroad -exit -no_init > $(ECO2_DIR)/flow/logs/start_netlist.log 2>&1 \
	    || { tail -5 $(ECO2_DIR)/flow/logs/start_netlist.log; exit 1; }

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# release 1.1's names of its targets
eco-copy: eco1-copy
eco-synth: eco1-synth
