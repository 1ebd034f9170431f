# Revision B0
# B0 is the base RTL and testbench with the patches of this folder applied to
# a copy. Its layouts and runs go under build/b0.

B0_ROOT := build/b0
B0_SOURCE := $(B0_ROOT)/src
B0_FLOW := $(B0_ROOT)/flow
B0_TILE := $(B0_ROOT)/pe_tile
A0_TILE := build/pe_tile
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch
B0_BASE = $(sort $(shell find rtl tb designs tests/cases -type f)) design.json
B0_MAKE = $(MAKE) --no-print-directory FLOW_ROOT=$(B0_ROOT) SRC_ROOT=$(B0_SOURCE)

.PHONY: b0-source b0-flow b0-synth b0-place b0-route b0-views b0-test b0-equiv b0-start-reject

# Copy the base sources and apply the patches in order.
$(B0_SOURCE)/patched: FORCE
	$(call stamped,$@,$(B0_PATCHES) $(B0_BASE),rm -rf $(B0_SOURCE) && mkdir -p $(B0_SOURCE)/tests && cp -r rtl tb designs design.json $(B0_SOURCE)/ && cp -r tests/cases $(B0_SOURCE)/tests/ && for file in $(B0_PATCHES); do patch -p1 -s -d $(B0_SOURCE) < $$file || exit 1; done && touch $@,$(B0_ROOT)/patch.log,)

b0-source: $(B0_SOURCE)/patched

# Copy the layout scripts and put the B0 tile settings behind the tile's own.
# The B0 tile's own clock tree steps join the copy.
B0_TILE_SCRIPTS := eco/b0/tile_tree.tcl eco/b0/tile_clock.tcl
$(B0_FLOW)/copied: FORCE
	$(call stamped,$@,$(sort $(shell find flow -type f)) eco/b0/pe_tile.cfg.tcl $(B0_TILE_SCRIPTS),rm -rf $(B0_FLOW) && cp -r flow $(B0_FLOW) && cat eco/b0/pe_tile.cfg.tcl >> $(B0_FLOW)/pe_tile.cfg.tcl && cp $(B0_TILE_SCRIPTS) $(B0_FLOW)/ && touch $@,$(B0_ROOT)/flow.log,)

b0-flow: $(B0_FLOW)/copied

# Settings of the B0 make, which runs with FLOW_ROOT at build/b0
# The index adders are in the B0 netlist, so synthesis and layout keep no
# reserve on the SRAM address paths. Synthesis takes it from the command,
# which is part of the netlist's stamp, and the stages run the copied scripts.
ifeq ($(FLOW_ROOT),$(B0_ROOT))
SYNTH := SRAM_PATH_RESERVE=0 $(SYNTH)
flow_common = $(B0_FLOW)/common.tcl $(B0_FLOW)/platform.tcl $(B0_FLOW)/$(1).cfg.tcl $(B0_FLOW)/tile_tree.tcl
stage_command = $(call build_dir_setting,$(1))LEVEL=$(1) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_$(1))) $(B0_FLOW)/$(2).tcl
# The B0 tile's clock trim on the routed tile comes before fill.
BALANCED_LEVELS += pe_tile
endif

$(B0_TILE)/clock_eco.odb: $(B0_TILE)/routed.odb FORCE
	$(call stamped,$@,$< eco/b0/tile_clock.tcl flow/clock_edits.tcl $(call flow_common,pe_tile),$(call stage_command,pe_tile,tile_clock),$(@D)/tile_clock.log,$(PNR_VERSION))
	@grep -h -E "^tile clock trim (round|after)|^tile clock trim: ([0-9]+ drivers|setup)" $(@D)/tile_clock.log

b0-synth: b0-source
	@$(B0_MAKE) $(B0_TILE)/synth.v

b0-equiv: b0-synth
	@$(B0_MAKE) $(B0_TILE)/equiv.pass

# Start of the B0 tile
# The B0 netlist goes into the A0 tile's database as the power grid stage
# left it, so that outline, rows, tracks, macros, pins, blockages, grid, taps
# and end caps are A0's own. The flow's scan swap follows unchanged, and the
# B0 power grid stage only connects the new cells and holds the result to A0.
# The A0 files are read as they stand and never rebuilt from here.
b0_tile_command = BUILD_DIR=$(B0_TILE) LEVEL=pe_tile timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(STAGE_THREADS_pe_tile)) $(1)
b0_facts_command = FACTS_DB=$(1) FACTS=$(2) FACTS_REFERENCE=$(3) timeout 600 $(call pnr_with_threads,1) eco/b0/start_facts.tcl
b0_start_common = flow/common.tcl flow/platform.tcl flow/pe_tile.cfg.tcl

$(B0_TILE)/floorplan.odb: $(B0_TILE)/synth.v $(A0_TILE)/pdn.def FORCE
	$(call stamped,$@,$< $(A0_TILE)/pdn.def eco/b0/tile_start.tcl $(b0_start_common),$(call b0_tile_command,eco/b0/tile_start.tcl),$(@D)/tile_start.log,$(PNR_VERSION))

$(B0_TILE)/pdn.odb: $(B0_TILE)/scan_swap.odb $(A0_TILE)/pdn.odb FORCE
	$(call stamped,$@,$< $(A0_TILE)/pdn.odb eco/b0/tile_supply.tcl eco/b0/start_facts.tcl $(b0_start_common),$(call b0_facts_command,$(A0_TILE)/pdn.odb,$(@D)/a0_start.facts,) && $(call b0_tile_command,eco/b0/tile_supply.tcl) && $(call b0_facts_command,$@,$(@D)/start.facts,$(@D)/a0_start.facts),$(@D)/tile_supply.log,$(PNR_VERSION))

# The start check must refuse a tile whose pin has moved.
B0_REJECT := $(B0_ROOT)/start_reject
b0-start-reject: b0-source b0-flow
	@$(B0_MAKE) $(B0_TILE)/pdn.odb
	@mkdir -p $(B0_REJECT)
	@echo "Moving a pin of $(B0_TILE)/pdn.odb, log in $(B0_REJECT)/move.log"
	@DB_IN=$(B0_TILE)/pdn.odb DB_OUT=$(B0_REJECT)/pdn.odb timeout 600 $(call pnr_with_threads,1) \
	  tests/cases/b0_start_reject/pin_moved.tcl > $(B0_REJECT)/move.log 2>&1 || { tail -n 20 $(B0_REJECT)/move.log; exit 1; }
	@echo "Comparing the moved tile with A0, log in $(B0_REJECT)/facts.log"
	@if $(call b0_facts_command,$(B0_REJECT)/pdn.odb,$(B0_REJECT)/start.facts,$(B0_TILE)/a0_start.facts) > $(B0_REJECT)/facts.log 2>&1; then \
	  echo "FAIL the start check passed a tile with a moved pin"; exit 1; \
	fi
	@grep -q "^differ:" $(B0_REJECT)/facts.log || { echo "FAIL the start check ended without a comparison"; tail -n 20 $(B0_REJECT)/facts.log; exit 1; }
	@grep "^differ:\|only:" $(B0_REJECT)/facts.log | head -n 8
	@echo "PASS the start check refused the moved pin"

# The B0 tile placed in the base outline, with its floorplan check
b0-place: b0-source b0-flow
	@$(B0_MAKE) $(B0_TILE)/placed.rpt check-floorplan-pe_tile

# The B0 tile routed and streamed in the base outline
b0-route: b0-source b0-flow
	@$(B0_MAKE) $(B0_TILE)/routed.rpt $(B0_TILE)/final.gds

# Hand-off views of the B0 tile, whose abstract must match A0's
$(B0_TILE)/views/lef_match.rpt: $(B0_TILE)/views/views.done $(A0_TILE)/views/pe_tile.lef eco/b0/lef_match.tcl
	@echo "Comparing the B0 abstract with A0's, report in $@"
	@tclsh eco/b0/lef_match.tcl $(A0_TILE)/views/pe_tile.lef $(B0_TILE)/views/pe_tile.lef > $@.tmp 2>&1 \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The B0 tile's clock tree beside A0's, at SS and FF
.PHONY: b0-clock-trees
b0-clock-trees: b0-source b0-flow
	@$(MAKE) --no-print-directory clock-trees
	@$(B0_MAKE) $(B0_TILE)/clock_tree_ss.txt $(B0_TILE)/clock_tree_ff.txt

b0-views: b0-source b0-flow
	@$(B0_MAKE) $(B0_TILE)/views/views.done $(B0_TILE)/final.gds $(B0_TILE)/views/lef_match.rpt
	cp $(B0_TILE)/final.gds $(B0_TILE)/views/pe_tile.gds
	cp $(B0_TILE)/final.v $(B0_TILE)/views/pe_tile.v

b0-test: b0-source
	BENCH_BUILD=$(CURDIR)/$(B0_ROOT)/bench bash $(B0_SOURCE)/tb/run_bench.sh

# The B0 top
include eco/b0/top.mk

# Bench sign-off of the B0 tile, which CI runs
b0-bench: b0-source
	$(SIGNOFF) run signoff/pe_tile_b0.toml --only lock,design,bench -j $(JOBS) --out build/signoff-pe_tile_b0-bench

CI_TARGETS += b0-bench

# Own checks on the signed-off B0 netlists: the B0 tile in the A0 top, with
# the A0 reduction partition
B0_CHECK_DIR := build/checks-b0
B0_SIGNOFF := build/signoff/pe_tile_b0 build/signoff/cluster_b0
b0_check_settings = CHECK_DIR=$(B0_CHECK_DIR) FLAT_DIR=$(B0_CHECK_DIR)/flat \
  CHECK_NETLIST_pe_tile=build/signoff/pe_tile_b0/layout/final.v \
  CHECK_SPEF_pe_tile=build/signoff/pe_tile_b0/parasitics/%CORNER%.spef \
  CHECK_NETLIST_cluster=build/signoff/cluster_b0/layout/final.v \
  CHECK_SPEF_cluster=build/signoff/cluster_b0/parasitics/%CORNER%.spef \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt \
  FOUR_STATE_DESIGN=$(B0_SOURCE)/design.json

.PHONY: b0-checks
b0-checks: b0-source
	@status=0; \
	$(MAKE) --no-print-directory $(b0_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(b0_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(b0_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_b0/layout/final.v:4 reduction=build/signoff/reduction/layout/final.v:1 cluster=build/signoff/cluster_b0/layout/final.v:1 \
	  --pins $(B0_TILE)/final.def build/reduction/final.def $(B0_ROOT)/cluster/final.def \
	  --clock-reports $(B0_CHECK_DIR)/flat/func_SS.clock $(B0_CHECK_DIR)/flat/func_FF.clock || status=1; \
	exit $$status

include eco/b0/handoff.mk
