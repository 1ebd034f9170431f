# Release 1.5: spare cells in every level of release 1.4's cluster
# (eco/sp/README.rst)
# Each level is its released routed database before fill with clusters of
# spare cells placed into its free sites and their tie nets routed, then
# the flow's fill, extraction, stream and views. The layouts and runs go
# under build/sp.

SP_ROOT := build/sp
SP_TILE := $(SP_ROOT)/pe_tile
SP_REDUCTION := $(SP_ROOT)/reduction
SP_TOP := $(SP_ROOT)/cluster
SP_SCRIPTS := eco/sp/spares.tcl eco/sp/spares.cfg.tcl
SP_THREADS ?= 8
SP_PARTITION_DIRS = pe_tile $(SP_TILE) reduction $(SP_REDUCTION)

# released databases before fill, and the flow scripts that made them
SP_BASE_pe_tile = $(LP_TILE)/clock_eco.odb
SP_BASE_reduction = build/reduction/routed.odb
SP_BASE_cluster = $(LP2_TOP)/routed.odb
SP_FLOW_FROM_pe_tile = $(LP_FLOW)
SP_FLOW_FROM_reduction = flow
SP_FLOW_FROM_cluster = $(LP2_FLOW)
SP_FLOW_MADE_pe_tile = $(LP_FLOW)/copied
SP_FLOW_MADE_cluster = $(LP2_FLOW)/copied

sp_flow = $(SP_ROOT)/flow_$(1)
sp_common = $(call sp_flow,$(1))/common.tcl $(call sp_flow,$(1))/platform.tcl $(call sp_flow,$(1))/$(1).cfg.tcl
sp_views = $(if $(filter cluster,$(1)),$(foreach block,pe_tile reduction,$(foreach file,$(block).lef $(block)_ss.lib $(block)_tt.lib $(block)_ff.lib,$(SP_ROOT)/$(block)/views/$(file))))
sp_gds = $(if $(filter cluster,$(1)),$(SP_TILE)/final.gds $(SP_REDUCTION)/final.gds)
sp_setting = LEVEL=$(1) BUILD_DIR=$(SP_ROOT)/$(1) PARTITION_DIRS="$(SP_PARTITION_DIRS)"
sp_command = $(call sp_setting,$(1)) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(SP_THREADS)) $(call sp_flow,$(1))/$(2).tcl

.NOTINTERMEDIATE: $(SP_ROOT)/%/spares.odb $(SP_ROOT)/%/final.odb $(SP_ROOT)/%/final.gds $(SP_ROOT)/%/routed.rpt

# $(call sp_level,LEVEL)
define sp_level
# Copy the flow scripts that made the level and add the spares' own.
$(call sp_flow,$(1))/copied: FORCE
	$$(if $$(SP_FLOW_MADE_$(1)),@$$(MAKE) --no-print-directory $$(SP_FLOW_MADE_$(1)))
	$$(call stamped,$$@,$$(sort $$(shell find flow -type f)) $$(shell find $$(SP_FLOW_FROM_$(1)) -type f) $(SP_SCRIPTS),rm -rf $(call sp_flow,$(1)) && mkdir -p $(SP_ROOT) && cp -r $$(SP_FLOW_FROM_$(1)) $(call sp_flow,$(1)) && rm -f $(call sp_flow,$(1))/copied $(call sp_flow,$(1))/copied.sha256 && cp $(SP_SCRIPTS) $(call sp_flow,$(1))/ && touch $$@,$(SP_ROOT)/flow_$(1).log,)

# Place, tie and route the spares on the released level.
$(SP_ROOT)/$(1)/spares.odb: $(call sp_flow,$(1))/copied $(call sp_views,$(1)) FORCE
	$$(call stamped,$$@,$$(SP_BASE_$(1)) $(addprefix $(call sp_flow,$(1))/,spares.tcl spares.cfg.tcl) $(call sp_common,$(1)) $(call sp_views,$(1)),SPARE_BASE=$$(SP_BASE_$(1)) $(call sp_command,$(1),spares),$$(@D)/spares.log,$(PNR_VERSION))
	@cat $$(@D)/spares.rpt

# fill, extraction and report
$(SP_ROOT)/$(1)/final.odb: $(SP_ROOT)/$(1)/spares.odb FORCE
	$$(call stamped,$$@,$$< $(call sp_common,$(1)),FINISH_STAGE=spares $(call sp_command,$(1),finish),$$(@D)/finish.log,$(PNR_VERSION))

$(SP_ROOT)/$(1)/final.def $(SP_ROOT)/$(1)/final.v: $(SP_ROOT)/$(1)/final.odb
	@test -f $$@

$(SP_ROOT)/$(1)/routed.rpt: $(SP_ROOT)/$(1)/final.odb FORCE
	$$(call stamped,$$@,$$< $(call sp_common,$(1)) $(call sp_views,$(1)),$(call sp_command,$(1),report_routed),$$(@D)/report_routed.log,$(PNR_VERSION))
	@cat $$@

$(SP_ROOT)/$(1)/final.spef: $(SP_ROOT)/$(1)/routed.rpt
	@test -f $$@

# GDS with the cells' and partitions' own layouts
$(SP_ROOT)/$(1)/final.gds: $(SP_ROOT)/$(1)/final.def FORCE
	$$(call stamped,$$@,$$< eco/b0/top_stream.tcl flow/stream_gds.py flow/platform.tcl flow/$(1).cfg.tcl $(call sp_gds,$(1)) $(call sp_views,$(1)),$(call sp_setting,$(1)) timeout 900 tclsh eco/b0/top_stream.tcl,$$(@D)/stream.log,$(KLAYOUT_VERSION))

# abstract and timing views, one session a corner
$(SP_ROOT)/$(1)/views/views.done: $(SP_ROOT)/$(1)/final.odb FORCE
	$$(call stamped,$$@,$$< $(call sp_common,$(1)) $(call sp_flow,$(1))/views.tcl $(call sp_views,$(1)),mkdir -p $$(@D) && $$(foreach corner,ss tt ff,CORNER=$$(corner) $(call sp_command,$(1),views) &&) touch $$@,$$(@D)/views.log,$(PNR_VERSION))
endef

$(foreach level,pe_tile reduction cluster,$(eval $(call sp_level,$(level))))

# The partitions' views are made by their own rule.
$(foreach block,pe_tile reduction,$(foreach file,$(block).lef $(block)_ss.lib $(block)_tt.lib $(block)_ff.lib,$(SP_ROOT)/$(block)/views/$(file))): $(SP_ROOT)/%: $(SP_ROOT)/$$(firstword $$(subst /, ,$$*))/views/views.done
	@test -f $@

.PHONY: sp-bases sp-partitions sp-top sp-layouts
# The released levels that the spares go into
sp-bases:
	@$(MAKE) --no-print-directory lp-views
	@$(MAKE) --no-print-directory route-reduction
	@$(MAKE) --no-print-directory lp2-top

# Each partition, then the top on the partitions' new views
sp-partitions:
	@$(MAKE) --no-print-directory $(foreach level,pe_tile reduction,$(SP_ROOT)/$(level)/routed.rpt $(SP_ROOT)/$(level)/final.gds $(SP_ROOT)/$(level)/views/views.done)

sp-top: sp-partitions
	@$(MAKE) --no-print-directory $(SP_TOP)/routed.rpt $(SP_TOP)/final.gds

sp-layouts: sp-bases
	@$(MAKE) --no-print-directory sp-top

# Configurations, written from the released ones
.PHONY: sp-configs sp-configs-check
sp-configs:
	python3 eco/sp/configs.py

sp-configs-check:
	python3 eco/sp/configs.py --check

CI_TARGETS += sp-configs-check

# Whole sign-off of the release's three levels and the own checks. The top's
# check of its levels reads the partitions' runs, which go first.
SP_CONFIGS := pe_tile_sp reduction_sp cluster_sp
signoff-run-cluster_sp: signoff-run-pe_tile_sp signoff-run-reduction_sp
signoff-release-cluster_sp: signoff-release-pe_tile_sp signoff-release-reduction_sp

.PHONY: sp-signoff sp-release sp-checks sp-handoff sp-scan-reject
sp-signoff:
	@status=0; \
	$(MAKE) --no-print-directory sp-layouts || status=1; \
	rm -f $(foreach config,$(SP_CONFIGS),build/signoff/$(config).status); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(SP_CONFIGS),signoff-run-$(config)); \
	for config in $(SP_CONFIGS); do \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(SP_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory sp-checks || status=1; \
	exit $$status

sp-release:
	@rm -f $(foreach config,$(SP_CONFIGS),build/signoff-release/$(config).status)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(SP_CONFIGS),signoff-release-$(config))
	@status=0; for config in $(SP_CONFIGS); do \
	  test "$$(cat build/signoff-release/$$config.status 2>/dev/null)" = 0 || { echo "release sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(SP_CONFIGS)) || status=1; \
	exit $$status

# Own checks on the release's signed-off netlists. The scan check counts
# every flip-flop outside the chains against the spares' prefix.
SP_CHECK_DIR := build/checks-sp
sp_check_settings = CHECK_DIR=$(SP_CHECK_DIR) FLAT_DIR=$(SP_CHECK_DIR)/flat CHECK_STAGE=final \
  CHECK_NETLIST_pe_tile=build/signoff/pe_tile_sp/layout/final.v \
  CHECK_SPEF_pe_tile=build/signoff/pe_tile_sp/parasitics/%CORNER%.spef \
  CHECK_NETLIST_reduction=build/signoff/reduction_sp/layout/final.v \
  CHECK_SPEF_reduction=build/signoff/reduction_sp/parasitics/%CORNER%.spef \
  CHECK_NETLIST_cluster=build/signoff/cluster_sp/layout/final.v \
  CHECK_SPEF_cluster=build/signoff/cluster_sp/parasitics/%CORNER%.spef \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt \
  CHECK_CHAINS_cluster=$(LP2_BASE)/cluster/scan_chains.txt \
  SCAN_SPARE_PREFIX=spare_ \
  FOUR_STATE_DESIGN=$(LP_SOURCE)/design.json

sp-checks: lp-source
	@status=0; \
	$(MAKE) --no-print-directory $(sp_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(sp_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(sp_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_sp/layout/final.v:4 reduction=build/signoff/reduction_sp/layout/final.v:1 cluster=build/signoff/cluster_sp/layout/final.v:1 \
	  --pins $(SP_TILE)/final.def $(SP_REDUCTION)/final.def $(SP_TOP)/final.def \
	  --clock-reports $(SP_CHECK_DIR)/flat/func_SS.clock $(SP_CHECK_DIR)/flat/func_FF.clock || status=1; \
	$(MAKE) --no-print-directory lp-clock-check || status=1; \
	$(MAKE) --no-print-directory sp-scan-reject || status=1; \
	exit $$status

# The scan check on copies of the release's reduction partition with one
# spare flip-flop renamed out of the spares' prefix, and with one given a
# load as a change would, each of which it must refuse
SP_SCAN_REJECT := $(SP_CHECK_DIR)/scan_reject
sp-scan-reject:
	@$(MAKE) --no-print-directory CHECK_DIR=$(SP_CHECK_DIR) $(SP_CHECK_DIR)/models/cells.v
	@rm -rf $(SP_SCAN_REJECT) && mkdir -p $(SP_SCAN_REJECT)
	@for mode in rename use; do \
	  python3 tests/cases/scan_shift_spare_reject/rename_spare.py $$mode build/signoff/reduction_sp/layout/final.v $(SP_SCAN_REJECT)/$$mode.v || exit 1; \
	  echo "Running the scan check on the $$mode copy, log in $(SP_SCAN_REJECT)/$$mode.log"; \
	  if python3 checks/scan_shift.py --level reduction --netlist $(SP_SCAN_REJECT)/$$mode.v \
	      --chains build/reduction/scan_chains.txt:1 --models $(SP_CHECK_DIR)/models/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	      --work $(SP_SCAN_REJECT)/$$mode --spare-prefix spare_ > $(SP_SCAN_REJECT)/$$mode.log 2>&1; then \
	    echo "FAIL the scan check passed a flip-flop outside the chains ($$mode)"; exit 1; \
	  fi; \
	  grep -E "^FAIL .* holds [0-9]+ flip-flops besides spares and its chains" $(SP_SCAN_REJECT)/$$mode.log \
	    || { echo "FAIL the check did not name the flip-flop count ($$mode)"; tail -n 20 $(SP_SCAN_REJECT)/$$mode.log; exit 1; }; \
	done
	@echo "PASS the scan check refused a flip-flop outside the chains and the unused spares as it must"

# Hand-off of the release: every level's GDS, netlist, abstract, timing
# views, parasitics and spare list, and the pin order, which must equal the
# base revision's
sp-handoff: handoff
	@$(MAKE) --no-print-directory sp-layouts $(SP_TOP)/views/views.done
	@rm -rf $(HANDOFF_DIR)/sp && mkdir -p $(HANDOFF_DIR)/sp
	$(call handoff_copy,$(SP_TILE),pe_tile,$(HANDOFF_DIR)/sp/pe_tile)
	$(call handoff_copy,$(SP_REDUCTION),reduction,$(HANDOFF_DIR)/sp/reduction)
	$(call handoff_copy,$(SP_TOP),cluster,$(HANDOFF_DIR)/sp/cluster)
	for level in pe_tile reduction cluster; do cp $(SP_ROOT)/$$level/spares.tsv $(SP_ROOT)/$$level/spares.rpt $(HANDOFF_DIR)/sp/$$level/; done
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/sp/base_pin_order.tsv $(HANDOFF_DIR)/sp/pin_order.tsv \
	  pe_tile build/pe_tile/final.def $(SP_TILE)/final.def \
	  reduction build/reduction/final.def $(SP_REDUCTION)/final.def \
	  cluster build/cluster/final.def $(SP_TOP)/final.def
	cmp $(HANDOFF_DIR)/sp/pin_order.tsv $(HANDOFF_DIR)/a0/pin_order.tsv
	@rm -f $(HANDOFF_DIR)/sp/base_pin_order.tsv
	@echo "The release's pin order equals the base revision's: $(HANDOFF_DIR)/sp/pin_order.tsv"

# The tile's clock tree at SS and FF, against the partition's insertion budget
$(foreach corner,ss ff,$(SP_TILE)/clock_tree_$(corner).txt): $(SP_TILE)/clock_tree_%.txt: $(SP_TILE)/final.odb FORCE
	$(call stamped,$@,$< $(call sp_common,pe_tile) $(call sp_flow,pe_tile)/clock_tree_report.tcl,CORNER=$* TREE_REPORT=$@ $(call sp_command,pe_tile,clock_tree_report),$(@D)/clock_tree_$*.log,$(PNR_VERSION))
	@grep -h "^insertion" $@

.PHONY: sp-clock-trees
sp-clock-trees:
	@$(MAKE) --no-print-directory $(SP_TILE)/clock_tree_ss.txt $(SP_TILE)/clock_tree_ff.txt
