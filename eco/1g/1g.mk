# 1.0 GHz grade of revision B0
# Each level of the grade is a timing ECO on the routed B0 level at a 1.0 ns
# core clock: the B0 tile after its clock trim, the reduction partition that
# B0 shares with A0, and the balanced B0 top with the grade's partition views.
# The layouts and runs go under build/1g.

G1_ROOT := build/1g
G1_FLOW := $(G1_ROOT)/flow
G1_LEVELS := pe_tile reduction cluster
G1_THREADS_pe_tile ?= 8
G1_THREADS_reduction ?= 4
G1_THREADS_cluster ?= 8
G1_TIMEOUT ?= 3600

.PHONY: grade-constraints grade-constraints-check g1-flow g1-route g1-views g1-top g1-layouts

# Constraints of the grade, written from the base constraints
grade-constraints:
	python3 constraints/speed_grade.py

grade-constraints-check:
	python3 constraints/speed_grade.py --check

CI_TARGETS += grade-constraints-check

# Copy the layout scripts with the grade's settings behind each level's.
$(G1_FLOW)/copied: FORCE
	$(call stamped,$@,$(sort $(shell find flow -type f)) eco/1g/grade.cfg.tcl,rm -rf $(G1_FLOW) && cp -r flow $(G1_FLOW) && for level in $(G1_LEVELS); do cat eco/1g/grade.cfg.tcl >> $(G1_FLOW)/$$level.cfg.tcl; done && touch $@,$(G1_ROOT)/flow.log,)

g1-flow: $(G1_FLOW)/copied

# Layout of the grade's top
# The top is laid out again from its synthesized netlist through the top's
# flow at the grade's clock, with the west-port slices held in their
# regions (grade.cfg.tcl, slice_regions.tcl), on the grade's partitions.
# The flow's stages go to build/1g/top, and the timing ECO, the clock
# balance and fill to build/1g/cluster, as at the partitions.
G1_TOP := $(G1_ROOT)/top
g1_top_setting = LEVEL=cluster BUILD_DIR=$(G1_TOP) PARTITION_DIRS="$(call g1_partition_dirs,cluster)" FLOW_HOOKS=eco/1g/top_hooks
g1_top_inputs = $(call g1_common,cluster) $(call g1_views,cluster) $(patsubst %.lef,%.overhang,$(filter %.lef,$(call g1_views,cluster))) $(wildcard eco/1g/top_hooks/*.tcl) eco/1g/slice_regions.tcl eco/1g/synchronizer_nets.tcl $(G1_FLOW)/pins/cluster.pins constraints/cluster_1g.func.sdc constraints/cluster_1g.shift.sdc

# $(call g1_top_stage,STAGE,SCRIPT,INPUT)
define g1_top_stage
$(G1_TOP)/$(1).odb: $(G1_TOP)/$(3) FORCE
	$$(call stamped,$$@,$$< $(G1_FLOW)/$(2).tcl $$(g1_top_inputs),$$(g1_top_setting) timeout $$(G1_TIMEOUT) $$(call pnr_with_threads,$$(G1_THREADS_cluster)) $(G1_FLOW)/$(2).tcl,$$(@D)/$(2).log,$$(PNR_VERSION))
endef

$(G1_TOP)/synth.v: build/cluster/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call g1_top_stage,floorplan,floorplan,synth.v))
$(eval $(call g1_top_stage,scan_swap,scan_swap,floorplan.odb))
$(eval $(call g1_top_stage,pdn,pdn,scan_swap.odb))
$(eval $(call g1_top_stage,global_place,global_place,pdn.odb))
$(eval $(call g1_top_stage,scan_stitch,scan_stitch,global_place.odb))
$(eval $(call g1_top_stage,placed,detail_place,scan_stitch.odb))
$(eval $(call g1_top_stage,cts,cts,placed.odb))
$(eval $(call g1_top_stage,global_route,global_route,cts.odb))
$(eval $(call g1_top_stage,routed,detail_route,global_route.odb))

.PHONY: g1-top-flow
g1-top-flow: g1-flow
	@$(MAKE) --no-print-directory $(G1_TOP)/routed.odb

# Bases of the ECO and the partitions' folders by level
g1_base_pe_tile = $(B0_ROOT)/pe_tile/clock_eco.odb
g1_base_reduction = build/reduction/routed.odb
g1_base_cluster = $(G1_TOP)/clock_eco.odb
g1_partition_dirs = $(if $(filter cluster,$(1)),pe_tile $(G1_ROOT)/pe_tile reduction $(G1_ROOT)/reduction)
g1_views = $(if $(filter cluster,$(1)),$(foreach block,pe_tile reduction,$(foreach file,$(block).lef $(block)_ss.lib $(block)_ff.lib,$(G1_ROOT)/$(block)/views/$(file))))
g1_layouts = $(if $(filter cluster,$(1)),$(foreach block,pe_tile reduction,$(G1_ROOT)/$(block)/final.gds))

g1_common = $(G1_FLOW)/common.tcl $(G1_FLOW)/platform.tcl $(G1_FLOW)/$(1).cfg.tcl
g1_setting = LEVEL=$(1) BUILD_DIR=$(G1_ROOT)/$(1) PARTITION_DIRS="$(call g1_partition_dirs,$(1))"
g1_command = $(call g1_setting,$(1)) timeout $(G1_TIMEOUT) $(call pnr_with_threads,$(or $(3),$(G1_THREADS_$(1)))) $(G1_FLOW)/$(2).tcl

.NOTINTERMEDIATE: $(G1_ROOT)/%/routed.odb $(G1_ROOT)/%/clock_eco.odb $(G1_ROOT)/%/final.odb $(G1_ROOT)/%/routed.rpt $(G1_ROOT)/%/views/views.done \
  $(G1_ROOT)/%/final.def $(G1_ROOT)/%/final.v $(G1_ROOT)/%/final.spef

# Time, repair and route the level at the grade's clock. The bases and views
# are no prerequisites, so that the ECO never starts another revision's
# stages; g1-route brings them up to date first.
$(G1_ROOT)/%/routed.odb: FORCE
	$(call stamped,$@,$(g1_base_$*) $(G1_FLOW)/routed_eco.tcl $(call g1_common,$*) $(call g1_views,$*) constraints/$*_1g.func.sdc constraints/$*_1g.shift.sdc,ECO_BASE=$(patsubst %/,%,$(dir $(g1_base_$*))) ECO_STAGE=$(basename $(notdir $(g1_base_$*))) $(call g1_command,$*,routed_eco),$(@D)/eco.log,$(PNR_VERSION))
	@cat $(@D)/eco.rpt

# Balance the top's clock against the grade's partitions on the routed top,
# ahead of its timing ECO, which then repairs setup and hold after the
# balance's edits in both modes.
g1_partition_layouts = $(foreach block,pe_tile reduction,$(G1_ROOT)/$(block)/final.v $(G1_ROOT)/$(block)/final.spef)

$(G1_TOP)/clock_eco.odb: $(G1_TOP)/routed.odb FORCE
	$(call stamped,$@,$< $(foreach script,clock_eco clock_edits clock_boundary boundary_paths,$(G1_FLOW)/$(script).tcl) $(call g1_common,cluster) $(call g1_views,cluster) $(g1_partition_layouts) constraints/cluster_1g.shift.sdc,TIMING_SESSION="$(call pnr_with_threads,4)" LEVEL=cluster BUILD_DIR=$(G1_TOP) PARTITION_DIRS="$(call g1_partition_dirs,cluster)" timeout $(G1_TIMEOUT) $(call pnr_with_threads,$(G1_THREADS_cluster)) $(G1_FLOW)/clock_eco.tcl,$(@D)/clock_eco.log,$(PNR_VERSION))
	@grep -h "^clock balance" $(@D)/clock_eco.log

# Fill, and extract the final level. The top's fill starts from its timing
# ECO too, which follows its clock balance.
$(G1_ROOT)/%/final.odb: $(G1_ROOT)/%/routed.odb FORCE
	$(call stamped,$@,$< $(G1_FLOW)/finish.tcl $(call g1_common,$*),$(if $(filter cluster,$*),FINISH_STAGE=routed )$(call g1_command,$*,finish),$(@D)/finish.log,$(PNR_VERSION))

$(G1_ROOT)/%/routed.rpt: $(G1_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< $(G1_FLOW)/report_routed.tcl $(call g1_common,$*) $(call g1_views,$*),$(call g1_command,$*,report_routed),$(@D)/report_routed.log,$(PNR_VERSION))
	@cat $@

$(G1_ROOT)/%/final.def $(G1_ROOT)/%/final.v: $(G1_ROOT)/%/final.odb
	@test -f $@

$(G1_ROOT)/%/final.spef: $(G1_ROOT)/%/routed.rpt
	@test -f $@

# Stream with the cells' layouts and, at the top, the grade's partitions.
$(G1_ROOT)/%/final.gds: $(G1_ROOT)/%/final.def FORCE
	$(call stamped,$@,$< eco/b0/top_stream.tcl flow/stream_gds.py flow/platform.tcl flow/$*.cfg.tcl $(call g1_layouts,$*) $(call g1_views,$*),$(call g1_setting,$*) timeout 900 tclsh eco/b0/top_stream.tcl,$(@D)/stream.log,$(KLAYOUT_VERSION))

# abstract and timing views, one session a corner
$(G1_ROOT)/%/views/views.done: $(G1_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< $(G1_FLOW)/views.tcl $(call g1_common,$*) $(call g1_views,$*),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(call g1_command,$*,views,4) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

# The partitions' bases, B0's tile and the shared reduction partition, the
# top's netlist, and the B0 top, whose pins the grade's top keeps
g1-bases: b0-source b0-flow
	@$(B0_MAKE) $(g1_base_pe_tile)
	@$(MAKE) --no-print-directory $(g1_base_reduction) build/cluster/synth.v
	@$(MAKE) --no-print-directory b0-top

# The grade's partitions, then its top on their views
g1-partition-%: g1-flow
	@$(MAKE) --no-print-directory $(G1_ROOT)/$*/routed.rpt $(G1_ROOT)/$*/final.gds $(G1_ROOT)/$*/views/views.done

g1-route: g1-bases g1-flow
	@$(MAKE) --no-print-directory -j 2 g1-partition-pe_tile g1-partition-reduction
	@$(MAKE) --no-print-directory $(G1_TOP)/clock_eco.odb
	@$(MAKE) --no-print-directory $(G1_ROOT)/cluster/routed.rpt $(G1_ROOT)/cluster/final.gds

# Designs and sign-off configurations of the grade, written from revision
# B0's and the reduction partition's
.PHONY: grade-configs grade-configs-check
grade-configs:
	python3 eco/1g/configs.py

grade-configs-check:
	python3 eco/1g/configs.py --check

CI_TARGETS += grade-configs-check

# Views of the grade's top, written against the grade's partitions, one
# session a corner. The final database is a stamp input and no prerequisite,
# so that the views never start the ECO.
$(G1_ROOT)/cluster/views/views.done: FORCE
	$(call stamped,$@,$(G1_ROOT)/cluster/final.odb $(G1_FLOW)/views.tcl $(call g1_common,cluster) $(call g1_views,cluster),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(call g1_command,cluster,views,4) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

# Whole sign-off of the grade's three levels and the own checks on them.
# The partitions run first, because the top's check of its levels reads
# their reports.
G1_CONFIGS := pe_tile_1g reduction_1g cluster_1g
signoff-run-cluster_1g: signoff-run-pe_tile_1g signoff-run-reduction_1g
signoff-release-cluster_1g: signoff-release-pe_tile_1g signoff-release-reduction_1g
SIGNOFF_JOBS_reduction_1g ?= 4

.PHONY: g1-signoff g1-release g1-checks g1-early g1-handoff
g1-signoff:
	@status=0; \
	$(MAKE) --no-print-directory g1-route || status=1; \
	rm -f $(foreach config,$(G1_CONFIGS),build/signoff/$(config).status); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(G1_CONFIGS),signoff-run-$(config)); \
	for config in $(G1_CONFIGS); do \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(G1_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory g1-checks || status=1; \
	exit $$status

g1-release:
	@rm -f $(foreach config,$(G1_CONFIGS),build/signoff-release/$(config).status)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(G1_CONFIGS),signoff-release-$(config))
	@status=0; for config in $(G1_CONFIGS); do \
	  test "$$(cat build/signoff-release/$$config.status 2>/dev/null)" = 0 || { echo "release sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(G1_CONFIGS)) || status=1; \
	exit $$status

# Own checks on the grade's signed-off netlists, with its constraints
G1_CHECK_DIR := build/checks-1g
g1_check_settings = CHECK_DIR=$(G1_CHECK_DIR) FLAT_DIR=$(G1_CHECK_DIR)/flat CHECK_STAGE=final \
  $(foreach level,pe_tile reduction cluster,CHECK_NETLIST_$(level)=build/signoff/$(level)_1g/layout/final.v \
    CHECK_SPEF_$(level)=build/signoff/$(level)_1g/parasitics/%CORNER%.spef) \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt CHECK_CHAINS_cluster=$(G1_TOP)/scan_chains.txt \
  FOUR_STATE_DESIGN=$(B0_SOURCE)/design.json \
  FLAT_SDC_FUNC=constraints/cluster_1g.func.sdc FLAT_SDC_SHIFT=constraints/cluster_1g.shift.sdc

g1-checks: b0-source
	@status=0; \
	$(MAKE) --no-print-directory $(g1_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(g1_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(g1_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_1g/layout/final.v:4 reduction=build/signoff/reduction_1g/layout/final.v:1 cluster=build/signoff/cluster_1g/layout/final.v:1 \
	  --pins $(G1_ROOT)/pe_tile/final.def $(G1_ROOT)/reduction/final.def $(G1_ROOT)/cluster/final.def \
	  --clock-reports $(G1_CHECK_DIR)/flat/func_SS.clock $(G1_CHECK_DIR)/flat/func_FF.clock || status=1; \
	exit $$status

# Early sign-off of the grade's constraints on the synthesized netlists,
# which the grade shares with revision B0 and the base reduction partition
g1_early_input_pe_tile = $(B0_TILE)/synth.v
g1_early_input_reduction = build/reduction/synth.v
g1_early_input_cluster = build/cluster/synth.v

# The three runs go side by side, each with its own log, to keep CI short.
g1-early: b0-synth build/reduction/synth.v build/cluster/synth.v
	@$(foreach level,pe_tile reduction cluster,mkdir -p build/signoff-$(level)_1g-early.logs; \
	  echo "== early sign-off of $(level)_1g on $(g1_early_input_$(level)), log in build/signoff-$(level)_1g-early.logs/run.log"; \
	  ( $(SIGNOFF) run signoff/$(level)_1g.toml --early $(g1_early_input_$(level)) -j $(JOBS) --out build/signoff-$(level)_1g-early \
	    > build/signoff-$(level)_1g-early.logs/run.log 2>&1; echo $$? > build/signoff-$(level)_1g-early.logs/status ) &) wait
	@status=0; for level in pe_tile reduction cluster; do \
	  tail -n 1 build/signoff-$${level}_1g-early.logs/run.log; \
	  test "$$(cat build/signoff-$${level}_1g-early.logs/status 2>/dev/null)" = 0 || status=1; \
	done; exit $$status

CI_TARGETS += g1-early

# Hand-off of the grade: every level's GDS, netlist, abstract, timing views,
# parasitics and the grade's constraints, and the pin order, which must equal
# the base revision's.
g1_handoff_copy = $(subst constraints/$(2).func.sdc constraints/$(2).shift.sdc,constraints/$(2)_1g.func.sdc constraints/$(2)_1g.shift.sdc,$(call handoff_copy,$(1),$(2),$(3)))
g1_pin_levels = $(foreach level,pe_tile reduction cluster,$(level) build/$(level)/final.def $(G1_ROOT)/$(level)/final.def)

g1-handoff: handoff
	@$(MAKE) --no-print-directory g1-route $(G1_ROOT)/cluster/views/views.done
	$(call g1_handoff_copy,$(G1_ROOT)/pe_tile,pe_tile,$(HANDOFF_DIR)/1g/pe_tile)
	$(call g1_handoff_copy,$(G1_ROOT)/reduction,reduction,$(HANDOFF_DIR)/1g/reduction)
	$(call g1_handoff_copy,$(G1_ROOT)/cluster,cluster,$(HANDOFF_DIR)/1g/cluster)
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/1g/base_pin_order.tsv $(HANDOFF_DIR)/1g/pin_order.tsv $(g1_pin_levels)
	cmp $(HANDOFF_DIR)/1g/pin_order.tsv $(HANDOFF_DIR)/a0/pin_order.tsv
	@rm -f $(HANDOFF_DIR)/1g/base_pin_order.tsv
	@echo "The grade's pin order equals the base revision's: $(HANDOFF_DIR)/1g/pin_order.tsv"

# Path classes at the grade's clock, on the signed-off netlists and
# parasitics of revision B0 at 900 MHz and of the grade
.PHONY: g1-classes-before g1-classes-after
g1-classes-before:
	bash eco/1g/path_classes.sh before pe_tile_b0 reduction cluster_b0 | tee $(G1_ROOT)/classes_before.log

g1-classes-after:
	bash eco/1g/path_classes.sh after pe_tile_1g reduction_1g cluster_1g | tee $(G1_ROOT)/classes_after.log

# The grade's partition clock trees, stage by stage, with their insertion at
# SS and FF, to hold them to the partitions' budgets
$(G1_ROOT)/%/clock_tree_ss.txt: $(G1_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< $(G1_FLOW)/clock_tree_report.tcl $(call g1_common,$*),CORNER=ss TREE_REPORT=$@ $(call g1_command,$*,clock_tree_report,4),$(@D)/clock_tree_ss.log,$(PNR_VERSION))
	@grep -h "^insertion" $@

$(G1_ROOT)/%/clock_tree_ff.txt: $(G1_ROOT)/%/final.odb FORCE
	$(call stamped,$@,$< $(G1_FLOW)/clock_tree_report.tcl $(call g1_common,$*),CORNER=ff TREE_REPORT=$@ $(call g1_command,$*,clock_tree_report,4),$(@D)/clock_tree_ff.log,$(PNR_VERSION))
	@grep -h "^insertion" $@

.PHONY: g1-clock-trees
g1-clock-trees: g1-flow
	@$(MAKE) --no-print-directory $(foreach level,pe_tile reduction,$(foreach corner,ss ff,$(G1_ROOT)/$(level)/clock_tree_$(corner).txt))

# Boundary register groups of the v1.0 B0 top, at its own clock and at the
# grade's, and of the grade's top, on their sign-off runs
.PHONY: g1-groups
g1-groups:
	bash eco/1g/west_groups.sh b0 build/b0/cluster/final.def constraints/cluster.func.sdc pe_tile_b0 reduction cluster_b0
	bash eco/1g/west_groups.sh b0_at_1g build/b0/cluster/final.def constraints/cluster_1g.func.sdc pe_tile_b0 reduction cluster_b0
	bash eco/1g/west_groups.sh grade build/1g/cluster/final.def constraints/cluster_1g.func.sdc pe_tile_1g reduction_1g cluster_1g
