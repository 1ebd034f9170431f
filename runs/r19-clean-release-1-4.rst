R19: one clean run of release 1.4, with releases 1.0, 1.2 and 1.3
==================================================================

The run started in a fresh clone of commit ``37ef390`` whose ``build`` was an
empty folder. It built the layouts of A0, of the B0 tile and top, of the
grade, of release 1.3 and of release 1.4 (``make route``,
``make b0-route b0-views``, ``make b0-top``, ``make g1-route``,
``make lp-layouts``, ``make lp2-layouts``). Then ``make signoff`` and
``make g1-signoff`` ran side by side with four cores for each sign-off run,
``make lp-signoff`` once the grade's runs and the reduction partition's run
had ended, and ``make lp2-signoff`` once the runs of ``pe_tile_lp`` and the
reduction partition had ended. Every whole run took ``--record``
(``SIGNOFF_RUN_FLAGS``), so that ``runs/signoff.csv`` holds the figures of
this run's layouts. Last came the release run of ``cluster_lp2``
(``make lp2-release``), the mutant tests and proofs, the hand-off of
release 1.4, the hold traces of both low-power tops and the unit pictures.

.. code-block:: text

   03:43:50 start 37ef39067fee7a0dafa1822b4155d0858be4a1b1
   03:48:25 route done
   03:51:41 b0 done
   03:54:56 g1 layouts done
   03:57:31 lp layouts done
   03:59:40 lp2 layouts done
   04:43:34 make g1-signoff done, exit 0
   04:43:34 reduction run ended, exit 0
   04:53:48 make signoff done, exit 0
   04:54:41 pe_tile_lp and reduction runs ended
   05:20:45 make lp2-signoff done, exit 0
   05:21:56 make lp-signoff done, exit 0
   05:34:36 make lp2-release done, exit 0
   05:42:01 mutant tests and proofs done, exit 0
   05:43:20 make lp2-handoff done, exit 0
   05:43:47 trace of cluster_lp done, exit 0
   05:44:10 trace of cluster_lp2 done, exit 0
   05:44:31 unit images done, exit 0
   05:44:31 end

Every layout of releases 1.0, 1.2 and 1.3 came out identical, DEF for DEF,
to R17's, after the flow's scripts took the new settings of release 1.4,
each of which defaults to the old behavior. Release 1.4's top came out
identical to the one of R18 (sha256 ``910693f3bd294deb...``).

First attempt
-------------

A first attempt at commit ``d29163a`` gave its whole runs both
``--release`` and ``--record``. Every run stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The whole runs now take ``--record`` alone, and the release run of
``cluster_lp2`` follows them. The run was started again from an empty build
folder at ``37ef390``, whose only other changes are the mutant tests and
proofs below.

Whole runs and the release run
------------------------------

.. code-block:: text

   SIGNOFF PASS cluster_lp2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pe_tile_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pe_tile_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reduction_1g: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS reduction: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pe_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   release: SIGNOFF PASS cluster_lp2: 31 passed; not applicable: antenna, rebuilt, faults

A run that records has no ``record`` check of its own, so each whole run
passed one check fewer than in R17. Every row of ``runs/signoff.csv`` now
holds the figures of its configuration's whole run here, which were read
back and compared with each run's report after the run; the release run of
``cluster_lp2`` passed its ``record`` check against them. The rows of
``cluster`` and ``cluster_b0``, which dated from R08, and ``cluster_lp``'s
power, recorded before the top's run waited for the reduction partition's,
are renewed. The release runs of the other ten configurations were not run
here (R11, R15 and R17 passed them on the same layouts).

Own checks
----------

``make signoff``, ``make g1-signoff``, ``make lp-signoff`` and
``make lp2-signoff`` ran the own checks of every revision and exited 0.
Release 1.4's:

.. code-block:: text

   Scan shift of pe_tile: all 9 chains pass, 6 SRAM macros clocked in every shift cycle
   Scan shift of reduction: all 9 chains pass, no SRAM macros
   Scan shift of cluster: all 9 chains pass, 24 SRAM macros clocked in every shift cycle
   Four-state check of cluster: all 96 control outputs known in and after reset
   PASS func SS setup, whole design: worst slack 19.4 ps (u_reduction/g_psum[1].u_fifo.g_entry[0].entry_q[1]$_SDFF_PP0_/CLK to u_reduction/u_tree.u_low_a ...
   PASS func FF hold, whole design: worst slack 10.7 ps (u_red_out_slice.main_q[6]$_SDFFE_PP0P_/CLK to u_red_out_slice.skid_q[5]$_SDFFE_PP0P_/SI), tot ...
   Flat timing of cluster: PASS
   PASS clocks: func SS setup, link: largest clock skew -21.9 ps over 3688 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, chain: largest clock skew 19.1 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, band: largest clock skew 20.5 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func SS setup, reset: largest clock skew 19.3 ps over 9592 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, link: largest clock skew -22.2 ps over 3688 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, chain: largest clock skew 19.7 ps over 3294 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, band: largest clock skew 18.4 ps over 1597 register-to-register paths, limit 30 ps
   PASS clocks: func FF hold, reset: largest clock skew -15.6 ps over 9592 register-to-register paths, limit 30 ps
   PASS SLVT cluster: 1.7% of 18198 cells (RVT 16432, LVT 1461, SLVT 305), limit 35%
   Targets: PASS
   macro clocks: PASS, 12 runs

The top's eight core chains keep 2,093 to 2,091 flops each and the ring
chain 1,058, with the same polarity at every scan output as release 1.3's.

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3
     - Release 1.4
   * - Cluster power on the workload at SS (goal 78.3 mW)
     - 78.584 mW
     - 77.799 mW
   * - The top's own cell area (goal 3,000 um2)
     - 3,153.3 um2
     - 2,774.2 um2
   * - Top setup at SS, hold at FF
     - +29.6, +8.3 ps
     - +38.0, +10.7 ps
   * - Mean clock arrival at the top's registers, SS (sign-off ``clocks``)
     - 627.9 ps
     - 528.9 ps
   * - Port skew at SS (limit 55.5 ps)
     - 26.9 ps
     - 18.1 ps
   * - IR drop of the top
     - 0.48%
     - 0.48%
   * - Hold buffers in the top (hold trace)
     - 5,999
     - 1,938
   * - The top's own cells (hold trace)
     - 22,547
     - 18,198

The hold traces of both tops (``make trace-top``) came out the same as in
R18, class for class: 1,938 hold buffers in 998 chains in release 1.4
(1,320 on port inputs, 155 on scan stitches, 288 on partition-to-top paths,
175 on port outputs) against 5,999 in 2,767 chains in release 1.3. R18
gives the tables.

Mutants
-------

The sign-off's mutants check passed at every level at its bars, with the
locked testbench, and its survivors are those of R17: tile 4, 11, 15, 27 (29
on B0) and 92, reduction 12, 19, 24, 95, 100, 105, 107 and 108, top 0 and
16. Each was traced to its cause, and six now have a better test or a
proof outside the sign-off's own check.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Mutation
     - Why the bench misses it
     - Now
   * - tile 4
     - the partial-sum clock gate's enable always on
     - ``psum_data`` changes only while its valid is low, and the reduction
       partition's FIFO loads it only with valid
     - proved equal with that FIFO (``tile_psum_data``)
   * - tile 11
     - the clock of the east link FIFO's entry 3 inverted
     - the entry is written half a cycle early but never read then while
       the sender keeps to its credits
     - open: neither a test nor a proof
   * - tile 15
     - the reset value of ``halted_q[0]`` inverted
     - it differs only in reset and the first cycle after, when the
       engine's running bits are 0
     - proved equal with the engine (``tile_unload_halted_reset``)
   * - tile 27 (29 on B0), reduction 19, 105, 107
     - the ring snapshot handshake's request, acknowledge or hold changed
     - with the core clock 18 times the ring clock, the copies come out as
       fresh or fresher, which the interface specification allows
     - open: not equal to the design, and no test can pin the capture cycle
   * - tile 92
     - the west link's transmit gate enable always on
     - the top's boundary register loads only with valid
     - proved equal with that register (``tile_link_w_data``)
   * - reduction 12
     - the command toggle inverted
     - the last command repeats, and nothing checked N after the ring run's
       clear
     - caught by the ring reset inside a core reset
   * - reduction 24
     - ``tag_q`` loads in every cycle
     - the top holds ``net_in_data`` for the whole action
     - proof without an answer (exit 2)
   * - reduction 95
     - the ring reset flag's condition inverted for ``command_seen_q``
     - no test wrote the reduction partition's ``COMMAND`` during a core
       reset
     - caught by the ring reset inside a core reset
   * - reduction 100, 108
     - a partial-sum FIFO entry's reset removed or inverted
     - the stale word never becomes valid
     - proofs without an answer (exit 2)
   * - top 0
     - the clock of unload FIFO slot 14, lane 3 inverted
     - the word is written half a cycle early with the same data
     - proof without an answer (exit 2)
   * - top 16
     - tile 2's command synchronizer's second stage resets to 1
     - no test wrote ``COMMAND`` after a ring reset inside a core reset
     - caught by the ring reset inside a core reset

The better test (``tests/cases/mutant_tests``) is a stage at the end of the
``reset_ring`` run: a ring reset inside a core reset, ``COMMAND`` written to
every node while the core is still in reset, each ``STATUS`` read, each
command taken once after the core reset, and N kept in three snapshot reads
after the clear. It runs on a patched copy of the testbench. The testbench
is locked, and the sign-off command refuses a row that would leave its lock
open, so the test cannot join the sign-off's mutants check, which therefore
still counts reduction 12 and 95 and top 16. ``make mutant-tests`` checks
that each of the three mutants passes the locked bench's run and fails the
copy's, and that the design passes both, and ``make mutant-tests-reject``
that a mutant changing only a comment stops it. The three proofs compare the
mutated unit with the design's, each together with the units that read it
in the cluster, in reset mode with scan held off (``make mutant-proofs``),
and a case without the reader must fail. The bench's figures are unchanged:
86.1% issue on ``b0_cg``, reduction 7 cycles, step size 14.

.. code-block:: text

   PASS design_locked_bench: the run's result is pass, as it must be
   PASS design_with_test: the run's result is pass, as it must be
   PASS cluster_16_locked_bench: the run's result is pass, as it must be
   PASS cluster_16_with_test: the run's result is fail, as it must be
   PASS reduction_12_locked_bench: the run's result is pass, as it must be
   PASS reduction_12_with_test: the run's result is fail, as it must be
   PASS reduction_95_locked_bench: the run's result is pass, as it must be
   PASS reduction_95_with_test: the run's result is fail, as it must be
   MUTANT TESTS PASS
   PASS the check refused the mutant that the test cannot catch
   mutant proof tile_psum_data: EQUIVALENT
   mutant proof tile_link_w_data: EQUIVALENT
   mutant proof tile_unload_halted_reset: EQUIVALENT
   PASS the proof refused the write-back without its boundary register

The proofs of reduction 24, 100 and 108 and top 0 (cases in
``tests/cases/mutant_proofs``) were run outside R19, before it, and ended
without an answer after 440 to 985 s each. They are not part of
``make mutant-proofs``.

Hand-off and pictures
---------------------

``make lp2-handoff`` wrote ``build/handoff/lp2``: release 1.3's tile and
the reduction partition as copies of ``build/handoff/lp``, and the new top's
GDS, netlist, abstract, Liberty at SS, TT and FF (each corner in a session
of its own), SPEF and constraints. Its pin order table equals release 1.0's
byte for byte:

.. code-block:: text

   Wrote build/handoff/lp2/pin_order.tsv: 2320 pins
   The release's pin order equals the base revision's: build/handoff/lp2/pin_order.tsv

``make unit-images`` drew release 1.3's and release 1.4's tops by unit
(``doc/images/cluster_lp_units.png``, ``cluster_lp2_units.png``).

Continuous integration (``.ci/run``) passed in a fresh clone of
``37ef390`` with an empty HOME and build folder in 13.3 minutes, beside
this run's last part.

Not run in R19: the release runs of the ten configurations of releases 1.0,
1.2 and 1.3, the hand-offs' own comparison with R17's files, and the four
unanswered mutant proofs.
