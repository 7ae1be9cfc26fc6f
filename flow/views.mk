VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_WORK = $(FLOW_DIR)/views_work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
VIEW_THREADS ?= 1
VIEW_DESIGN = polonaise_agc
corner_name_slow = slow_1p08V_125C
corner_name_typ = typ_1p20V_25C
corner_name_fast = fast_1p32V_m40C

# the named extraction that the views take, which must come from a sign-off run on this database and GDS
SIGNOFF_PARASITICS ?= $(FLOW_ROOT)/build/signoff/full/parasitics
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEW_RUN = $(VIEW_ENV) openroad -exit -no_init -threads $(VIEW_THREADS)
EXTRACTION = $(VIEWS_WORK)/extraction.txt

VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner_name_$(corner)).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner_name_$(corner)).lib)
VIEW_TAGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner_name_$(corner))))
VIEW_SDC = $(foreach tag,$(VIEW_TAGS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(tag).sdc)
VIEW_READBACK = $(foreach tag,$(VIEW_TAGS),$(VIEWS_WORK)/$(tag).readback.ok)
VIEW_LOAD = $(FLOW_ROOT)/flow/views_load.tcl
VIEW_SCAN = $(VIEWS_DIR)/$(VIEW_DESIGN)_scan.stil
VIEW_SHIFT_PORTS = $(VIEWS_DIR)/$(VIEW_DESIGN)_shift_ports.txt
VIEW_DOC = $(FLOW_ROOT)/doc/views
# the pass that the views come from, named in the manual's generated tables
VIEW_SOURCE ?= routed layout

.PHONY: views power-sources

views: $(VIEWS_DIR)/$(VIEW_DESIGN).gds $(VIEWS_DIR)/$(VIEW_DESIGN).lef $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_READBACK) \
        $(VIEW_SCAN) $(VIEW_SHIFT_PORTS)
	VIEW_STEP=check $(VIEW_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_WORK)/check.log 2>&1 || { cat $(VIEWS_WORK)/check.log; exit 1; }
	@grep -E "^(PASS|FAIL|slow|typ|fast) " $(VIEWS_WORK)/check.log
	@cat $(VIEW_READBACK)

# the database and GDS are taken as they stand and never rebuilt from here, and their hashes tie them to the extraction
$(EXTRACTION): FORCE
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON) -B $(FLOW_ROOT)/scripts/check_extraction.py $(SIGNOFF_PARASITICS) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds \
	    $(VIEW_DESIGN) $@

$(VIEWS_DIR)/$(VIEW_DESIGN).gds: $(EXTRACTION)
	cp $(FLOW_DIR)/6_final.gds $@

$(VIEWS_DIR)/$(VIEW_DESIGN)_%.spef: $(EXTRACTION)
	cp $(SIGNOFF_PARASITICS)/$*.spef $@

$(VIEWS_DIR)/$(VIEW_DESIGN).lef $(VIEWS_DIR)/$(VIEW_DESIGN).v &: $(EXTRACTION) $(FLOW_ROOT)/flow/views.tcl
	VIEW_STEP=abstract $(VIEW_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# one session for each corner, because with several corners loaded the fast view gets the slow clock-to-output
define view_liberty
$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner_name_$(1)).lib: $(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner_name_$(1)).spef $(FLOW_ROOT)/flow/views.tcl $(FUNC_SDC) $(SETTINGS)
	VIEW_STEP=$(1) $(VIEW_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(corner))))

# plain SDC for each mode and corner, and its readback against the project's constraints
# a readback that prints any warning fails, since an unmatched name in an SDC is only a warning to the timer.
define view_sdc
$(VIEWS_DIR)/$(VIEW_DESIGN)_$(1)_$(corner_name_$(2)).sdc: $(VIEWS_DIR)/$(VIEW_DESIGN).v $(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner_name_$(2)).spef \
        $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/flow/views_sdc.tcl $(VIEW_LOAD)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEW_RUN) $(FLOW_ROOT)/flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1; }

$(VIEWS_WORK)/$(1)_$(corner_name_$(2)).readback.ok: $(VIEWS_DIR)/$(VIEW_DESIGN)_$(1)_$(corner_name_$(2)).sdc $(FLOW_ROOT)/flow/views_readback.tcl
	@rm -f $$@
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEW_RUN) $(FLOW_ROOT)/flow/views_readback.tcl > $(VIEWS_WORK)/readback_$(1)_$(2).log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(VIEWS_WORK)/readback_$(1)_$(2).log | head -20; exit 1; }
	@if grep -E "WARNING|Warning" $(VIEWS_WORK)/readback_$(1)_$(2).log; then echo "FAIL $(1) $(2): the readback printed warnings"; exit 1; fi
	@grep "^PASS" $(VIEWS_WORK)/readback_$(1)_$(2).log > $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# scan description for test generation, from the routed netlist and checked against the stitching report
$(VIEW_SCAN) $(VIEWS_WORK)/scan_chains.tsv &: $(VIEWS_DIR)/$(VIEW_DESIGN).v $(FLOW_DIR)/reports/scan_chains.rpt $(FLOW_ROOT)/scripts/scan_description.py
	$(PYTHON) -B $(FLOW_ROOT)/scripts/scan_description.py $(VIEWS_DIR)/$(VIEW_DESIGN).v $(FLOW_DIR)/reports/scan_chains.rpt \
	    $(VIEW_SCAN) $(VIEWS_WORK)/scan_chains.tsv

# shift timing of the scan ports, and the manual's tables, from the views just checked
$(VIEW_SHIFT_PORTS): $(VIEW_READBACK) $(VIEWS_WORK)/scan_chains.tsv $(FLOW_ROOT)/scripts/views_tables.py
	$(PYTHON) -B $(FLOW_ROOT)/scripts/views_tables.py $(VIEWS_DIR) $(VIEWS_WORK) "$(VIEW_SOURCE)" $@ $(VIEW_DOC)

# feed points for sign-off's IR check, at the assumed crossings with the chip's TopMetal2 straps
power-sources: $(FLOW_DIR)/6_final.odb
	FINAL_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/power_sources.tcl
