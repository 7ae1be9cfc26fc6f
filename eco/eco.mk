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
$(ECO_DIR)/synth/1_2_yosys.v: $(ECO_DIR)/copy.done
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk FLOW_DIR=$(ECO_DIR)/synth FLOW_RTL="$(ECO_RTL)" synth
