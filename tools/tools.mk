# Tool command lines and rules

THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -no_splash -exit
pnr_with_threads = laypnr -threads $(1) -no_splash -exit
SIM ?= poppy sim
VERILATE ?= poppy verilate
EQUIV ?= THREADS=$(THREADS) bash tools/equiv.sh

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# Sources of a level, as its design JSON lists them
# SRC_ROOT other than . names a patched copy of the sources.
source_prefix = $(if $(filter .,$(SRC_ROOT)),,$(SRC_ROOT)/)
design_json = $(source_prefix)$(if $(filter cluster,$(1)),design.json,designs/$(1).json)
rtl_files = $(addprefix $(source_prefix),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1))))

# Synthesis of a level
synth_inputs = $(call rtl_files,$(1)) tools/synth.tcl constraints/$(1).func.sdc /opt/signoff/sdc.tcl
synth_command = LEVEL=$(1) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(FLOW_ROOT)/$(1) $(call rtl_files,$(1))

$(FLOW_ROOT)/%/synth.v: FORCE
	$(call stamped,$@,$(call synth_inputs,$*),$(call synth_command,$*),$(@D)/synth.log,$(SYNTH_VERSION))
	@grep -h "^synthesis: .* done" $(@D)/synth.log

# Equivalence of a level's netlist with its RTL
# EQUIV_NETLIST_level names another netlist than the synthesized one.
equiv_netlist = $(or $(EQUIV_NETLIST_$(1)),$(FLOW_ROOT)/$(1)/synth.v)
equiv_inputs = $(call rtl_files,$(1)) $(call equiv_netlist,$(1)) tools/equiv.sh
equiv_command = $(if $(filter-out build,$(FLOW_ROOT)),EQUIV_DIR=$(FLOW_ROOT)/$(1) )$(EQUIV) $(1) $(call equiv_netlist,$(1)) $(call rtl_files,$(1))

$(FLOW_ROOT)/%/equiv.pass: $$(call equiv_netlist,$$*) FORCE
	$(call stamped,$@,$(call equiv_inputs,$*),$(call equiv_command,$*),$(@D)/equiv.log,$(EQUIV_VERSION) $(SYNTH_VERSION))

.PHONY: FORCE
FORCE:
