# Unit pictures of the routed tops

PYTHON_EXE ?= python3
UNIT_IMAGE_WIDTH ?= 2400

# Routed top and partition abstracts by revision
unit_image_def_b0 = build/b0/cluster/final.def
unit_image_blocks_b0 = build/b0/pe_tile/views/pe_tile.lef build/reduction/views/reduction.lef
unit_image_title_b0 = cluster, revision B0, the top's own cells by unit
unit_image_def_1g = build/1g/cluster/final.def
unit_image_blocks_1g = build/1g/pe_tile/views/pe_tile.lef build/1g/reduction/views/reduction.lef
unit_image_title_1g = cluster, 1.0 GHz grade, the top's own cells by unit
unit_image_def_lp = build/lp/cluster/final.def
unit_image_blocks_lp = build/lp/pe_tile/views/pe_tile.lef build/reduction/views/reduction.lef
unit_image_title_lp = cluster, release 1.3, the top's own cells by unit
unit_image_def_lp2 = build/lp2/cluster/final.def
unit_image_blocks_lp2 = build/lp/pe_tile/views/pe_tile.lef build/reduction/views/reduction.lef
unit_image_title_lp2 = cluster, release 1.4, the top's own cells by unit
unit_image_def_sp = build/sp/cluster/final.def
unit_image_blocks_sp = build/sp/pe_tile/views/pe_tile.lef build/sp/reduction/views/reduction.lef
unit_image_title_sp = cluster, releases 1.5 and 1.6, the top's own cells by unit with the spares

# Cell and SRAM abstracts as flow/platform.tcl names them
unit_image_platform_lefs = $(shell printf 'source flow/platform.tcl\nputs [concat $$tech_lef $$cell_lefs $$sram_lefs]\n' | FLOW_HOME=$(FLOW_HOME) tclsh)
unit_image_inputs = $(unit_image_def_$(1)) $(unit_image_blocks_$(1)) $(unit_image_platform_lefs)

.PHONY: unit-images
.NOTINTERMEDIATE: build/images/cluster_%_units.png

# The layouts are read as they stand and are never prerequisites, so that a
# picture never starts a layout stage.
build/images/cluster_%_units.png: flow/unit_image.py FORCE
	@test -n "$(unit_image_platform_lefs)" || { echo "$@: flow/platform.tcl named no LEF under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@for file in $(call unit_image_inputs,$*); do \
	  test -f $$file || { echo "$@: missing $$file"; exit 1; }; \
	done
	$(call stamped,$@,$(call unit_image_inputs,$*) flow/unit_image.py,$(PYTHON_EXE) flow/unit_image.py --def $(unit_image_def_$*) --lef $(unit_image_platform_lefs) $(unit_image_blocks_$*) --title "$(unit_image_title_$*)" --width $(UNIT_IMAGE_WIDTH) --image $@,build/images/cluster_$*_units.log,)
	@sed -n '/^unit /,$$p' build/images/cluster_$*_units.log

# Committed copies
doc/images/cluster_%_units.png: build/images/cluster_%_units.png
	cp $< $@

unit-images: doc/images/cluster_b0_units.png doc/images/cluster_1g_units.png doc/images/cluster_lp_units.png \
  doc/images/cluster_lp2_units.png doc/images/cluster_sp_units.png

# Windows of the A0 top where its wires meet a partition's edge: the
# reduction partition's south rail and tile 2's north via stack, each
# 0.5 um square, metal by metal. The layout is read as it stands.
.PHONY: gap-images
gap_image_place_reduction_south = 501.2 10.93
gap_image_place_tile2_north = 281.565 79.0
doc/images/cluster_%_edge.png: flow/window_image.py FORCE
	@test -f build/cluster/final.gds || { echo "$@: missing build/cluster/final.gds"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/window_image.py build/cluster/final.gds $(gap_image_place_$*) 0.25 $@

gap-images: doc/images/cluster_reduction_south_edge.png doc/images/cluster_tile2_north_edge.png
