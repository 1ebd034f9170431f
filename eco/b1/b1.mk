# Release 1.6: revision B1 of the reduction partition, a metal-only change
# on release 1.5's reduction partition (eco/b1/README.rst)
# The sources are release 1.3's patched copy with the patches of this folder
# applied on top; the layouts and runs go under build/b1.

B1_ROOT := build/b1
B1_SOURCE := $(B1_ROOT)/src
B1_PATCHES := eco/b1/rtl.patch $(wildcard eco/b1/tb.patch)

.PHONY: b1-source b1-test

# Copy release 1.3's patched sources and apply the patches of this folder.
$(B1_SOURCE)/patched: FORCE
	@$(MAKE) --no-print-directory $(LP_SOURCE)/patched
	$(call stamped,$@,$(B1_PATCHES) $(LP_PATCHES) $(B0_PATCHES) $(B0_BASE),rm -rf $(B1_SOURCE) && mkdir -p $(B1_ROOT) && cp -r $(LP_SOURCE) $(B1_SOURCE) && rm -f $(B1_SOURCE)/patched $(B1_SOURCE)/patched.sha256 && for file in $(B1_PATCHES); do patch -p1 -s -d $(B1_SOURCE) < $$file || exit 1; done && touch $@,$(B1_ROOT)/patch.log,)

b1-source: $(B1_SOURCE)/patched

# The testbench on revision B1
b1-test: b1-source
	BENCH_BUILD=$(CURDIR)/$(B1_ROOT)/bench bash $(B1_SOURCE)/tb/run_bench.sh

# Bench sign-off, equivalence of B1's synthesized partition with its RTL,
# and early sign-off on that netlist, which CI runs
.PHONY: b1-bench b1-equiv b1-early
b1-bench: b1-source
	$(SIGNOFF) run signoff/reduction_b1.toml --only lock,design,bench -j $(JOBS) --out build/signoff-reduction_b1-bench

b1-equiv: b1-source
	@$(MAKE) --no-print-directory FLOW_ROOT=$(B1_ROOT) SRC_ROOT=$(B1_SOURCE) $(B1_ROOT)/reduction/equiv.pass

b1-early: b1-source
	@$(MAKE) --no-print-directory FLOW_ROOT=$(B1_ROOT) SRC_ROOT=$(B1_SOURCE) $(B1_ROOT)/reduction/synth.v
	$(SIGNOFF) run signoff/reduction_b1.toml --early $(B1_ROOT)/reduction/synth.v -j $(JOBS) --out build/signoff-reduction_b1-early

CI_TARGETS += b1-bench b1-equiv b1-early

# Layouts of revision B1, which the make of B1's synthesis leaves out
ifneq ($(FLOW_ROOT),$(B1_ROOT))
B1_FLOW := $(B1_ROOT)/flow
B1_REDUCTION := $(B1_ROOT)/reduction
B1_TOP := $(B1_ROOT)/cluster
B1_THREADS ?= 4
B1_PARTITION_DIRS = pe_tile $(SP_TILE) reduction $(B1_REDUCTION)
B1_ENGINE := eco/b1/patch_plan.py eco/b1/netlist.py eco/b1/simulate.py eco/b1/mapper.py
B1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*
b1_setting = LEVEL=$(1) BUILD_DIR=$(B1_ROOT)/$(1) PARTITION_DIRS="$(B1_PARTITION_DIRS)"
b1_command = $(call b1_setting,$(1)) timeout $(STAGE_TIMEOUT) $(call pnr_with_threads,$(B1_THREADS)) $(B1_FLOW)/$(2).tcl
b1_common = $(B1_FLOW)/common.tcl $(B1_FLOW)/platform.tcl $(B1_FLOW)/$(1).cfg.tcl
b1_views = $(foreach file,pe_tile.lef pe_tile_ss.lib pe_tile_tt.lib pe_tile_ff.lib,$(SP_TILE)/views/$(file)) \
  $(foreach file,reduction.lef reduction_ss.lib reduction_tt.lib reduction_ff.lib,$(B1_REDUCTION)/views/$(file))

.PHONY: b1-synth b1-flow b1-plan b1-reduction b1-top b1-layouts
.NOTINTERMEDIATE: $(B1_REDUCTION)/final.odb $(B1_REDUCTION)/plan.json $(B1_TOP)/final.odb

b1-synth: b1-source
	@$(MAKE) --no-print-directory FLOW_ROOT=$(B1_ROOT) SRC_ROOT=$(B1_SOURCE) $(B1_REDUCTION)/synth.v

# Copy the layout scripts and add the ECO's own.
$(B1_FLOW)/copied: FORCE
	$(call stamped,$@,$(sort $(shell find flow -type f)) eco/b1/eco.tcl,rm -rf $(B1_FLOW) && mkdir -p $(B1_ROOT) && cp -r flow $(B1_FLOW) && cp eco/b1/eco.tcl $(B1_FLOW)/ && touch $@,$(B1_ROOT)/flow.log,)

b1-flow: $(B1_FLOW)/copied

# Find the logic that B1 changes, on the spares nearest its loads, from
# release 1.5's netlist and B1's synthesized one.
$(B1_REDUCTION)/plan.json: FORCE
	$(call stamped,$@,$(B1_ENGINE) $(SP_REDUCTION)/final.v $(SP_REDUCTION)/final.def $(SP_REDUCTION)/spares.tsv $(B1_REDUCTION)/synth.v,python3 eco/b1/patch_plan.py --base $(SP_REDUCTION)/final.v --def $(SP_REDUCTION)/final.def --spares $(SP_REDUCTION)/spares.tsv --new $(B1_REDUCTION)/synth.v --liberty '$(B1_LIBERTY)' --hold scan_en=0 --ignore-output 'scan_out*' --ignore-output scan_ring_out --plan $@ --patched $(@D)/patched.v,$(@D)/plan.log,)
	@tail -n 12 $(@D)/plan.log

$(B1_REDUCTION)/connections.tsv: $(B1_REDUCTION)/plan.json eco/b1/connections.py
	python3 eco/b1/connections.py $< > $@

# Connect the spares and route the changed nets on release 1.5's final
# partition. Fill stays, so the result is final.
$(B1_REDUCTION)/final.odb: $(B1_REDUCTION)/connections.tsv $(B1_FLOW)/copied FORCE
	$(call stamped,$@,$< $(SP_REDUCTION)/final.odb $(B1_FLOW)/eco.tcl $(call b1_common,reduction),ECO_BASE=$(SP_REDUCTION)/final.odb ECO_PLAN=$< $(call b1_command,reduction,eco),$(@D)/eco.log,$(PNR_VERSION))

# The top is release 1.5's, copied as it stands.
$(B1_TOP)/final.odb: $(SP_TOP)/final.odb
	@mkdir -p $(@D)
	cp $(SP_TOP)/final.odb $(SP_TOP)/final.def $(SP_TOP)/final.v $(@D)/
	cmp $(SP_TOP)/final.def $(B1_TOP)/final.def

$(B1_REDUCTION)/final.def $(B1_REDUCTION)/final.v: $(B1_REDUCTION)/final.odb
	@test -f $@

$(B1_TOP)/final.def $(B1_TOP)/final.v: $(B1_TOP)/final.odb
	@test -f $@

# $(call b1_level,LEVEL)
define b1_level
$(B1_ROOT)/$(1)/routed.rpt: $(B1_ROOT)/$(1)/final.odb $(B1_FLOW)/copied FORCE
	$$(call stamped,$$@,$$< $(call b1_common,$(1)) $(if $(filter cluster,$(1)),$(b1_views)),$(call b1_command,$(1),report_routed),$$(@D)/report_routed.log,$(PNR_VERSION))
	@cat $$@

$(B1_ROOT)/$(1)/final.spef: $(B1_ROOT)/$(1)/routed.rpt
	@test -f $$@

$(B1_ROOT)/$(1)/final.gds: $(B1_ROOT)/$(1)/final.def FORCE
	$$(call stamped,$$@,$$< eco/b0/top_stream.tcl flow/stream_gds.py flow/platform.tcl flow/$(1).cfg.tcl $(if $(filter cluster,$(1)),$(SP_TILE)/final.gds $(B1_REDUCTION)/final.gds $(b1_views)),$(call b1_setting,$(1)) timeout 900 tclsh eco/b0/top_stream.tcl,$$(@D)/stream.log,$(KLAYOUT_VERSION))

$(B1_ROOT)/$(1)/views/views.done: $(B1_ROOT)/$(1)/final.odb $(B1_FLOW)/copied FORCE
	$$(call stamped,$$@,$$< $(call b1_common,$(1)) $(B1_FLOW)/views.tcl $(if $(filter cluster,$(1)),$(b1_views)),mkdir -p $$(@D) && $$(foreach corner,ss tt ff,CORNER=$$(corner) $(call b1_command,$(1),views) &&) touch $$@,$$(@D)/views.log,$(PNR_VERSION))
endef

$(foreach level,reduction cluster,$(eval $(call b1_level,$(level))))

$(foreach file,reduction.lef reduction_ss.lib reduction_tt.lib reduction_ff.lib,$(B1_REDUCTION)/views/$(file)): $(B1_REDUCTION)/views/views.done
	@test -f $@

endif

b1-plan: b1-synth
	@$(MAKE) --no-print-directory $(B1_REDUCTION)/connections.tsv

b1-reduction: b1-plan b1-flow
	@$(MAKE) --no-print-directory $(B1_REDUCTION)/routed.rpt $(B1_REDUCTION)/final.gds $(B1_REDUCTION)/views/views.done

b1-top: b1-reduction
	@$(MAKE) --no-print-directory $(B1_TOP)/routed.rpt $(B1_TOP)/final.gds

b1-layouts: sp-layouts
	@$(MAKE) --no-print-directory b1-top

# The ECO record: spares used, nets and layers changed, the changed paths'
# timing, and the spares left at each level
B1_RECORD := $(B1_REDUCTION)/eco_record.md
$(B1_RECORD): $(B1_REDUCTION)/final.def $(B1_REDUCTION)/plan.json eco/b1/record.py
	python3 eco/b1/record.py --before $(SP_REDUCTION)/final.def --after $(B1_REDUCTION)/final.def \
	  --plan $(B1_REDUCTION)/plan.json --eco-report $(B1_REDUCTION)/eco.rpt \
	  --spares pe_tile=$(SP_TILE)/spares.tsv reduction=$(SP_REDUCTION)/spares.tsv cluster=$(SP_TOP)/spares.tsv --out $@

.PHONY: b1-record b1-signoff b1-release b1-checks b1-handoff b1-plan-reject
b1-record: $(B1_RECORD)

# Whole sign-off of revision B1's two configurations and the own checks. The
# top's check of its levels reads release 1.5's tile run and B1's partition
# run.
B1_CONFIGS := reduction_b1 cluster_b1
signoff-run-cluster_b1: signoff-run-reduction_b1
signoff-release-cluster_b1: signoff-release-reduction_b1

b1-signoff:
	@test -f build/signoff/pe_tile_sp/report.json \
	  || { echo "no sign-off run of pe_tile_sp: run make sp-signoff first, whose run the top's levels check reads"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory b1-layouts b1-record || status=1; \
	rm -f $(foreach config,$(B1_CONFIGS),build/signoff/$(config).status); \
	$(MAKE) --no-print-directory signoff-run-cluster_b1; \
	for config in $(B1_CONFIGS); do \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(B1_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory b1-checks || status=1; \
	exit $$status

b1-release:
	@rm -f $(foreach config,$(B1_CONFIGS),build/signoff-release/$(config).status)
	@$(MAKE) --no-print-directory signoff-release-cluster_b1
	@status=0; for config in $(B1_CONFIGS); do \
	  test "$$(cat build/signoff-release/$$config.status 2>/dev/null)" = 0 || { echo "release sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(B1_CONFIGS)) || status=1; \
	exit $$status

# Own checks on revision B1's signed-off netlists, with release 1.5's tile
# and top, and the ECO plan's reject case
B1_CHECK_DIR := build/checks-b1
b1_check_settings = CHECK_DIR=$(B1_CHECK_DIR) FLAT_DIR=$(B1_CHECK_DIR)/flat CHECK_STAGE=final \
  CHECK_NETLIST_pe_tile=build/signoff/pe_tile_sp/layout/final.v \
  CHECK_SPEF_pe_tile=build/signoff/pe_tile_sp/parasitics/%CORNER%.spef \
  CHECK_NETLIST_reduction=build/signoff/reduction_b1/layout/final.v \
  CHECK_SPEF_reduction=build/signoff/reduction_b1/parasitics/%CORNER%.spef \
  CHECK_NETLIST_cluster=build/signoff/cluster_b1/layout/final.v \
  CHECK_SPEF_cluster=build/signoff/cluster_b1/parasitics/%CORNER%.spef \
  CHECK_CHAINS_pe_tile=$(B0_TILE)/scan_chains.txt \
  CHECK_CHAINS_cluster=$(LP2_BASE)/cluster/scan_chains.txt \
  SCAN_SPARE_PREFIX=spare_ \
  FOUR_STATE_DESIGN=$(B1_SOURCE)/design.json

b1-checks: b1-source
	@status=0; \
	$(MAKE) --no-print-directory $(b1_check_settings) check-scan || status=1; \
	$(MAKE) --no-print-directory $(b1_check_settings) check-four-state || status=1; \
	$(MAKE) --no-print-directory $(b1_check_settings) check-flat-timing || status=1; \
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=build/signoff/pe_tile_sp/layout/final.v:4 reduction=build/signoff/reduction_b1/layout/final.v:1 cluster=build/signoff/cluster_b1/layout/final.v:1 \
	  --pins $(SP_TILE)/final.def $(B1_REDUCTION)/final.def $(B1_TOP)/final.def \
	  --clock-reports $(B1_CHECK_DIR)/flat/func_SS.clock $(B1_CHECK_DIR)/flat/func_FF.clock || status=1; \
	$(MAKE) --no-print-directory b1-clock-check || status=1; \
	$(MAKE) --no-print-directory b1-plan-reject || status=1; \
	exit $$status

# Every SRAM macro of revision B1 clocked only in the cycles that access it
.PHONY: b1-clock-check
b1-clock-check: b1-source
	$(MACRO_CLOCKS) --source $(B1_SOURCE) --work $(B1_ROOT)/clock_check

# The ECO engine on release 1.5's spare list cut down to the cells that the
# case keeps (inverters, buffers and ties), which it must refuse
B1_REJECT := $(B1_CHECK_DIR)/plan_reject
b1-plan-reject:
	@rm -rf $(B1_REJECT) && mkdir -p $(B1_REJECT)
	awk 'NR == FNR { kept[$$1] = 1; next } FNR == 1 || ($$2 in kept)' tests/cases/eco_plan_reject/kept_cells.txt \
	  $(SP_REDUCTION)/spares.tsv > $(B1_REJECT)/spares.tsv
	@echo "Planning B1 on $$(($$(wc -l < $(B1_REJECT)/spares.tsv) - 1)) inverters, buffers and ties, log in $(B1_REJECT)/plan.log"
	@if python3 eco/b1/patch_plan.py --base $(SP_REDUCTION)/final.v --def $(SP_REDUCTION)/final.def \
	    --spares $(B1_REJECT)/spares.tsv --new $(B1_REDUCTION)/synth.v --liberty '$(B1_LIBERTY)' \
	    --hold scan_en=0 --ignore-output 'scan_out*' --ignore-output scan_ring_out > $(B1_REJECT)/plan.log 2>&1; then \
	  echo "FAIL the ECO engine made a plan without the spares it needs"; exit 1; \
	fi
	@grep -q "no spare type in the list can build" $(B1_REJECT)/plan.log \
	  || { echo "FAIL the engine stopped for another reason"; tail -n 20 $(B1_REJECT)/plan.log; exit 1; }
	@echo "PASS the ECO engine refused a spare list that cannot build the change as it must"

# Hand-off of revision B1: its reduction partition and release 1.5's tile and
# top, with the ECO record and the spare lists, and the pin order, which
# must equal the base revision's
b1-handoff: sp-handoff
	@$(MAKE) --no-print-directory b1-layouts b1-record $(B1_REDUCTION)/views/views.done $(B1_TOP)/views/views.done
	@rm -rf $(HANDOFF_DIR)/b1 && mkdir -p $(HANDOFF_DIR)/b1
	cp -r $(HANDOFF_DIR)/sp/pe_tile $(HANDOFF_DIR)/b1/
	$(call handoff_copy,$(B1_REDUCTION),reduction,$(HANDOFF_DIR)/b1/reduction)
	$(call handoff_copy,$(B1_TOP),cluster,$(HANDOFF_DIR)/b1/cluster)
	cp $(SP_REDUCTION)/spares.tsv $(B1_REDUCTION)/plan.json $(B1_REDUCTION)/eco.rpt $(B1_RECORD) $(HANDOFF_DIR)/b1/reduction/
	@printf '%s\n' "Levels of release 1.6" "" \
	  "Release 1.6 changes only the reduction partition, in metal alone. Its PE" \
	  "tile is release 1.5's, and every file in pe_tile is a copy of the same" \
	  "file in sp. Its top is release 1.5's top unchanged, whose GDS here holds" \
	  "revision B1's reduction partition." > $(HANDOFF_DIR)/b1/README
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/b1/base_pin_order.tsv $(HANDOFF_DIR)/b1/pin_order.tsv \
	  pe_tile build/pe_tile/final.def $(SP_TILE)/final.def \
	  reduction build/reduction/final.def $(B1_REDUCTION)/final.def \
	  cluster build/cluster/final.def $(B1_TOP)/final.def
	cmp $(HANDOFF_DIR)/b1/pin_order.tsv $(HANDOFF_DIR)/a0/pin_order.tsv
	@rm -f $(HANDOFF_DIR)/b1/base_pin_order.tsv
	@echo "The release's pin order equals the base revision's: $(HANDOFF_DIR)/b1/pin_order.tsv"
