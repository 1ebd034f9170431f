# Project checks beyond the sign-off command

CHECK_LEVELS := pe_tile reduction cluster
CHECK_DIR := build/checks
CHECK_THREADS ?= 4
OPENROAD ?= openroad
FOUR_STATE_SIM ?= bash tools/four_state.sh
FOUR_STATE_DESIGN ?= design.json
SKEW_LIMIT_PS ?= 30
SLVT_LIMIT_PCT ?= 35

# Inputs by stage
# The checks take the final netlists and extracted parasitics once a whole
# sign-off run exists at every level, and until then the placed netlists
# with parasitics estimated from placement and ideal clocks.
final_netlists := $(wildcard $(foreach level,$(CHECK_LEVELS),build/signoff/$(level)/layout/final.v))
CHECK_STAGE ?= $(if $(filter 3,$(words $(final_netlists))),final,placed)

ifeq ($(CHECK_STAGE),final)
check_netlist = $(or $(CHECK_NETLIST_$(1)),build/signoff/$(1)/layout/final.v)
check_spef = $(or $(CHECK_SPEF_$(1)),build/signoff/$(1)/parasitics/%CORNER%.spef)
check_def = $(or $(CHECK_DEF_$(1)),build/$(1)/final.def)
FLAT_CLOCKS ?= propagated
FLAT_PARASITICS ?= extracted from the final layout
else
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(CHECK_DIR)/$(1)/placed.v)
check_spef = $(or $(CHECK_SPEF_$(1)),$(CHECK_DIR)/$(1)/placed.spef)
check_def = $(or $(CHECK_DEF_$(1)),build/$(1)/placed.def)
FLAT_CLOCKS ?= ideal
FLAT_PARASITICS ?= estimated from placement
endif
check_chains = $(or $(CHECK_CHAINS_$(1)),build/$(1)/scan_chains.txt)
hierarchy_netlists = $(call check_netlist,$(1)) $(if $(filter cluster,$(1)),$(call check_netlist,pe_tile) $(call check_netlist,reduction))

.PHONY: checks check-scan check-four-state check-flat-timing check-scan-enable-reject check-targets check-rejects flat-sessions
.NOTINTERMEDIATE: $(CHECK_DIR)/%/placed.v $(CHECK_DIR)/%/placed.spef

checks: check-scan check-four-state check-flat-timing check-scan-enable-reject check-targets

# Netlist and estimated parasitics of a placed level
# The DEF is named by its absolute path, which no rule of the flow matches,
# so a check reads the placed level as it stands and never reruns a stage.
$(CHECK_DIR)/%/placed.v $(CHECK_DIR)/%/placed.spef: $(CURDIR)/build/%/placed.def checks/netlist.tcl
	@mkdir -p $(@D)
	@echo "Writing the netlist and estimated parasitics of $*, log in $(@D)/netlist.log"
	@LEVEL=$* DEF=$< NETLIST=$(@D)/placed.v SPEF=$(@D)/placed.spef \
	  timeout 900 $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; rm -f $(@D)/placed.v $(@D)/placed.spef; exit 1; }

# Cell models from the kit's Liberty
$(CHECK_DIR)/models/cells.v: checks/cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@ yosys -q -c checks/cell_models.tcl > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; rm -f $@; exit 1; }

# Scan shift through every chain of a level and the partitions below it
SCAN_MODELS = $(CHECK_DIR)/models/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
scan_chain_files = $(call check_chains,$(1)):1 $(if $(filter cluster,$(1)),$(call check_chains,pe_tile):4 $(call check_chains,reduction):1)

check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

check-scan-%: $(CHECK_DIR)/models/cells.v $$(call hierarchy_netlists,$$*) FORCE
	python3 checks/scan_shift.py --level $* --netlist $(call hierarchy_netlists,$*) \
	  --chains $(call scan_chain_files,$*) --models $(SCAN_MODELS) --work $(CHECK_DIR)/$*/scan_shift --jobs $(CHECK_THREADS) \
	  $(if $(SCAN_SPARE_PREFIX),--spare-prefix $(SCAN_SPARE_PREFIX))

# Four-state simulation of the cluster's RTL from reset
FOUR_STATE_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv checks/models/clock_gate_cells.v

check-four-state:
	python3 checks/four_state.py --design $(FOUR_STATE_DESIGN) --partitions pe_tile reduction \
	  --models $(FOUR_STATE_MODELS) --work $(CHECK_DIR)/four_state --simulator "$(FOUR_STATE_SIM)"

# Flat timing of the cluster with every partition's netlist
# Each session leaves its reports, also when it fails, and the targets check
# reads their clock figures.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_SDC_FUNC ?= constraints/cluster.func.sdc
FLAT_SDC_SHIFT ?= constraints/cluster.shift.sdc
flat_spefs = .=$(call check_spef,cluster) $(foreach tile,0 1 2 3,u_tile$(tile)=$(call check_spef,pe_tile)) u_reduction=$(call check_spef,reduction)
flat_inputs = $(call hierarchy_netlists,cluster) $(if $(filter placed,$(CHECK_STAGE)),$(foreach level,$(CHECK_LEVELS),$(call check_spef,$(level))))

flat-sessions: $(flat_inputs)
	@mkdir -p $(FLAT_DIR)
	@FLAT_WORK=$(FLAT_DIR) FLAT_TOP=cluster FLAT_NETLISTS="$(call hierarchy_netlists,cluster)" \
	  FLAT_SPEFS="$(flat_spefs)" FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_SKEW_LIMIT=$(SKEW_LIMIT_PS) FLAT_SDC_func=$(FLAT_SDC_FUNC) FLAT_SDC_shift=$(FLAT_SDC_SHIFT) \
	  bash checks/flat_timing.sh 2>&1 | tee $(FLAT_DIR)/summary.log; echo $${PIPESTATUS[0]} > $(FLAT_DIR)/summary.status

check-flat-timing: flat-sessions
	@test "$$(cat $(FLAT_DIR)/summary.status)" = 0

# The flat check's scan enable section on shift constraints that hold scan_en
# at 1 instead of timing it, as they did before, must fail for want of a
# timed endpoint. The bad constraints are written from the real ones.
SCAN_ENABLE_REJECT := $(CHECK_DIR)/scan_enable_reject
check-scan-enable-reject: $(flat_inputs)
	@mkdir -p $(SCAN_ENABLE_REJECT)
	@sed -e '/\[get_ports scan_en\]/d' -e '/\[get_nets scan_en\]/d' $(FLAT_SDC_SHIFT) > $(SCAN_ENABLE_REJECT)/held.shift.sdc
	@echo 'set_case_analysis 1 [get_ports scan_en]' >> $(SCAN_ENABLE_REJECT)/held.shift.sdc
	@if FLAT_TOP=cluster FLAT_MODE=shift FLAT_CORNER=SS FLAT_SDC=$(SCAN_ENABLE_REJECT)/held.shift.sdc \
	    FLAT_NETLISTS="$(call hierarchy_netlists,cluster)" FLAT_SPEFS="$(subst %CORNER%,SS,$(flat_spefs))" \
	    FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SKEW_LIMIT=$(SKEW_LIMIT_PS) \
	    FLAT_REPORT=$(SCAN_ENABLE_REJECT)/shift_SS.rpt FLAT_CLOCK_REPORT=$(SCAN_ENABLE_REJECT)/shift_SS.clock \
	    timeout 1800 sta -threads 2 -no_init -exit checks/flat_timing.tcl > $(SCAN_ENABLE_REJECT)/shift_SS.log 2>&1; then \
	  echo "FAIL the flat check passed shift constraints that hold scan_en at 1"; exit 1; \
	fi
	@grep -q "^FAIL shift SS setup, scan_en: no timed endpoint$$" $(SCAN_ENABLE_REJECT)/shift_SS.rpt \
	  || { echo "FAIL the flat check ended without judging scan_en, see $(SCAN_ENABLE_REJECT)/shift_SS.log"; exit 1; }
	@echo "PASS the flat check found no timed endpoint from scan_en on shift constraints that hold it at 1"

# Targets that the sign-off command does not measure. Utilization comes from
# the floorplan check, which this one runs first. Cross-level skew is held to
# its limit in functional mode only; the shift sessions report it as figures.
check-targets: check-floorplan flat-sessions $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	python3 checks/targets.py --slvt-limit $(SLVT_LIMIT_PCT) \
	  --slvt pe_tile=$(call check_netlist,pe_tile):4 reduction=$(call check_netlist,reduction):1 cluster=$(call check_netlist,cluster):1 \
	  --pins $(call check_def,pe_tile) $(call check_def,reduction) $(call check_def,cluster) \
	  --clock-reports $(foreach session,func_SS func_FF,$(FLAT_DIR)/$(session).clock)

# Metal gaps over the whole die of each configuration's GDS, since the
# sign-off's DRC reads a draw of windows and passes over gaps at short edges;
# and each top's partitions, their views (the abstract and the overhang list)
# against the metal that their GDS draws past the outline. Each needs its
# configuration's layouts.
GAP_CONFIGS ?= $(sort $(basename $(notdir $(filter-out %.limits.toml,$(wildcard signoff/*.toml)))))
ABSTRACT_CONFIGS ?= $(sort $(foreach config,$(GAP_CONFIGS),$(if $(shell grep -l '^lef = ' signoff/$(config).toml),$(config))))
GAP_DIR := $(CHECK_DIR)/metal_gaps
.PHONY: gap-checks abstract-checks
gap-checks: $(addprefix gap-check-,$(GAP_CONFIGS))
abstract-checks: $(addprefix abstract-check-,$(ABSTRACT_CONFIGS))

# The layout checks of a list of configurations: the gap check of each, and
# the views check of each top among them. Every sign-off target runs them on
# the configurations that it signs off, with make -k, so that one failure
# leaves the others to run; make check-signoff-targets holds them to that.
layout_checks = $(addprefix gap-check-,$(1)) $(addprefix abstract-check-,$(filter $(ABSTRACT_CONFIGS),$(1)))

gap-check-%:
	@mkdir -p $(GAP_DIR)
	@python3 checks/metal_gaps.py --config signoff/$*.toml --threads $(CHECK_THREADS) > $(GAP_DIR)/$*.txt 2>&1; \
	  status=$$?; echo "$*: $$(tail -n 1 $(GAP_DIR)/$*.txt), report in $(GAP_DIR)/$*.txt"; exit $$status

abstract-check-%:
	@mkdir -p $(GAP_DIR)
	@python3 checks/abstract_overhang.py --config signoff/$*.toml > $(GAP_DIR)/$*.abstracts.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|ERROR)|views of" $(GAP_DIR)/$*.abstracts.txt | sed "s/^/$*: /"; exit $$status

# Each target that signs off configurations, whole or at release, must run
# the layout checks of those configurations (checks/signoff_targets.py reads
# make's database and runs no recipe)
.PHONY: check-signoff-targets
check-signoff-targets:
	python3 checks/signoff_targets.py

# CI holds the sign-off targets to their layout checks
CI_TARGETS += check-signoff-targets

# Every check on its bad input under tests/cases, where it must fail
check-rejects: $(CHECK_DIR)/models/cells.v build/pe_tile/placed.def build/pe_tile/scan_swap.def
	CHECK_DIR=$(CHECK_DIR) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" OPENROAD=$(OPENROAD) bash checks/reject_cases.sh

# CI shows every own check failing on its bad input
CI_TARGETS += check-rejects

# Mutants that once survived the bench must now fail it while the design
# passes, and proofs for the mutants that no test can catch.
.PHONY: mutant-tests mutant-tests-reject mutant-proofs
mutant-tests:
	bash checks/mutant_tests.sh

# A mutant that changes only a comment passes the bench, so it must stop the check.
mutant-tests-reject:
	@mkdir -p build
	@if MUTANT_TEST_CASES=tests/cases/mutant_tests_reject MUTANT_TEST_DIR=build/mutant_tests_reject \
	    bash checks/mutant_tests.sh > build/mutant_tests_reject.log 2>&1; then \
	  echo "FAIL the check passed a mutant that the bench cannot catch"; exit 1; \
	fi
	@grep -q "^FAIL comment_only: the bench's result is pass, not fail" build/mutant_tests_reject.log \
	  || { echo "FAIL the check ended without judging the comment-only mutant"; tail -n 20 build/mutant_tests_reject.log; exit 1; }
	@echo "PASS the check refused the mutant that the bench cannot catch"

# Proofs of the mutants that no test at the ports can tell from the design,
# each with the units that read the mutated one. A case that must fail
# passes only where the proof found a difference, not on an undecided run.
MUTANT_PROOFS := tile_psum_data tile_link_w_data tile_unload_halted_reset reduction_tag_every_cycle_control
mutant-proofs:
	@mkdir -p build/mutant_proofs
	@status=0; \
	for name in $(MUTANT_PROOFS); do \
	  THREADS=$(CHECK_THREADS) bash tools/mutant_proof.sh $$name > build/mutant_proofs/$$name.log 2>&1 || status=1; \
	  tail -n 1 build/mutant_proofs/$$name.log; \
	done; \
	THREADS=$(CHECK_THREADS) bash tools/mutant_proof.sh tile_link_w_data_reject > build/mutant_proofs/reject.log 2>&1; \
	if grep -q "FAILED, NOT EQUIVALENT" build/mutant_proofs/reject.log; then \
	  echo "PASS the proof refused the write-back without its boundary register"; \
	else \
	  echo "FAIL the proof found no difference in the write-back without its boundary register"; status=1; \
	fi; \
	THREADS=$(CHECK_THREADS) bash tools/mutant_proof.sh reduction_tag_every_cycle_reject > build/mutant_proofs/reject_tag.log 2>&1; \
	if grep -q "FAILED, NOT EQUIVALENT" build/mutant_proofs/reject_tag.log; then \
	  echo "PASS the proof refused the tag register behind a slice that takes a second sum"; \
	else \
	  echo "FAIL the proof found no difference in the tag register behind a slice that takes a second sum"; status=1; \
	fi; \
	exit $$status
