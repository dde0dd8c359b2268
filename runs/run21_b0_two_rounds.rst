Run 21: B0 in two trim rounds with kept wires, on run 19's A0
=============================================================

Run 19's B0 missed setup by 18 ps after its one trim round, on nets that the
round had routed again. Run 20 showed that routing the failing paths'
unchanged nets again costs setup. b76cd7f gives B0 two trim rounds, each on
the extraction of the one before, and lets both keep the wires of the nets
that they leave as they were. This run built that B0 on run 19's A0 and
signed it off.

What ran
--------

Run 19's B0 start and ECO result (``start.odb``, ``eco.odb`` and their
extractions, which b76cd7f leaves unchanged, since the ECO script and its
libraries behave as before for it), then the two rounds of the Makefile's
``trim`` and ``retrim`` recipes at 8 threads, outside make:
``flow/trim.tcl`` with ``FLOW_REVISION=b0`` from ``eco`` to ``trim``, the
extraction of ``trim.odb``, and ``flow/trim.tcl`` again from ``trim`` to
``final``; then the GDS, the extraction of the result, B0's own checks
(``make check-b0``'s commands) and
``signoff run signoff/wpc_b0.toml -D layout=r19 --record -j 8``, whose
layout folder holds run 19's A0 (``build/r19``) and whose ``build/b0`` holds
this run's B0. ``make signoff`` at b76cd7f runs the same stages from a clean
checkout.

Rounds
------

Flow timer at slow (setup) and fast (hold, 60 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ns)
     - hold WNS at fast (ns)
   * - ECO routed (round 1 start)
     - -0.571 / -2.59
     - +0.024
   * - round 1 repaired
     - +0.022 / 0
     - +0.060
   * - round 1 routed (round 2 start)
     - -0.038 / -0.04
     - +0.059
   * - round 2 repaired
     - +0.030 / 0
     - +0.060
   * - sign-off
     - +0.031 / 0
     - +0.060

Round 1 (1,288 s) unrouted the 176 nets of the paths under 20 ps, added 4
buffers for slew, 4 for setup and 70 hold buffers, gave 164 unchanged nets
their wires back and routed 188 changed ones; 2 diodes followed. Round 2
(1,257 s) unrouted 52 nets, added 1 setup buffer and 2 hold buffers, kept 47
wires and routed 10 nets; 2 diodes followed. The same second round without
kept wires, on run 19's one-round B0, routed 127 nets and ended at
-0.072 ns on a path that it had not changed (``ctx_measured[1]`` to
``u_regs/samples[22]``), so both the second round and the kept wires are
needed.

Sign-off
--------

``SIGNOFF PASS wpc_b0: 30 passed; not applicable: rebuilt, levels, faults,
record``::

   figures: cell_area_um2=9.0392e+05 power_mw=22.809 setup_slack_ns=0.030616
            hold_slack_ns=0.06002 cells_added_share=0.0018724 cells_moved_share=0.00046381

Setup +0.031 ns at slow, hold +0.060 ns at fast with 60 ps of uncertainty, no
transition over 0.9 ns (worst 0.764 ns), the clock tree, logic, ports, pins
and outline frozen, DRC clean (3,613 s), LVS, routing, antenna, IR (0.09%),
power (22.81 mW, 7.26 mW of it in the clock network), equivalence with A0's
synthesized netlist, gate-level simulation, RTL (422 compare points on
random cycles, as in A0) and mutants passed. ``--record`` wrote B0's row of
``runs/signoff.csv``.

B0's own checks on the same database (``make check-b0``'s commands, all
passed): ``scripts/eco_report.py`` 122 cells added (0.21%, limit 3%), 1
removed, 54 resized, 27 moved (0.05%, limit 2%) of 58,213, macros kept;
hold cells 592 (1.07%); the clock check on the extraction (latest sink
2.426 ns, skew 0.488 ns at slow); nine scan chains shift through; no
TopMetal2 shape. The hand-off views of this B0 were not built here; the
release run builds them.
