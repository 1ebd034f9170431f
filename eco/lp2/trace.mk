# Hold buffer trace of a routed top

# release 1.3's top by default
TRACE_TOP ?= build/lp/cluster
TRACE_SIGNOFF ?= build/signoff/cluster_lp
TRACE_PARTITIONS ?= pe_tile build/lp/pe_tile reduction build/reduction
TRACE_OUT ?= build/trace/cluster_lp
TRACE_FLOW ?= flow
TRACE_SDC_func ?= constraints/cluster.func.sdc
TRACE_SDC_shift ?= constraints/cluster.shift.sdc

# Folder of a partition, from the pairs of block name and folder
trace_indices = $(shell seq 1 2 $(words $(TRACE_PARTITIONS)))
trace_folder = $(strip $(foreach index,$(trace_indices),\
  $(if $(filter $(1),$(word $(index),$(TRACE_PARTITIONS))),$(word $(shell expr $(index) + 1),$(TRACE_PARTITIONS)))))
trace_views = $(foreach index,$(trace_indices),$(foreach block,$(word $(index),$(TRACE_PARTITIONS)),\
  $(foreach folder,$(call trace_folder,$(block)),$(folder)/views/$(block).lef $(folder)/views/$(block)_ss.lib $(folder)/views/$(block)_ff.lib)))

# The flat design: the top's sign-off netlist and parasitics with each
# partition's own netlist and extraction
TRACE_FLAT_NETLISTS ?= $(TRACE_SIGNOFF)/layout/final.v $(call trace_folder,pe_tile)/final.v $(call trace_folder,reduction)/final.v
TRACE_FLAT_SPEFS ?= .=$(TRACE_SIGNOFF)/parasitics/%CORNER%.spef \
  $(foreach tile,0 1 2 3,u_tile$(tile)=$(call trace_folder,pe_tile)/final.spef) u_reduction=$(call trace_folder,reduction)/final.spef
trace_flat_files = $(sort $(TRACE_FLAT_NETLISTS) $(foreach corner,SS FF,$(subst %CORNER%,$(corner),$(sort $(foreach entry,$(TRACE_FLAT_SPEFS),$(lastword $(subst =, ,$(entry))))))))

trace_session_inputs = $(TRACE_TOP)/final.odb $(TRACE_TOP)/final.spef $(trace_views) $(trace_flat_files) \
  $(TRACE_SIGNOFF)/parasitics/SS.spef $(TRACE_SIGNOFF)/parasitics/FF.spef $(TRACE_SDC_func) $(TRACE_SDC_shift) \
  eco/lp2/hold_trace.tcl $(TRACE_FLOW)/common.tcl $(TRACE_FLOW)/platform.tcl $(TRACE_FLOW)/cluster.cfg.tcl
trace_session = LEVEL=cluster BUILD_DIR=$(TRACE_TOP) PARTITION_DIRS="$(TRACE_PARTITIONS)" TRACE_FLOW=$(TRACE_FLOW) \
  TRACE_MODE=$(1) TRACE_SDC=$(TRACE_SDC_$(1)) TRACE_OUT=$(TRACE_OUT) TRACE_SIGNOFF=$(TRACE_SIGNOFF) \
  $(if $(2),TRACE_FLAT_CORNER=$(2) TRACE_FLAT_NETLISTS="$(TRACE_FLAT_NETLISTS)" TRACE_FLAT_SPEFS="$(TRACE_FLAT_SPEFS)") \
  timeout 1800 $(call pnr_with_threads,4) eco/lp2/hold_trace.tcl

# Run the sessions one after the other, never side by side. The flat
# sessions take their chains from the functional session's.
trace_sessions = $(call trace_session,func) && $(call trace_session,shift) \
  $(foreach mode,func shift,$(foreach corner,FF SS,&& $(call trace_session,$(mode),$(corner))))

$(TRACE_OUT)/sessions.done: FORCE
	$(call stamped,$@,$(trace_session_inputs),mkdir -p $(TRACE_OUT) && $(trace_sessions) && touch $@,$(TRACE_OUT)/sessions.log,$(PNR_VERSION))
	@grep -h "^hold trace" $(TRACE_OUT)/sessions.log

trace_results = $(addprefix $(TRACE_OUT)/,chains_func.tsv chains_shift.tsv paths_func.tsv paths_shift.tsv \
  pairs.tsv clock_tree.tsv cells.tsv $(foreach mode,func shift,$(foreach corner,FF SS,flat_$(mode)_$(corner).tsv)))
trace_tables = python3 eco/lp2/hold_trace.py --trace $(TRACE_OUT) --top $(TRACE_TOP) --signoff $(TRACE_SIGNOFF) \
  --partitions "$(TRACE_PARTITIONS)" --settings $(TRACE_FLOW)/cluster.cfg.tcl

$(TRACE_OUT)/hold_trace.rst: $(TRACE_OUT)/sessions.done FORCE
	$(call stamped,$@,$(trace_results) $(TRACE_SIGNOFF)/power/instances.tsv $(TRACE_SIGNOFF)/layout/final.v $(TRACE_FLOW)/cluster.cfg.tcl eco/lp2/hold_trace.py eco/lp/power_split.py,$(trace_tables),$(TRACE_OUT)/tables.log,)
	@grep -h "^hold_trace: " $(TRACE_OUT)/tables.log

.PHONY: trace-top
trace-top: $(TRACE_OUT)/hold_trace.rst
