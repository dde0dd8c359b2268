Run 22: make signoff from a clean checkout of cf6df2d (release 1.1)
====================================================================

``make signoff SIGNOFF_FLAGS=--release NUM=8`` in a fresh clone of cf6df2d
with an empty build folder, nothing else running on the machine. One make
call built A0 from the RTL to GDS, ran A0's sign-off beside the B0 ECO and
its two trim rounds, then B0's sign-off beside the own checks and the
hand-off views of both revisions. ``--release`` applies the release bars and
compares each revision with its row of ``runs/signoff.csv`` (A0: run 19, B0:
run 21). The whole call took 4:12:47 (``/usr/bin/time``), 655% of one core on
average, 6.7 GB at most in one process::

   signoff: A0 passed, B0 build passed, B0 passed, own checks and views passed
   SIGNOFF PASS wpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wpc_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

The two sign-off logs are in ``runs/run22_signoff_a0.txt`` and
``runs/run22_signoff_b0.txt``, less the lock check's line. Both verdicts
name the lock not applicable, since the clone has no lock
folder beside it; ``signoff lock`` in the working tree at cf6df2d passed
(0 of 44 locked files missing or changed, no pending row).

Repeatability
-------------

Each A0 stage report matched run 19's byte for byte (placement, clock tree,
global route, the closing round's start and repaired timing, the trim
round's start), detailed routing ended with the same wire lengths by layer,
and ``final.odb`` has the same MD5 sum as run 19's
(``f742e1bc2f1c1e2413ab80db876b976e``); the GDS files differ only in their
time stamps' bytes. B0's ``eco.odb``, ``trim.odb`` and ``final.odb`` have the
MD5 sums of run 21's. The figures below are therefore those of runs 19 and
21, and their records' tables (area by class, power by group, the flow's
setup by stage) hold for this run.

Times
-----

A0 stage times (``build/wpc/logs/runtimes.txt``), 8,164 s to GDS (run 19:
7,428 s on the same inputs)::

   synth 80 s, floorplan to grid 15 s, gplace 363 s, place 1058 s, cts 349 s,
   groute 222 s, route 1794 s, close 2571 s, trim 1649 s, fill 37 s, gds 26 s

A0's sign-off ran 31 minutes beside the B0 build. ``make -j 2 b0`` took
5,609 s: ECO 1,845 s, first trim round 1,787 s, second round 1,618 s, and
the ECO report's timing runs. B0's sign-off then ran 22 minutes beside the
own checks and the views. Under ``--release`` the DRC check ran the kit's
main deck without its extra rules ("the kit's extra rules were not run:
this is a release of over 10,000 cells"): 1,402 s for A0, 1,321 s for B0,
against 4,332 s and 3,613 s with them in runs 19 and 21, which passed them
clean on the same databases.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - A0
     - B0
   * - setup WNS at slow, 220 ps uncertainty
     - +0.005171 ns
     - +0.030616 ns
   * - hold WNS at fast, 40 ps (A0) and 60 ps (B0)
     - +0.04274 ns
     - +0.06002 ns
   * - standard-cell area (goal 920,000 um2)
     - 901,410 um2
     - 903,920 um2
   * - power on the workload, typical (goal 28.5 mW)
     - 22.794 mW
     - 22.809 mW
   * - wire length
     - 3,904,000 um
     - 3,908,700 um
   * - goals, record
     - 9 of 9, 16 of 16
     - 11 of 11, 18 of 18
   * - ECO, sign-off's shares
     - 
     - 0.19% added, 0.05% moved
   * - ECO report (own check, 58,213 cells at start)
     - 
     - 122 added (0.21%), 1 removed, 54 resized, 27 moved (0.05%)
   * - clock check, func and shift, slow (own check)
     - latest sink 2.424 ns, skew 0.484 ns
     - latest sink 2.426 ns, skew 0.488 ns
   * - hold cells (own check)
     - 520, 0.94% of 900,269 um2
     - 592, 1.07% of 903,916 um2
   * - scan (own check)
     - 9 chains, 5,436 flops shift through
     - 9 chains, 5,436 flops shift through
   * - RTL compare points on random cycles
     - 422 of 20,176
     - 422 of 20,176

Every other check of sign-off passed for both revisions: macros, equivalence,
routing, LVS, clocks, constraints, exceptions, SDC, DRC, gate-level
simulation, power, mutants (87% and 95%, survivors 0, 1, 12, 13 and 104),
IR drop, RTL, and for B0 the frozen items. The own checks passed: the
four-state check on the RTL and the synthesized netlist, macro-pin resets
(22 flops), scan, the clock check, hold cells and TopMetal2 for both
revisions, B0's ECO report and its bad-input run, and the views of both
revisions in ``build/views/a0`` and ``build/views/b0`` (GDS, LEF, netlist,
three SPEF and three Liberty models, each model written in a session of its
own corner, and the SDC of both modes).

Release 1.1 is commit cf6df2d.
