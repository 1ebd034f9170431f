# Top of revision B0
# The B0 top is the routed A0 top with the B0 tile's views in place of A0's:
# the ECO script repairs it, the top's clock balance runs again against the
# B0 tiles, and the flow's finish and report stages fill and extract it.
# Each folder below can be named on the command line, so that a run on
# copies leaves the official ones alone.

B0_TOP_BASE ?= build/cluster
B0_TOP_STAGE ?= routed
B0_TOP_TILE ?= $(B0_ROOT)/pe_tile
B0_TOP_REDUCTION ?= build/reduction
B0_TOP_DIR ?= $(B0_ROOT)/cluster
B0_TOP_THREADS ?= 8
B0_TOP_TIMEOUT ?= 3600
B0_TOP_FLOW ?= flow

b0_top_views = $(foreach file,pe_tile.lef pe_tile_ss.lib pe_tile_ff.lib,$(B0_TOP_TILE)/views/$(file)) \
  $(foreach file,reduction.lef reduction_ss.lib reduction_ff.lib,$(B0_TOP_REDUCTION)/views/$(file))
b0_top_layouts = $(foreach dir,$(B0_TOP_TILE) $(B0_TOP_REDUCTION),$(dir)/final.v $(dir)/final.spef)
b0_top_gds = $(B0_TOP_TILE)/final.gds $(B0_TOP_REDUCTION)/final.gds
b0_top_setting = LEVEL=cluster BUILD_DIR=$(B0_TOP_DIR) PARTITION_DIRS="pe_tile $(B0_TOP_TILE) reduction $(B0_TOP_REDUCTION)"
b0_top_command = $(b0_top_setting) timeout $(B0_TOP_TIMEOUT) $(call pnr_with_threads,$(B0_TOP_THREADS))
b0_top_common = $(B0_TOP_FLOW)/common.tcl $(B0_TOP_FLOW)/platform.tcl $(B0_TOP_FLOW)/cluster.cfg.tcl
b0_top_inputs = $(B0_TOP_BASE)/$(B0_TOP_STAGE).odb $(b0_top_views) $(B0_TOP_FLOW)/routed_eco.tcl $(b0_top_common) \
  constraints/cluster.func.sdc constraints/cluster.shift.sdc

.PHONY: b0-top b0-top-inputs b0-top-eco
.NOTINTERMEDIATE: $(B0_TOP_DIR)/routed.odb $(B0_TOP_DIR)/clock_eco.odb $(B0_TOP_DIR)/final.odb

# Time, repair and route the A0 top with the B0 tiles. The views and
# layouts are no prerequisites here, so that the ECO alone never starts the
# partitions' stages; b0-top-inputs brings them up to date first.
$(B0_TOP_DIR)/routed.odb: FORCE
	$(call stamped,$@,$(b0_top_inputs),$(b0_top_setting) ECO_BASE=$(B0_TOP_BASE) ECO_STAGE=$(B0_TOP_STAGE) timeout $(B0_TOP_TIMEOUT) $(call pnr_with_threads,$(B0_TOP_THREADS)) $(B0_TOP_FLOW)/routed_eco.tcl,$(@D)/eco.log,$(PNR_VERSION))
	@cat $(@D)/eco.rpt

# Balance the top's clock against the B0 tiles' own registers.
$(B0_TOP_DIR)/clock_eco.odb: $(B0_TOP_DIR)/routed.odb FORCE
	$(call stamped,$@,$< $(B0_TOP_FLOW)/clock_eco.tcl $(B0_TOP_FLOW)/clock_edits.tcl $(B0_TOP_FLOW)/clock_boundary.tcl $(B0_TOP_FLOW)/boundary_paths.tcl $(b0_top_common) $(b0_top_views) $(b0_top_layouts),TIMING_SESSION="$(call pnr_with_threads,4)" $(b0_top_command) $(B0_TOP_FLOW)/clock_eco.tcl,$(@D)/clock_eco.log,$(PNR_VERSION))
	@grep -h "^clock balance" $(@D)/clock_eco.log

# Fill, and extract the final top. A top whose base was balanced already
# finishes from the ECO.
B0_TOP_BALANCE ?= 1
b0_top_finish_stage = $(if $(filter 1,$(B0_TOP_BALANCE)),clock_eco,routed)
$(B0_TOP_DIR)/final.odb: $(B0_TOP_DIR)/$(b0_top_finish_stage).odb FORCE
	$(call stamped,$@,$< $(B0_TOP_FLOW)/finish.tcl $(b0_top_common),$(if $(filter 1,$(B0_TOP_BALANCE)),,FINISH_STAGE=routed )$(b0_top_command) $(B0_TOP_FLOW)/finish.tcl,$(@D)/finish.log,$(PNR_VERSION))

$(B0_TOP_DIR)/routed.rpt: $(B0_TOP_DIR)/final.odb FORCE
	$(call stamped,$@,$< $(B0_TOP_FLOW)/report_routed.tcl $(b0_top_common) $(b0_top_views),$(b0_top_command) $(B0_TOP_FLOW)/report_routed.tcl,$(@D)/report_routed.log,$(PNR_VERSION))
	@cat $@

$(B0_TOP_DIR)/final.def: $(B0_TOP_DIR)/final.odb
	@test -f $@

# Stream with the B0 tile's layout and the A0 reduction partition's.
$(B0_TOP_DIR)/final.gds: $(B0_TOP_DIR)/final.def FORCE
	$(call stamped,$@,$< eco/b0/top_stream.tcl flow/stream_gds.py flow/platform.tcl flow/cluster.cfg.tcl $(b0_top_gds) $(b0_top_views),$(b0_top_setting) timeout 900 tclsh eco/b0/top_stream.tcl,$(@D)/stream.log,$(KLAYOUT_VERSION))

# The A0 top and reduction partition, then the B0 tile's views and GDS
b0-top-inputs: b0-source
	@$(MAKE) --no-print-directory $(B0_TOP_BASE)/$(B0_TOP_STAGE).odb $(B0_TOP_REDUCTION)/views/views.done \
	  $(B0_TOP_REDUCTION)/final.gds $(B0_TOP_REDUCTION)/final.spef
	@$(B0_MAKE) $(B0_TOP_TILE)/views/views.done $(B0_TOP_TILE)/final.gds $(B0_TOP_TILE)/final.spef

# The ECO alone, on the folders as they stand
b0-top-eco: $(B0_TOP_DIR)/routed.rpt $(B0_TOP_DIR)/final.gds

b0-top: b0-top-inputs
	@$(MAKE) --no-print-directory b0-top-eco
