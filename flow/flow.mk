# Layout flow, floorplan to GDS

PLACE_LEVELS := pe_tile reduction cluster
PARTITIONS := pe_tile reduction
STAGE_TIMEOUT ?= 1800
OPENROAD ?= openroad
IMAGE_WIDTH ?= 800
IMAGE_WIDTH_cluster ?= 2000
IMAGE_SMALL_cluster ?= 1200
PNR_VERSION := $(shell $(firstword $(PNR)) -version 2>/dev/null | head -n 1)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

# Under another FLOW_ROOT than build, the scripts take BUILD_DIR.
build_dir_setting = $(if $(filter-out build,$(FLOW_ROOT)),BUILD_DIR=$(FLOW_ROOT)/$(1) )

flow_common = flow/common.tcl flow/platform.tcl flow/$(1).cfg.tcl
view_files = build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_tt.lib build/$(1)/views/$(1)_ff.lib
partition_views = $(if $(filter cluster,$(1)),$(foreach block,$(PARTITIONS),$(call view_files,$(block))))
partition_gds = $(if $(filter cluster,$(1)),$(foreach block,$(PARTITIONS),build/$(block)/final.gds))
# each partition's supply metal past its outline, beside its abstract
partition_overhangs = $(patsubst %.lef,%.overhang,$(filter %.lef,$(call partition_views,$(1))))
# Threads by level, pinned so that a stage repeats exactly, and so that the
# partitions can run side by side within the machine's cores.
STAGE_THREADS_pe_tile ?= 8
STAGE_THREADS_reduction ?= 4
STAGE_THREADS_cluster ?= 8
stage_command = $(call build_dir_setting,$(1))LEVEL=$(1) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_$(1))) flow/$(2).tcl

# Keep every stage's database, which make would otherwise take as an
# intermediate file of the chain and remove.
.NOTINTERMEDIATE: $(FLOW_ROOT)/%/floorplan.odb $(FLOW_ROOT)/%/scan_swap.odb $(FLOW_ROOT)/%/pdn.odb \
  $(FLOW_ROOT)/%/global_place.odb $(FLOW_ROOT)/%/scan_stitch.odb $(FLOW_ROOT)/%/placed.odb $(FLOW_ROOT)/%.def \
  $(FLOW_ROOT)/%/placed.rpt $(FLOW_ROOT)/%/cts.odb $(FLOW_ROOT)/%/global_route.odb $(FLOW_ROOT)/%/routed.odb $(FLOW_ROOT)/%/clock_eco.odb $(FLOW_ROOT)/%/final.odb \
  $(FLOW_ROOT)/%/final.gds $(FLOW_ROOT)/%/routed.rpt $(FLOW_ROOT)/%/views/views.done

# Stages, each on the database of the one before. PNR comes from
# tools/tools.mk and the stamped macro from the root Makefile.
$(FLOW_ROOT)/%/floorplan.odb: $(FLOW_ROOT)/%/synth.v $$(call partition_views,$$*) FORCE
	$(call stamped,$@,$< constraints/$*.func.sdc flow/pins/$*.pins flow/floorplan.tcl $(call flow_common,$*) $(call partition_views,$*),$(call stage_command,$*,floorplan),$(@D)/floorplan.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/scan_swap.odb: $(FLOW_ROOT)/%/floorplan.odb FORCE
	$(call stamped,$@,$< flow/scan_swap.tcl $(call flow_common,$*),$(call stage_command,$*,scan_swap),$(@D)/scan_swap.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/pdn.odb: $(FLOW_ROOT)/%/scan_swap.odb FORCE
	$(call stamped,$@,$< flow/pdn.tcl $(call flow_common,$*),$(call stage_command,$*,pdn),$(@D)/pdn.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/global_place.odb: $(FLOW_ROOT)/%/pdn.odb FORCE
	$(call stamped,$@,$< flow/global_place.tcl $(call flow_common,$*),$(call stage_command,$*,global_place),$(@D)/global_place.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/scan_stitch.odb: $(FLOW_ROOT)/%/global_place.odb FORCE
	$(call stamped,$@,$< flow/scan_stitch.tcl $(call flow_common,$*),$(call stage_command,$*,scan_stitch),$(@D)/scan_stitch.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/placed.odb: $(FLOW_ROOT)/%/scan_stitch.odb FORCE
	$(call stamped,$@,$< flow/detail_place.tcl $(call flow_common,$*),$(call stage_command,$*,detail_place),$(@D)/detail_place.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/placed.rpt: $(FLOW_ROOT)/%/placed.odb FORCE
	$(call stamped,$@,$< flow/report_placed.tcl $(call flow_common,$*),$(call stage_command,$*,report_placed),$(@D)/report_placed.log,$(PNR_VERSION))
	@cat $@

$(FLOW_ROOT)/%/cts.odb: $(FLOW_ROOT)/%/placed.odb FORCE
	$(call stamped,$@,$< flow/cts.tcl $(call flow_common,$*),$(call stage_command,$*,cts),$(@D)/cts.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/global_route.odb: $(FLOW_ROOT)/%/cts.odb FORCE
	$(call stamped,$@,$< flow/global_route.tcl constraints/$*.shift.sdc $(call flow_common,$*) $(call partition_overhangs,$*),$(call stage_command,$*,global_route),$(@D)/global_route.log,$(PNR_VERSION))

$(FLOW_ROOT)/%/routed.odb: $(FLOW_ROOT)/%/global_route.odb FORCE
	$(call stamped,$@,$< flow/detail_route.tcl $(call flow_common,$*),$(call stage_command,$*,detail_route),$(@D)/detail_route.log,$(PNR_VERSION))

# The top's clock balance edits on the routed database come before fill.
BALANCED_LEVELS := cluster
finish_input = $(FLOW_ROOT)/$(1)/$(if $(filter $(BALANCED_LEVELS),$(1)),clock_eco,routed).odb

# The balance times the top flat with the partitions' netlists and wires.
partition_layouts = $(foreach block,$(PARTITIONS),build/$(block)/final.v build/$(block)/final.spef)

$(FLOW_ROOT)/%/clock_eco.odb: $(FLOW_ROOT)/%/routed.odb $$(call partition_layouts) FORCE
	$(call stamped,$@,$< flow/clock_eco.tcl flow/clock_edits.tcl flow/clock_boundary.tcl flow/boundary_paths.tcl constraints/$*.shift.sdc $(call flow_common,$*) $(call partition_views,$*) $(partition_layouts),TIMING_SESSION="$(call pnr_with_threads,4)" $(call stage_command,$*,clock_eco),$(@D)/clock_eco.log,$(PNR_VERSION))
	@grep -h "^clock balance" $(@D)/clock_eco.log

$(FLOW_ROOT)/%/final.odb: $$(call finish_input,$$*) FORCE
	$(call stamped,$@,$< flow/finish.tcl $(call flow_common,$*),$(call stage_command,$*,finish),$(@D)/finish.log,$(PNR_VERSION))

# The clock tree of a routed level at one corner: its stages, clock gates
# and the insertion delay of its registers from the clock port
$(FLOW_ROOT)/%/clock_tree_ss.txt: $(FLOW_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< flow/clock_tree_report.tcl $(call flow_common,$*),CORNER=ss TREE_REPORT=$@ $(call stage_command,$*,clock_tree_report),$(@D)/clock_tree_ss.log,$(PNR_VERSION))
	@grep -h "^insertion" $@

$(FLOW_ROOT)/%/clock_tree_ff.txt: $(FLOW_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< flow/clock_tree_report.tcl $(call flow_common,$*),CORNER=ff TREE_REPORT=$@ $(call stage_command,$*,clock_tree_report),$(@D)/clock_tree_ff.log,$(PNR_VERSION))
	@grep -h "^insertion" $@

clock-trees: $(foreach level,$(PARTITIONS),$(foreach corner,ss ff,$(FLOW_ROOT)/$(level)/clock_tree_$(corner).txt))

$(FLOW_ROOT)/%/routed.rpt: $(FLOW_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< flow/report_routed.tcl $(call flow_common,$*),$(call stage_command,$*,report_routed),$(@D)/report_routed.log,$(PNR_VERSION))
	@cat $@

# GDS with the cells' and partitions' own layouts
$(FLOW_ROOT)/%/final.gds: $(FLOW_ROOT)/%/final.def $$(call partition_gds,$$*) FORCE
	$(call stamped,$@,$< flow/stream.tcl flow/stream_gds.py $(call flow_common,$*) $(call partition_gds,$*) $(call partition_views,$*),$(call build_dir_setting,$*)LEVEL=$* timeout 900 tclsh flow/stream.tcl,$(@D)/stream.log,$(KLAYOUT_VERSION))

# The final netlist comes with the final database, and the extracted wires
# with the routed report.
$(foreach level,$(PLACE_LEVELS),$(FLOW_ROOT)/$(level)/final.v): %/final.v: %/final.odb
	@test -f $@

$(foreach level,$(PLACE_LEVELS),$(FLOW_ROOT)/$(level)/final.spef): %/final.spef: %/routed.rpt
	@test -f $@

# The DEF of each stage comes with its database.
$(FLOW_ROOT)/%.def: $(FLOW_ROOT)/%.odb
	@test -f $@ || { echo "$@ is missing: remove $< to run its stage again"; exit 1; }

# abstract and timing views of a routed partition, one session a corner
$(FLOW_ROOT)/%/views/views.done: $(FLOW_ROOT)/%/final.odb $$(call partition_views,$$*) FORCE
	$(call stamped,$@,$< flow/views.tcl $(call flow_common,$*) $(call partition_views,$*),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(call stage_command,$*,views) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

$(foreach block,$(PARTITIONS),$(call view_files,$(block))): build/%: build/$$(firstword $$(subst /, ,$$*))/views/views.done
	@test -f $@

# pictures of the placed and the routed level
doc/images/%_placed.png: build/%/placed.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=placed IMAGE=build/$*/placed_full.png IMAGE_WIDTH=$(or $(IMAGE_WIDTH_$*),$(IMAGE_WIDTH)) \
	  timeout 600 $(OPENROAD) -exit -no_init flow/image.tcl > build/$*/image.log 2>&1 || { tail -n 20 build/$*/image.log; exit 1; }
	# Reduce the picture to a small palette image for the documents.
	convert build/$*/placed_full.png -resize $(or $(IMAGE_SMALL_$*),640)x -colors 32 $@

doc/images/%_routed.png: build/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=final IMAGE=build/$*/routed_full.png IMAGE_WIDTH=$(or $(IMAGE_WIDTH_$*),$(IMAGE_WIDTH)) \
	  timeout 600 $(OPENROAD) -exit -no_init flow/image.tcl > build/$*/image_routed.log 2>&1 || { tail -n 20 build/$*/image_routed.log; exit 1; }
	convert build/$*/routed_full.png -resize $(or $(IMAGE_SMALL_$*),640)x -colors 32 $@

# pin order table from a level's ports; the table is committed
pins-%: build/%/synth.v
	tclsh flow/pin_order.tcl $* $<

# floorplan and scan check of a placed level
check-floorplan-%: $(FLOW_ROOT)/%/placed.def $(FLOW_ROOT)/%/scan_swap.def
	$(call build_dir_setting,$*)LEVEL=$* timeout 600 $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# Hand-off of every level
# Each revision gets a folder with every level's GDS, netlist, abstract, list
# of supply metal past the outline, timing views at SS, TT and FF,
# parasitics and constraints by mode. The
# layouts and views are brought up to date first, and the copies then take
# them as they stand. Revision B0 adds its own inputs and copies.
HANDOFF_DIR ?= build/handoff
HANDOFF_INPUTS += $(foreach level,$(PLACE_LEVELS),build/$(level)/final.gds build/$(level)/views/views.done)
HANDOFF_COPIES += $(addprefix handoff-a0-,$(PLACE_LEVELS))
handoff_views = $(foreach corner,ss tt ff,$(1)/views/$(2)_$(corner).lib) $(1)/views/$(2).lef $(1)/views/$(2).overhang $(1)/views/$(2).spef

# $(call handoff_copy,LAYOUT_DIR,LEVEL,FOLDER)
define handoff_copy
@rm -rf $(3) && mkdir -p $(3)
cp $(1)/final.gds $(3)/$(2).gds
cp $(1)/final.v $(3)/$(2).v
cp $(call handoff_views,$(1),$(2)) $(3)/
cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(3)/
@echo "Hand-off of $(2) in $(3)"
endef

.PHONY: handoff-inputs handoff-copies $(addprefix handoff-a0-,$(PLACE_LEVELS))
$(addprefix handoff-a0-,$(PLACE_LEVELS)): handoff-a0-%:
	$(call handoff_copy,build/$*,$*,$(HANDOFF_DIR)/a0/$*)

# Bring the inputs up to date one after the other, because the B0 top's
# views read the B0 tile's.
handoff-inputs:
	@for target in $(HANDOFF_INPUTS); do $(MAKE) --no-print-directory $$target || exit 1; done

handoff-copies: $$(HANDOFF_COPIES)

handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@$(MAKE) --no-print-directory handoff-copies

.PHONY: place route images check-floorplan handoff clock-trees
place-%: $(FLOW_ROOT)/%/placed.rpt
	@true

place: $(foreach level,$(PLACE_LEVELS),place-$(level))

# routed database, report and GDS of a level
route-%: $(FLOW_ROOT)/%/routed.rpt $(FLOW_ROOT)/%/final.gds
	@true

route: $(foreach level,$(PLACE_LEVELS),route-$(level))

images: $(foreach level,$(PLACE_LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png)

check-floorplan: $(foreach level,$(PLACE_LEVELS),check-floorplan-$(level))

# CI places the tile and holds it to the floorplan, and early sign-off reads
# its placed DEF.
EARLY_pe_tile := build/pe_tile/placed.def
CI_TARGETS += check-floorplan-pe_tile
