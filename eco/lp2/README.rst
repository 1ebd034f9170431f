Release 1.4: the low-power top laid out again
=============================================

Release 1.4 is release 1.3's cluster with a new top. The tiles are release
1.3's and the reduction partition is A0's, each as released, and the top's
RTL, synthesized netlist, outline, pins, pin order and port budgets are
unchanged. The specification's section "Top layout (release 1.4)" gives the
causes of the old top's hold buffers and the changes that remove them, and
the review items T1 to T11 of the design review cover it.

Layout
------

``make lp2-layouts`` copies the layout scripts to ``build/lp2/flow`` and
appends ``cluster.cfg.tcl`` of this folder to the top's settings there, so
that no other level reads them. The top then runs through the flow from the
shared top netlist (``build/cluster/synth.v``) in ``build/lp2/base``, with the
released partitions' views, up to the clock balance on the routed top. The
routed ECO of ``eco/b0/top.mk`` then repairs hold on the balanced top, and
fill, extraction and stream follow in ``build/lp2/cluster``.

The settings differ from the top's own in five ways:

* no hold repair after clock tree synthesis or on global routes, and on the
  routed top a repair of every path under 8 ps in both modes at FF;
* every hold repair keeps 40 ps of setup in hand (``hold_setup_margin``):
  the top's latest setup paths run from the DMA input's valid through its
  fanout to the input slice's registers, and pins on them also end the data
  ports' hold paths, which a repair without the margin pads down to 0 ps of
  setup;
* ``scan_order.tcl`` after clock tree synthesis, which stitches each chain
  again leaf by leaf, from the latest leaf to the earliest, over the same
  registers and with the same head and output buffer, and writes the new
  order to ``scan_chains.txt``;
* LVT buffers for the clock trees;
* the library's delay cells ``HB1xp67`` to ``HB4xp67`` allowed, which the
  hold repair picks where they serve.

Hold trace
----------

``make trace-top`` traces every hold buffer of a routed top to the worst hold
path through it, by class, and writes the clock tree's depth, insertion and
boundary pairs (``hold_trace.tcl``, ``hold_trace.py``, ``trace.mk``). By
default it reads release 1.3's top and its sign-off run into
``build/trace/cluster_lp``. For this release, run::

  make trace-top TRACE_TOP=build/lp2/cluster TRACE_SIGNOFF=build/signoff/cluster_lp2 \
    TRACE_OUT=build/trace/cluster_lp2 TRACE_FLOW=build/lp2/flow

Sign-off
--------

``signoff/cluster_lp2.toml`` is written by ``configs.py`` from
``signoff/cluster_lp.toml`` (``make lp2-configs``). Its ``[frozen]`` table keeps
the ports, pins, pin order and outline of release 1.3's final top.
``make lp2-signoff`` runs the whole sign-off, the gap check on the top's
GDS, the views check of its partitions and the own checks of release 1.3 on
the new top (scan shift, four-state reset, flat timing, cross-level skew,
SLVT and pins, macro clocks), and needs the runs of ``pe_tile_lp`` and
``reduction`` first. ``make lp2-release`` runs the release bars and the
same gap and views checks, and
``make lp2-handoff`` writes ``build/handoff/lp2`` and compares its pin order
with release 1.0's.
