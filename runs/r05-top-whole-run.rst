R05: the top's whole sign-off run in the first outline
=====================================================

The top's whole ``signoff run`` with ``--record`` read the routed layout of
R04 (V6 cut pitch, commit ``3faf2e2`` and later) and the partitions' passing
reports. It passed 28 checks, among them every slack check in both modes at
SS, TT and FF (setup +14.7 ps, hold +17.9 ps), crossings, DRC, LVS, levels,
bench, gate simulation and mutants. It failed two:

.. code-block:: text

   FAIL  ir      fail drop/VDD: 1.8738 % (at most 1), 11.8 mV at u_tile0 (96.978, 47.076)
                 fail drop/VSS: 1.8562 % (at most 1), 11.7 mV at u_tile0 (96.898, 46.006)
   FAIL  record  fail pending/*: nothing fails under the pending row cluster:record: remove the row

``record`` failed only on the pending row, which the run made obsolete by
writing the top's figures into ``runs/signoff.csv``. The row was removed.

The IR figure is new. R04's top run read 0.71%, because the tile had no
passing report then and its power counted as zero. This run took 27.62 mW
for each tile from the tile's own run, 115 mW in all. The solver puts each
partition's power on one node at the partition's center, so the 11.8 mV is
the drop from the M7 straps through the V6 cuts and the partition's own M6
pins to that point, which the tile's own analysis (fed at the crossings,
1.01%) also counts in part. Every tile reads the same drop, and the top's
own cells stay under 0.6%.

The fix that follows is in the next outline: the top's M7 straps at half the
pitch, 14 to the tile pitch, so that each partition's M6 pins meet twice as
many crossings. The figure stands in ``signoff/pending`` until a whole run on
that layout.

Flat timing was run again on this run's netlists with the corrected skew
measure (the capturing register's clock arrival less the launching one's).
At SS the largest skew was 33.4 ps on links, 33.8 ps on the load and unload
chains, 48.2 ps on the band paths and 27.6 ps on the reset, against the
30 ps of the port budgets.
