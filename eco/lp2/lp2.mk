# Release 1.4: release 1.3's cluster with its top laid out again
# (eco/lp2/README.rst). The top runs through the flow from the synthesized
# top netlist in a folder of its own, with release 1.3's tiles and the A0
# reduction partition as released; the routed ECO, the clock balance, fill
# and extraction of the B0 top follow (eco/b0/top.mk).

LP2_ROOT ?= build/lp2
LP2_FLOW := $(LP2_ROOT)/flow
LP2_BASE := $(LP2_ROOT)/base
LP2_TOP := $(LP2_ROOT)/cluster
LP2_SETTINGS ?= eco/lp2/cluster.cfg.tcl
LP2_SCRIPTS := eco/lp2/scan_order.tcl
LP2_PARTITION_DIRS = pe_tile $(LP_TILE) reduction build/reduction
LP2_MAKE = $(MAKE) --no-print-directory FLOW_ROOT=$(LP2_BASE) LP2_ROOT=$(LP2_ROOT) LP2_SETTINGS=$(LP2_SETTINGS)

.PHONY: lp2-flow lp2-route lp2-top lp2-layouts

# Copy the layout scripts and put the release's top settings behind the
# top's own.
$(LP2_FLOW)/copied: FORCE
	$(call stamped,$@,$(sort $(shell find flow -type f)) $(LP2_SETTINGS) $(LP2_SCRIPTS),rm -rf $(LP2_FLOW) && mkdir -p $(LP2_ROOT) && cp -r flow $(LP2_FLOW) && cat $(LP2_SETTINGS) >> $(LP2_FLOW)/cluster.cfg.tcl && cp $(LP2_SCRIPTS) $(LP2_FLOW)/ && touch $@,$(LP2_ROOT)/flow.log,)

lp2-flow: $(LP2_FLOW)/copied

# Settings of the release's flow, which runs with FLOW_ROOT at the base
# folder: the copied scripts, the released partitions' views and layouts
ifeq ($(FLOW_ROOT),$(LP2_BASE))
lp2_partition_dir = $(if $(filter pe_tile,$(1)),$(LP_TILE),build/$(1))
flow_common = $(LP2_FLOW)/common.tcl $(LP2_FLOW)/platform.tcl $(LP2_FLOW)/$(1).cfg.tcl $(addprefix $(LP2_FLOW)/,$(notdir $(LP2_SCRIPTS)))
stage_command = $(call build_dir_setting,$(1))PARTITION_DIRS="$(LP2_PARTITION_DIRS)" LEVEL=$(1) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_$(1))) $(LP2_FLOW)/$(2).tcl
view_files = $(foreach file,$(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib,$(call lp2_partition_dir,$(1))/views/$(file))
partition_layouts = $(foreach block,$(PARTITIONS),$(call lp2_partition_dir,$(block))/final.v $(call lp2_partition_dir,$(block))/final.spef)
partition_gds = $(if $(filter cluster,$(1)),$(foreach block,$(PARTITIONS),$(call lp2_partition_dir,$(block))/final.gds))

# The top's netlist is the one that every revision shares.
$(LP2_BASE)/cluster/synth.v: FORCE
	$(call stamped,$@,build/cluster/synth.v,cp build/cluster/synth.v $@,$(@D)/synth.log,)
endif

# The routed top from the flow, with its clock balanced against the released
# partitions
lp2-route: lp-views lp2-flow
	@$(MAKE) --no-print-directory build/cluster/synth.v
	@$(LP2_MAKE) $(LP2_BASE)/cluster/clock_eco.odb

# Then the routed ECO, which repairs hold once the clock stands, fill,
# extraction and stream, with the copied scripts (eco/b0/top.mk)
lp2_top_settings = B0_TOP_BASE=$(LP2_BASE)/cluster B0_TOP_STAGE=clock_eco B0_TOP_BALANCE=0 B0_TOP_TILE=$(LP_TILE) \
  B0_TOP_DIR=$(LP2_TOP) B0_TOP_FLOW=$(LP2_FLOW)

lp2-top: lp2-route
	@$(MAKE) --no-print-directory $(lp2_top_settings) b0-top-eco

lp2-layouts: lp2-top

# Configuration, written from release 1.3's
.PHONY: lp2-configs lp2-configs-check
lp2-configs:
	python3 eco/lp2/configs.py

lp2-configs-check:
	python3 eco/lp2/configs.py --check

CI_TARGETS += lp2-configs-check

# Early sign-off of the release's top on the synthesized top netlist, which
# CI runs
.PHONY: lp2-early
lp2-early: build/cluster/synth.v
	$(SIGNOFF) run signoff/cluster_lp2.toml --early build/cluster/synth.v -j $(JOBS) --out build/signoff-cluster_lp2-early

CI_TARGETS += lp2-early

# Whole sign-off of the release's top and the own checks on it. The top's
# check of its levels reads the runs of release 1.3's tile and of the
# reduction partition, which make lp-signoff and make signoff leave.
signoff-run-cluster_lp2: signoff-run-pe_tile_lp
signoff-release-cluster_lp2: signoff-release-pe_tile_lp

.PHONY: lp2-signoff lp2-release lp2-checks lp2-handoff
lp2-signoff:
	@for config in pe_tile_lp reduction; do \
	  test -f build/signoff/$$config/report.json \
	    || { echo "no sign-off run of $$config: run make signoff and make lp-signoff first, whose runs the top's levels check reads"; exit 1; }; \
	done
	@status=0; \
	$(MAKE) --no-print-directory lp2-layouts || status=1; \
	rm -f build/signoff/cluster_lp2.status; \
	$(SIGNOFF) run signoff/cluster_lp2.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/cluster_lp2 > build/signoff/cluster_lp2.log 2>&1; \
	echo $$? > build/signoff/cluster_lp2.status; tail -n 1 build/signoff/cluster_lp2.log; \
	test "$$(cat build/signoff/cluster_lp2.status)" = 0 || { echo "sign-off of cluster_lp2 did not pass"; status=1; }; \
	$(MAKE) --no-print-directory -k $(call layout_checks,cluster_lp2) || status=1; \
	$(MAKE) --no-print-directory lp2-checks || status=1; \
	exit $$status

lp2-release:
	@mkdir -p build/signoff-release
	@rm -f build/signoff-release/cluster_lp2.status
	@$(SIGNOFF) run signoff/cluster_lp2.toml --release -j $(SIGNOFF_JOBS) --out build/signoff-release/cluster_lp2 > build/signoff-release/cluster_lp2.log 2>&1; \
	  echo $$? > build/signoff-release/cluster_lp2.status; tail -n 1 build/signoff-release/cluster_lp2.log
	@status=0; \
	test "$$(cat build/signoff-release/cluster_lp2.status)" = 0 || { echo "release sign-off of cluster_lp2 did not pass"; status=1; }; \
	$(MAKE) --no-print-directory -k $(call layout_checks,cluster_lp2) || status=1; \
	exit $$status

# Own checks on the release's signed-off netlists: release 1.3's tile in the
# new top, with the A0 reduction partition, and the macro clock check
LP2_CHECK_DIR := build/checks-lp2
lp2_check_settings = CHECK_DIR=$(LP2_CHECK_DIR) FLAT_DIR=$(LP2_CHECK_DIR)/flat CHECK_STAGE=final \
  CHECK_NETLIST_pe_tile=build/signoff/pe_tile_lp/layout/final.v \
  CHECK_SPEF_pe_tile=build/signoff/pe_tile_lp/parasitics/%CORNER%.spef \
  CHECK_NETLIST_cluster=build/signoff/cluster_lp2/layout/final.v \
  CHECK_SPEF_cluster=build/signoff/cluster_lp2/parasitics/%CORNER%.spef \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt \
  CHECK_CHAINS_cluster=$(LP2_BASE)/cluster/scan_chains.txt \
  FOUR_STATE_DESIGN=$(LP_SOURCE)/design.json

lp2-checks: lp-source
	@status=0; \
	$(MAKE) --no-print-directory $(lp2_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(lp2_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(lp2_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_lp/layout/final.v:4 reduction=build/signoff/reduction/layout/final.v:1 cluster=build/signoff/cluster_lp2/layout/final.v:1 \
	  --pins $(LP_TILE)/final.def build/reduction/final.def $(LP2_TOP)/final.def \
	  --clock-reports $(LP2_CHECK_DIR)/flat/func_SS.clock $(LP2_CHECK_DIR)/flat/func_FF.clock || status=1; \
	$(MAKE) --no-print-directory lp-clock-check || status=1; \
	exit $$status

# Hand-off of the release: release 1.3's tile and the reduction partition as
# released, the new top's GDS, netlist, abstract, timing views and
# parasitics, and the pin order, which must equal the base revision's
lp2_views_command = LEVEL=cluster BUILD_DIR=$(LP2_TOP) PARTITION_DIRS="$(LP2_PARTITION_DIRS)" \
  timeout 3600 $(call pnr_with_threads,$(LP_HANDOFF_THREADS)) flow/views.tcl

$(LP2_TOP)/views/views.done: FORCE
	$(call stamped,$@,$(LP2_TOP)/final.odb flow/views.tcl flow/common.tcl flow/platform.tcl flow/cluster.cfg.tcl $(lp_top_views),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(lp2_views_command) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

lp2-handoff: lp-handoff
	@$(MAKE) --no-print-directory lp2-top $(LP2_TOP)/views/views.done
	@rm -rf $(HANDOFF_DIR)/lp2 && mkdir -p $(HANDOFF_DIR)/lp2
	cp -r $(HANDOFF_DIR)/lp/pe_tile $(HANDOFF_DIR)/lp/reduction $(HANDOFF_DIR)/lp2/
	$(call handoff_copy,$(LP2_TOP),cluster,$(HANDOFF_DIR)/lp2/cluster)
	@printf '%s\n' "Partitions of release 1.4" "" \
	  "Release 1.4 lays out only the top again. Its PE tile is release 1.3's and" \
	  "its reduction partition that of revisions A0 and B0: every file in" \
	  "pe_tile and reduction is a copy of the same file in lp." > $(HANDOFF_DIR)/lp2/README
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/lp2/base_pin_order.tsv $(HANDOFF_DIR)/lp2/pin_order.tsv \
	  pe_tile build/pe_tile/final.def $(LP_TILE)/final.def \
	  reduction build/reduction/final.def build/reduction/final.def \
	  cluster build/cluster/final.def $(LP2_TOP)/final.def
	cmp $(HANDOFF_DIR)/lp2/pin_order.tsv $(HANDOFF_DIR)/a0/pin_order.tsv
	@rm -f $(HANDOFF_DIR)/lp2/base_pin_order.tsv
	@echo "The release's pin order equals the base revision's: $(HANDOFF_DIR)/lp2/pin_order.tsv"

# The hold buffers and clock tree of a routed top, traced to their paths
-include eco/lp2/trace.mk
