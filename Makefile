# Lepe-PEA cluster

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := pe_tile reduction cluster
JOBS ?= 4
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

# Content stamps
# A stage is redone when the SHA-256 of its inputs' content and its command
# differs from the one that its last good run stored beside the target, so a
# new date alone redoes nothing and the target keeps its own date.
# $(call stamped,TARGET,INPUTS,COMMAND,LOG,VERSIONS)
define stamped
@mkdir -p $(dir $(1))
@stamp=$$( { sha256sum $(2); echo '$(subst ','\'',$(3) $(5))'; } | sha256sum | cut -d ' ' -f 1 ); \
if [ -f $(1) ] && [ "$$stamp" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
  echo "$(1): up to date"; \
else \
  rm -f $(1) $(1).sha256; \
  echo "$(1): running, log in $(4)"; \
  if ( $(3) ) > $(4) 2>&1 && [ -f $(1) ]; then \
    echo "$$stamp" > $(1).sha256; \
  else \
    echo "$(1): FAILED, see $(4)"; tail -n 20 $(4); rm -f $(1); exit 1; \
  fi; \
fi
endef

# Root of the layouts and of the sources. A revision other than the base
# builds from a patched copy of the sources into a folder of its own.
FLOW_ROOT ?= build
SRC_ROOT ?= .

.SECONDEXPANSION:
include tools/tools.mk

# Layout flow, once it is in the tree
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Pictures of the tops' own cells by unit
include flow/images.mk

# The project's own checks
include checks/checks.mk

# Revision B0
include eco/b0/b0.mk

# 1.0 GHz grade of revision B0
include eco/1g/1g.mk

# Release 1.3: revision B0 with its SRAMs clocked only when accessed
include eco/lp/lp.mk

# Release 1.4
include eco/lp2/lp2.mk

# Release 1.5: spare cells in every level
include eco/sp/sp.mk

# Release 1.6: revision B1 of the reduction partition
include eco/b1/b1.mk

.PHONY: help synth equiv test lock bench-signoff early ci signoff release cases

help:
	@echo "make synth          synthesize every level into build/LEVEL/synth.v"
	@echo "make test           run the unit tests and the testbench"
	@echo "make cases          write every generated test case again"
	@echo "make equiv          prove every level's netlist equal to its RTL"
	@echo "make lock           compare the locked limits with their copies"
	@echo "make bench-signoff  sign-off checks of the RTL and testbench at every level"
	@echo "make early          early sign-off of every level's constraints"
	@echo "make signoff        route every level of both revisions, run every whole sign-off and the own checks"
	@echo "make handoff        GDS, netlist, LEF, Liberty, SPEF, SDC and pin order of both revisions"
	@echo "make b0-test        the testbench on revision B0 (see eco/b0/README.rst)"
	@echo "make b0-top         the B0 top, an ECO on the routed A0 top with the B0 tile's views"
	@echo "make unit-images    pictures of both tops' own cells by unit"
	@echo "make ci             what continuous integration runs"

# Synthesis
synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)
	@for level in $(LEVELS); do echo "== $$level"; cat build/$$level/synth_counts.txt; done

# Equivalence of every level's netlist with the RTL
equiv: $(foreach level,$(LEVELS),build/$(level)/equiv.pass)

# Unit tests and testbench
# Every script runs, also after a failure, and the failures are listed at the end.
TEST_SCRIPTS = $(sort $(wildcard tests/unit/*/run.sh)) $(wildcard tb/run_bench.sh)

test:
	@passed=0; failed=0; failures=""; \
	for script in $(TEST_SCRIPTS); do \
	  echo "== $$script"; \
	  if bash $$script; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$script"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Generated test cases, written again from their generators
CASE_GENERATORS = $(sort $(wildcard tests/cases/*/generate.py))

cases:
	python3 model/gen_cg.py
	python3 model/gen_fpvec.py
	@for generator in $(CASE_GENERATORS); do echo "== $$generator"; python3 $$generator || exit 1; done

# Sign-off
lock:
	$(SIGNOFF) lock

# The cluster's mutants are drawn over every module, so CI runs them at the
# top only and leaves the partitions' draws to the whole sign-off runs.
BENCH_CHECKS = lock,design,bench,coverage
BENCH_CHECKS_cluster = $(BENCH_CHECKS),mutants

bench-signoff:
	@status=0; \
	$(foreach level,$(LEVELS),echo "== bench sign-off of $(level)"; \
	  $(SIGNOFF) run signoff/$(level).toml --only $(or $(BENCH_CHECKS_$(level)),$(BENCH_CHECKS)) -j $(JOBS) --out build/signoff-$(level)-bench || status=1;) \
	exit $$status

# Whole sign-off of every level of both revisions and the own checks. The
# partitions run first, because each top's check of its levels reads their
# reports, and two runs go side by side. A run that fails leaves its status
# and the others go on.
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_reduction ?= 4
SIGNOFF_PARALLEL ?= 2
# A clean run of a release may add --record, so that its whole runs renew
# runs/signoff.csv. A release run can't record.
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_CONFIGS := pe_tile reduction cluster pe_tile_b0 cluster_b0

signoff-run-%:
	@mkdir -p build/signoff
	@echo "== sign-off of $*, log in build/signoff/$*.log"
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_RUN_FLAGS) -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  echo $$? > build/signoff/$*.status; tail -n 1 build/signoff/$*.log

signoff-run-cluster: signoff-run-pe_tile signoff-run-reduction
signoff-run-cluster_b0: signoff-run-pe_tile_b0 signoff-run-reduction

signoff:
	@status=0; \
	$(MAKE) --no-print-directory route || status=1; \
	$(MAKE) --no-print-directory b0-route b0-views || status=1; \
	$(MAKE) --no-print-directory b0-top || status=1; \
	rm -f $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).status); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(config)); \
	for config in $(SIGNOFF_CONFIGS); do \
	  test "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 || { echo "sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(SIGNOFF_CONFIGS)) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-start-reject || status=1; \
	exit $$status

# Release sign-off: the release bars, where nothing may be open, on every
# configuration, from the layouts and reports that make signoff left, and
# the layout checks of each. Each run writes a folder of its own, so the
# whole runs' reports stay.
signoff-release-%:
	@mkdir -p build/signoff-release
	@echo "== release sign-off of $*, log in build/signoff-release/$*.log"
	@$(SIGNOFF) run signoff/$*.toml --release -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff-release/$* > build/signoff-release/$*.log 2>&1; \
	  echo $$? > build/signoff-release/$*.status; tail -n 1 build/signoff-release/$*.log

signoff-release-cluster: signoff-release-pe_tile signoff-release-reduction
signoff-release-cluster_b0: signoff-release-pe_tile_b0 signoff-release-reduction

release:
	@rm -f $(foreach config,$(SIGNOFF_CONFIGS),build/signoff-release/$(config).status)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(SIGNOFF_CONFIGS),signoff-release-$(config))
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  test "$$(cat build/signoff-release/$$config.status 2>/dev/null)" = 0 || { echo "release sign-off of $$config did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k $(call layout_checks,$(SIGNOFF_CONFIGS)) || status=1; \
	exit $$status

# Early sign-off reads the placed DEF that the flow names in EARLY_LEVEL, else
# the synthesized netlist
early_input = $(or $(EARLY_$(1)),build/$(1)/synth.v)

early: $(foreach level,$(LEVELS),$(call early_input,$(level)))
	@status=0; \
	$(foreach level,$(LEVELS),echo "== early sign-off of $(level) on $(call early_input,$(level))"; \
	  $(SIGNOFF) run signoff/$(level).toml --early $(call early_input,$(level)) -j $(JOBS) --out build/signoff-$(level)-early || status=1;) \
	exit $$status

# Continuous integration
# Every target runs, also after a failure. The flow adds its own to CI_TARGETS.
CI_TARGETS += test bench-signoff equiv early handoff-reject

ci:
	@status=0; failed=""; \
	for target in $(CI_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	[ -z "$$failed" ] || echo "ci failed:$$failed"; \
	exit $$status
