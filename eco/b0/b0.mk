# Revision B0
# B0 is the base RTL and testbench with the patches of this folder applied to
# a copy. Its layouts and runs go under build/b0.

B0_ROOT := build/b0
B0_SOURCE := $(B0_ROOT)/src
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch
B0_BASE = $(sort $(shell find rtl tb designs tests/cases -type f)) design.json
B0_MAKE = $(MAKE) --no-print-directory FLOW_ROOT=$(B0_ROOT) SRC_ROOT=$(B0_SOURCE)

.PHONY: b0-source b0-synth b0-place b0-route b0-test b0-equiv

# Copy the base sources and apply the patches in order.
$(B0_SOURCE)/patched: FORCE
	$(call stamped,$@,$(B0_PATCHES) $(B0_BASE),rm -rf $(B0_SOURCE) && mkdir -p $(B0_SOURCE)/tests && cp -r rtl tb designs design.json $(B0_SOURCE)/ && cp -r tests/cases $(B0_SOURCE)/tests/ && for file in $(B0_PATCHES); do patch -p1 -s -d $(B0_SOURCE) < $$file || exit 1; done && touch $@,$(B0_ROOT)/patch.log,)

b0-source: $(B0_SOURCE)/patched

b0-synth: b0-source
	@$(B0_MAKE) $(B0_ROOT)/pe_tile/synth.v

b0-equiv: b0-synth
	@$(B0_MAKE) $(B0_ROOT)/pe_tile/equiv.pass

# The B0 tile placed in the base outline, with its floorplan check
b0-place: b0-source
	@$(B0_MAKE) $(B0_ROOT)/pe_tile/placed.rpt check-floorplan-pe_tile

# The B0 tile routed and streamed in the base outline
b0-route: b0-source
	@$(B0_MAKE) $(B0_ROOT)/pe_tile/routed.rpt $(B0_ROOT)/pe_tile/final.gds

b0-test: b0-source
	BENCH_BUILD=$(CURDIR)/$(B0_ROOT)/bench bash $(B0_SOURCE)/tb/run_bench.sh
