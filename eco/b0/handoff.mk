# Hand-off of revision B0
# The B0 tile and top come from their own folders and the reduction
# partition is A0's. The top's views are written against the B0 tile's.

B0_HANDOFF_THREADS ?= 4
b0_handoff_partition_views = $(foreach corner,ss tt ff,$(B0_TOP_TILE)/views/pe_tile_$(corner).lib $(B0_TOP_REDUCTION)/views/reduction_$(corner).lib) \
  $(B0_TOP_TILE)/views/pe_tile.lef $(B0_TOP_REDUCTION)/views/reduction.lef
b0_views_command = $(b0_top_setting) timeout $(B0_TOP_TIMEOUT) $(call pnr_with_threads,$(B0_HANDOFF_THREADS)) flow/views.tcl

# Write the B0 top's views, one session a corner. The final database is a
# stamp input and no prerequisite, so that the views never start the ECO,
# which b0-top runs before them.
$(B0_TOP_DIR)/views/views.done: FORCE
	$(call stamped,$@,$(B0_TOP_DIR)/final.odb flow/views.tcl $(b0_top_common) $(b0_handoff_partition_views),mkdir -p $(@D) && $(foreach corner,ss tt ff,CORNER=$(corner) $(b0_views_command) &&) touch $@,$(@D)/views.log,$(PNR_VERSION))

HANDOFF_INPUTS += b0-views b0-top $(B0_TOP_DIR)/views/views.done
HANDOFF_COPIES += handoff-b0-pe_tile handoff-b0-reduction handoff-b0-cluster handoff-pins

.PHONY: handoff-b0-pe_tile handoff-b0-reduction handoff-b0-cluster handoff-pins handoff-reject

handoff-b0-pe_tile:
	$(call handoff_copy,$(B0_TOP_TILE),pe_tile,$(HANDOFF_DIR)/b0/pe_tile)

# Copy A0's reduction hand-off whole, with a note that says so.
handoff-b0-reduction: handoff-a0-reduction
	@rm -rf $(HANDOFF_DIR)/b0/reduction && mkdir -p $(HANDOFF_DIR)/b0
	cp -r $(HANDOFF_DIR)/a0/reduction $(HANDOFF_DIR)/b0/reduction
	@printf '%s\n' "Reduction partition of revision B0" "" \
	  "Revision B0 changes only the PE tile and uses the reduction partition" \
	  "of revision A0. Every file here is a copy of the same file in" \
	  "a0/reduction, written from the A0 layout in $(B0_TOP_REDUCTION)." \
	  > $(HANDOFF_DIR)/b0/reduction/README
	@echo "Hand-off of reduction in $(HANDOFF_DIR)/b0/reduction, copied from A0"

handoff-b0-cluster:
	$(call handoff_copy,$(B0_TOP_DIR),cluster,$(HANDOFF_DIR)/b0/cluster)

# Write the pin order of both revisions from their final DEFs. The tables
# must be identical, because B0 keeps A0's outlines and pins.
pin_table_levels = pe_tile build/pe_tile/final.def $(B0_TOP_TILE)/final.def \
  reduction build/reduction/final.def $(B0_TOP_REDUCTION)/final.def \
  cluster build/cluster/final.def $(B0_TOP_DIR)/final.def

handoff-pins:
	tclsh flow/pin_table.tcl $(HANDOFF_DIR)/a0/pin_order.tsv $(HANDOFF_DIR)/b0/pin_order.tsv $(pin_table_levels)

# The pin order must refuse a tile with one pin moved.
PIN_REJECT := build/handoff-reject
PIN_REJECT_CASE := tests/cases/pin_order_reject
pin_reject_command = tclsh flow/pin_table.tcl $(PIN_REJECT)/a0.tsv $(PIN_REJECT)/b0.tsv pe_tile $(PIN_REJECT_CASE)/pe_tile.def $(PIN_REJECT_CASE)/$(1)

handoff-reject:
	@rm -rf $(PIN_REJECT) && mkdir -p $(PIN_REJECT)
	@echo "Comparing the tile's pins with themselves, log in $(PIN_REJECT)/same.log"
	@$(call pin_reject_command,pe_tile.def) > $(PIN_REJECT)/same.log 2>&1 \
	  || { echo "FAIL the pin order refused two equal tiles"; tail -n 20 $(PIN_REJECT)/same.log; exit 1; }
	@echo "Comparing them with a copy whose clk has moved, log in $(PIN_REJECT)/moved.log"
	@if $(call pin_reject_command,pe_tile_moved.def) > $(PIN_REJECT)/moved.log 2>&1; then \
	  echo "FAIL the pin order passed a tile with a moved pin"; exit 1; \
	fi
	@grep -q "^differ: pe_tile clk " $(PIN_REJECT)/moved.log \
	  || { echo "FAIL the pin order did not name the moved pin"; tail -n 20 $(PIN_REJECT)/moved.log; exit 1; }
	@test ! -f $(PIN_REJECT)/b0.tsv || { echo "FAIL the refused tables were left in place"; exit 1; }
	@grep "^differ:" $(PIN_REJECT)/moved.log
	@echo "PASS the pin order refused the moved pin"
