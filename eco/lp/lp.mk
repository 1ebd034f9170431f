# Release 1.3: revision B0 with each SRAM clocked only in the cycles that
# access it (eco/lp/README.rst)
# The sources are B0's patched copy with the patch of this folder applied
# on top; the layouts and runs go under build/lp.

LP_ROOT := build/lp
LP_SOURCE := $(LP_ROOT)/src
LP_FLOW := $(LP_ROOT)/flow
LP_TILE := $(LP_ROOT)/pe_tile
LP_TOP := $(LP_ROOT)/cluster
LP_PATCHES := eco/lp/rtl.patch
LP_MAKE = $(MAKE) --no-print-directory FLOW_ROOT=$(LP_ROOT) SRC_ROOT=$(LP_SOURCE)

.PHONY: lp-source lp-flow lp-synth lp-equiv lp-test

# Copy B0's patched sources and apply the patch of this folder.
$(LP_SOURCE)/patched: FORCE
	@$(MAKE) --no-print-directory $(B0_SOURCE)/patched
	$(call stamped,$@,$(LP_PATCHES) $(B0_PATCHES) $(B0_BASE),rm -rf $(LP_SOURCE) && mkdir -p $(LP_ROOT) && cp -r $(B0_SOURCE) $(LP_SOURCE) && rm -f $(LP_SOURCE)/patched $(LP_SOURCE)/patched.sha256 && for file in $(LP_PATCHES); do patch -p1 -s -d $(LP_SOURCE) < $$file || exit 1; done && touch $@,$(LP_ROOT)/patch.log,)

lp-source: $(LP_SOURCE)/patched

# The locked testbench on the derivative's RTL
lp-test: lp-source
	BENCH_BUILD=$(CURDIR)/$(LP_ROOT)/bench bash $(LP_SOURCE)/tb/run_bench.sh

# Copy B0's layout scripts and put the release's tile settings behind them.
LP_TILE_SCRIPTS := eco/lp/tile_gates.tcl
$(LP_FLOW)/copied: FORCE
	@$(MAKE) --no-print-directory $(B0_FLOW)/copied
	$(call stamped,$@,$(sort $(shell find flow -type f)) eco/b0/pe_tile.cfg.tcl $(B0_TILE_SCRIPTS) eco/lp/pe_tile.cfg.tcl $(LP_TILE_SCRIPTS),rm -rf $(LP_FLOW) && cp -r $(B0_FLOW) $(LP_FLOW) && rm -f $(LP_FLOW)/copied $(LP_FLOW)/copied.sha256 && cat eco/lp/pe_tile.cfg.tcl >> $(LP_FLOW)/pe_tile.cfg.tcl && cp $(LP_TILE_SCRIPTS) $(LP_FLOW)/ && touch $@,$(LP_ROOT)/flow.log,)

lp-flow: $(LP_FLOW)/copied

# Settings of the release's make, which runs with FLOW_ROOT at build/lp
# Synthesis keeps B0's settings, and the stages after the gates run the
# copied scripts.
ifeq ($(FLOW_ROOT),$(LP_ROOT))
SYNTH := SRAM_PATH_RESERVE=0 $(SYNTH)
flow_common = $(LP_FLOW)/common.tcl $(LP_FLOW)/platform.tcl $(LP_FLOW)/$(1).cfg.tcl $(LP_FLOW)/tile_tree.tcl
stage_command = $(call build_dir_setting,$(1))LEVEL=$(1) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_$(1))) $(LP_FLOW)/$(2).tcl
BALANCED_LEVELS += pe_tile
endif

lp-synth: lp-source
	@$(LP_MAKE) $(LP_TILE)/synth.v

lp-equiv: lp-synth
	@$(LP_MAKE) $(LP_TILE)/equiv.pass

# The release's tile
# A clock gate takes the place of each SRAM's own leaf buffer on the routed
# B0 tile after its clock trim (tile_gates.tcl), so that the registers' tree,
# placement and wires stay B0's. The B0 database is read as it stands and
# never rebuilt from here.
lp_tile_command = BUILD_DIR=$(LP_TILE) LEVEL=pe_tile timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_pe_tile)) $(LP_FLOW)/$(1).tcl

$(LP_TILE)/clock_eco.odb: FORCE
	$(call stamped,$@,$(B0_TILE)/clock_eco.odb $(LP_FLOW)/tile_gates.tcl $(LP_FLOW)/clock_edits.tcl $(call flow_common,pe_tile),GATE_BASE=$(B0_TILE)/clock_eco.odb $(call lp_tile_command,tile_gates),$(@D)/tile_gates.log,$(PNR_VERSION))
	@grep -h "^tile gates" $(@D)/tile_gates.log

# B0's routed tile, then the gates, fill, report, stream and views
.PHONY: lp-tile-base lp-route lp-views
lp-tile-base: b0-source b0-flow
	@$(B0_MAKE) $(B0_TILE)/clock_eco.odb

lp-route: lp-source lp-flow lp-tile-base
	@$(LP_MAKE) $(LP_TILE)/routed.rpt $(LP_TILE)/final.gds


# The release's abstract must match B0's.
$(LP_TILE)/views/lef_match.rpt: $(LP_TILE)/views/views.done $(B0_TILE)/views/pe_tile.lef eco/b0/lef_match.tcl
	@echo "Comparing the release's abstract with B0's, report in $@"
	@tclsh eco/b0/lef_match.tcl $(B0_TILE)/views/pe_tile.lef $(LP_TILE)/views/pe_tile.lef > $@.tmp 2>&1 \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

lp-views: lp-route
	@$(LP_MAKE) $(LP_TILE)/views/views.done $(LP_TILE)/views/lef_match.rpt

# The release's top
# B0's routed top, before its clock balance, takes the release's tile views:
# the routed ECO repairs it, the clock balance runs against the release's
# tiles, and fill and extraction follow, with the rules of the B0 top
# (eco/b0/top.mk).
lp_top_settings = B0_TOP_BASE=$(B0_ROOT)/cluster B0_TOP_STAGE=routed B0_TOP_TILE=$(LP_TILE) B0_TOP_DIR=$(LP_TOP)

.PHONY: lp-top lp-top-eco
lp-top-eco:
	@$(MAKE) --no-print-directory $(lp_top_settings) b0-top-eco

lp-top: lp-views
	@$(MAKE) --no-print-directory b0-top
	@$(MAKE) --no-print-directory lp-top-eco

# The macro clock check of the release, and B0's access counts
include checks/macro_clocks.mk

CI_TARGETS += lp-clock-check lp-clock-reject

# Designs and sign-off configurations of the release, written from B0's
.PHONY: lp-configs lp-configs-check
lp-configs:
	python3 eco/lp/configs.py

lp-configs-check:
	python3 eco/lp/configs.py --check

CI_TARGETS += lp-configs-check

# Bench sign-off of the release's tile, and synthesis, equivalence and early
# sign-off of the release on the synthesized netlists: the tile's own, and
# the top's, which the release shares with both revisions
.PHONY: lp-bench lp-early
lp-bench: lp-source
	$(SIGNOFF) run signoff/pe_tile_lp.toml --only lock,design,bench -j $(JOBS) --out build/signoff-pe_tile_lp-bench

lp_early_input_pe_tile = $(LP_TILE)/synth.v
lp_early_input_cluster = build/cluster/synth.v

lp-early: lp-synth build/cluster/synth.v
	@status=0; \
	$(foreach level,pe_tile cluster,echo "== early sign-off of $(level)_lp on $(lp_early_input_$(level))"; \
	  $(SIGNOFF) run signoff/$(level)_lp.toml --early $(lp_early_input_$(level)) -j $(JOBS) --out build/signoff-$(level)_lp-early || status=1;) \
	exit $$status

CI_TARGETS += lp-bench lp-equiv lp-early

# Whole sign-off of the release's two levels and the own checks on them.
# The tile runs first, because the top's check of its levels reads its
# report. The reduction partition is B0's, and the top's check reads its run
# of make signoff.
LP_CONFIGS := pe_tile_lp cluster_lp
signoff-run-cluster_lp: signoff-run-pe_tile_lp
signoff-release-cluster_lp: signoff-release-pe_tile_lp

.PHONY: lp-signoff lp-release lp-checks lp-handoff lp-layouts
# The tile's sign-off reads its synthesized netlist, which the gate ECO on
# B0's routed tile does not need, so the layouts bring it up to date too.
lp-layouts: lp-top
	@$(MAKE) --no-print-directory lp-equiv

lp-signoff:
	@test -f build/signoff/reduction/report.json \
	  || { echo "no sign-off run of the reduction partition: run make signoff first, whose run the top's levels check reads"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory lp-layouts || status=1; \
	rm -f $(foreach config,$(LP_CONFIGS),build/signoff/$(config).status); \
	$(MAKE) --no-print-directory $(foreach config,$(LP_CONFIGS),signoff-run-$(config)); \
	for config in $(LP_CONFIGS); do \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(LP_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status

lp-release:
	@rm -f $(foreach config,$(LP_CONFIGS),build/signoff-release/$(config).status)
	@$(MAKE) --no-print-directory $(foreach config,$(LP_CONFIGS),signoff-release-$(config))
	@status=0; for config in $(LP_CONFIGS); do \
	  test "$$(cat build/signoff-release/$$config.status 2>/dev/null)" = 0 || { echo "release sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(LP_CONFIGS)) || status=1; \
	exit $$status

# Own checks on the release's signed-off netlists: its tile in B0's top,
# with the A0 reduction partition, and its macro clock check
LP_CHECK_DIR := build/checks-lp
lp_check_settings = CHECK_DIR=$(LP_CHECK_DIR) FLAT_DIR=$(LP_CHECK_DIR)/flat CHECK_STAGE=final \
  CHECK_NETLIST_pe_tile=build/signoff/pe_tile_lp/layout/final.v \
  CHECK_SPEF_pe_tile=build/signoff/pe_tile_lp/parasitics/%CORNER%.spef \
  CHECK_NETLIST_cluster=build/signoff/cluster_lp/layout/final.v \
  CHECK_SPEF_cluster=build/signoff/cluster_lp/parasitics/%CORNER%.spef \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt \
  FOUR_STATE_DESIGN=$(LP_SOURCE)/design.json

lp-checks: lp-source
	@status=0; \
	$(MAKE) --no-print-directory $(lp_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(lp_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(lp_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_lp/layout/final.v:4 reduction=build/signoff/reduction/layout/final.v:1 cluster=build/signoff/cluster_lp/layout/final.v:1 \
	  --pins $(LP_TILE)/final.def build/reduction/final.def $(LP_TOP)/final.def \
	  --clock-reports $(LP_CHECK_DIR)/flat/func_SS.clock $(LP_CHECK_DIR)/flat/func_FF.clock || status=1; \
	$(MAKE) --no-print-directory lp-clock-check || status=1; \
	$(MAKE) --no-print-directory lp-scan-reject || status=1; \
	exit $$status

# The scan check on a copy of the release's signed-off tile with one SRAM
# gate's test enable tied low, where that macro alone must fail
LP_SCAN_REJECT := build/checks-lp/scan_reject
lp_scan_reject_netlist = build/signoff/pe_tile_lp/layout/final.v

.PHONY: lp-scan-reject
lp-scan-reject:
	@$(MAKE) --no-print-directory CHECK_DIR=build/checks-lp build/checks-lp/models/cells.v
	@rm -rf $(LP_SCAN_REJECT) && mkdir -p $(LP_SCAN_REJECT)
	python3 tests/cases/scan_shift_macro_reject/gate_without_test_enable.py --gate u_omem2.u_gate.u_icg \
	  $(lp_scan_reject_netlist) $(LP_SCAN_REJECT)/pe_tile.v
	@echo "Running the scan check on the copy, log in $(LP_SCAN_REJECT)/check.log"
	@if python3 checks/scan_shift.py --level pe_tile --netlist $(LP_SCAN_REJECT)/pe_tile.v \
	    --chains $(B0_TILE)/scan_chains.txt:1 --models build/checks-lp/models/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	    --work $(LP_SCAN_REJECT) > $(LP_SCAN_REJECT)/check.log 2>&1; then \
	  echo "FAIL the scan check passed a gate without its test enable"; exit 1; \
	fi
	@grep -q "^SCAN SHIFT PASS" $(LP_SCAN_REJECT)/check.log || { echo "FAIL the chains did not pass on the copy"; tail -n 20 $(LP_SCAN_REJECT)/check.log; exit 1; }
	@grep -E "^FAIL scan_shift_tb.dut.u_omem2.u_macro: [0-9]+ rising clock edges in [0-9]+ shift cycles" $(LP_SCAN_REJECT)/check.log \
	  || { echo "FAIL the check did not name the macro behind the gate"; tail -n 20 $(LP_SCAN_REJECT)/check.log; exit 1; }
	@! grep -E "^FAIL .*u_(cmem[01]|omem[013])\.u_macro" $(LP_SCAN_REJECT)/check.log \
	  || { echo "FAIL the check faulted a macro whose gate is intact"; exit 1; }
	@echo "PASS the scan check failed on the gate without its test enable as it must"

# The release's tile clock tree, against the partition's insertion budget
.PHONY: lp-clock-trees
lp-clock-trees: lp-flow
	@$(LP_MAKE) $(LP_TILE)/clock_tree_ss.txt $(LP_TILE)/clock_tree_ff.txt

# Hand-off of the release: the tile's and top's GDS, netlist, abstract,
# timing views and parasitics with B0's constraints, and the pin order,
# which must equal the base revision's
LP_HANDOFF_THREADS ?= 4
lp_top_views = $(foreach corner,ss tt ff,$(LP_TILE)/views/pe_tile_$(corner).lib build/reduction/views/reduction_$(corner).lib) \
  $(LP_TILE)/views/pe_tile.lef build/reduction/views/reduction.lef
lp_views_command = LEVEL=cluster BUILD_DIR=$(LP_TOP) PARTITION_DIRS="pe_tile $(LP_TILE) reduction build/reduction" \
  timeout 3600 $(call pnr_with_threads,$(LP_HANDOFF_THREADS)) flow/views.tcl

# Write the release top's views, one session a corner. The final database is
# a stamp input and no prerequisite, so that the views never start the ECO.
$(LP_TOP)/views/views.done: FORCE
	$(call stamped,$@,$(LP_TOP)/final.odb flow/views.tcl flow/common.tcl flow/platform.tcl flow/cluster.cfg.tcl $(lp_top_views),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(lp_views_command) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

lp-handoff: handoff
	@$(MAKE) --no-print-directory lp-top $(LP_TOP)/views/views.done
	$(call handoff_copy,$(LP_TILE),pe_tile,$(HANDOFF_DIR)/lp/pe_tile)
	$(call handoff_copy,$(LP_TOP),cluster,$(HANDOFF_DIR)/lp/cluster)
	@rm -rf $(HANDOFF_DIR)/lp/reduction
	cp -r $(HANDOFF_DIR)/b0/reduction $(HANDOFF_DIR)/lp/reduction
	@printf '%s\n' "Reduction partition of release 1.3" "" \
	  "Release 1.3 changes only the PE tile and uses the reduction partition" \
	  "of revisions A0 and B0. Every file here is a copy of the same file in" \
	  "b0/reduction." > $(HANDOFF_DIR)/lp/reduction/README
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/lp/base_pin_order.tsv $(HANDOFF_DIR)/lp/pin_order.tsv \
	  pe_tile build/pe_tile/final.def $(LP_TILE)/final.def \
	  reduction build/reduction/final.def build/reduction/final.def \
	  cluster build/cluster/final.def $(LP_TOP)/final.def
	cmp $(HANDOFF_DIR)/lp/pin_order.tsv $(HANDOFF_DIR)/a0/pin_order.tsv
	@rm -f $(HANDOFF_DIR)/lp/base_pin_order.tsv
	@echo "The release's pin order equals the base revision's: $(HANDOFF_DIR)/lp/pin_order.tsv"
