R21: one clean run of releases 1.5 and 1.6, with releases 1.0 to 1.4
====================================================================

The run started in a fresh clone of commit ``e77c9eb`` whose ``build`` was an
empty folder. It built every layout (``make route``, ``make b0-route
b0-views``, ``make b0-top``, ``make g1-route``, ``make lp-layouts``,
``make lp2-layouts``, ``make sp-layouts``, ``make b1-layouts b1-record``).
Then two chains ran side by side with four cores for each sign-off run:
``make signoff``, ``make sp-signoff``, ``make b1-signoff``, ``make
sp-release`` and ``make b1-release`` in one, ``make g1-signoff``, ``make
lp-signoff`` (once the reduction partition's run had ended) and ``make
lp2-signoff`` in the other. Every whole run took ``--record``, so that
``runs/signoff.csv`` holds this run's figures. Last came the mutant tests
and proofs, the hand-offs of releases 1.4, 1.5 and 1.6, and the unit
picture. CI (``.ci/run``) passed at the next commit, ``0cad1ab``, in a fresh
clone with an empty HOME, in 18.5 minutes beside this run. That commit
changes only the order in which the scan check judges a flip-flop count,
so that the broken-chain reject case shows its chain faults again.

.. code-block:: text

   07:48:59 start e77c9eb83f651b901e67cd227f7fa9693b397771
   07:52:49 route done, exit 0
   07:56:30 b0 done, exit 0
   07:59:51 g1-layouts done, exit 0
   08:02:39 lp-layouts done, exit 0
   08:05:19 lp2-layouts done, exit 0
   08:07:12 sp-layouts done, exit 0
   08:09:00 b1-layouts done, exit 0
   08:53:57 g1-signoff done, exit 0
   09:04:12 signoff done, exit 0
   09:34:33 lp-signoff done, exit 0
   09:45:44 sp-signoff done, exit 0
   10:03:09 lp2-signoff done, exit 0
   10:20:35 b1-signoff done, exit 0
   10:51:32 sp-release done, exit 0
   11:17:35 b1-release done, exit 0
   11:22:04 mutants done, exit 0
   11:23:11 lp2-handoff done, exit 0
   11:24:19 b1-handoff done, exit 0
   11:24:24 unit-images done, exit 0
   11:24:24 end

Every whole run and every release run gave SIGNOFF PASS. Every row of
``runs/signoff.csv`` for the eleven earlier configurations came out
unchanged, and release 1.4's top is identical, DEF for DEF, to R18's
(sha256 ``910693f3bd294deb...``). The five new layouts are identical, DEF
for DEF, to R20's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release run
     - Setup SS / hold FF (ps)
     - Power (mW)
     - Mutants, all / control
   * - ``pe_tile_sp``
     - PASS, 29 checks
     - PASS, 30 checks
     - +36.3 / +14.4
     - 18.47
     - 86.7% / 95.0%
   * - ``reduction_sp``
     - PASS, 28 checks
     - PASS, 29 checks
     - +19.4 / +15.6
     - 1.03
     - 93.3% / 80.0%
   * - ``cluster_sp``
     - PASS, 30 checks
     - PASS, 31 checks
     - +38.0 / +10.7
     - 77.80
     - 96.7% / 100%
   * - ``reduction_b1``
     - PASS, 28 checks
     - PASS, 29 checks
     - +19.4 / +15.6
     - 1.03
     - 93.3% / 85.0%
   * - ``cluster_b1``
     - PASS, 30 checks
     - PASS, 31 checks
     - +38.0 / +10.7
     - 77.80
     - 96.7% / 100%

The sign-off's ``frozen`` check found no released cell moved or removed in
the spared levels and counted 352, 176 and 384 cells added (the spares
with a connection, against 374, 187 and 408 placed) and 45, 21 and 46 nets
rerouted. On ``reduction_b1`` it found no cell added and the base layers
kept, with 42 nets rerouted. ``equiv`` and ``rtl`` passed on both B1
configurations. The spares draw 0.27, 0.14 and 0.30 uW on the workload.

Not run in R21: the hold trace of the tops, which no figure of these
releases needs.
