Run 26: A0, B0 and B1 from an empty build folder, recorded
==========================================================

Run 26 ran ``make signoff SIGNOFF_FLAGS=--record NUM=8`` at 4b7080a in the
working tree, with an empty build folder on a new machine of the same kind
and nothing else running. 4b7080a has the design inputs of 8dc37e3 (run 25);
the commits between change only records. One make call built A0 from the RTL
to GDS, signed it off beside the B0 ECO, built B1 beside B0's sign-off, and
signed off B1 beside the own checks and views of B0 and B1. It wrote the rows
of ``runs/signoff.csv`` for ``wpc``, ``wpc_b0`` and ``wpc_b1`` (352be7d)::

   signoff: A0 passed, B0 build passed, B0 passed, B1 build passed, B1 passed,
            A0 own checks passed, B0 and B1 own checks and views passed
   SIGNOFF PASS wpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wpc_b0: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS wpc_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Times
-----

The call took about 2:08 by the clock (17:00 to 19:08; it was not run under
``/usr/bin/time``). This machine is faster than the one of runs 19 to 25:
A0 took 3,100 s to GDS (release 1.1's run 22: 8,164 s)::

   synth 33 s, floorplan to grid 8 s, gplace 133 s, spares 7 s, place 630 s,
   cts 261 s, groute 136 s, route 658 s, close 622 s, trim 583 s,
   fill 16 s, gds 13 s

``make -j 2 b0 b1-src b1-synth`` took 2,148 s (ECO 1,072 s, trim rounds 588 s
and 332 s, the ECO report's timing runs, and B1's synthesis beside them);
``make b1`` 295 s (the change 2 s, routing 277 s at 8 threads). Each sign-off
ran with the kit's extra DRC rules, as ``--record`` does: DRC took 1,821 s
for A0, 1,872 s for B0 and 1,865 s for B1, the longest check in each.

Repeatability
-------------

A0's 14 figures in ``runs/signoff.csv`` came out equal to run 24's row, and
the flow's stage reports read as run 24's (trim round repaired to
+0.020 ns). B0's ECO report (201 cells added, 32 moved, 261 resized, 644 hold
cells) and its timing on its own extraction (setup +0.037 ns, hold +0.166 ns
at slow and +0.054 ns at fast) are those of run 25's second B0, and B1's
spare report, nets and masks those of run 25's B1. Run 25's tables of area
by class, spares used and their distances hold for this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - A0
     - B0
     - B1
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup WNS, slow
     - +0.014 ns
     - +0.037 ns
     - +0.036 ns
   * - hold WNS, fast (A0 40 ps, B0 and B1 60 ps)
     - +0.057 ns
     - +0.054 ns
     - +0.054 ns
   * - worst core transition, slow
     - 1.007 ns (limit 1.2)
     - 0.764 ns (limit 0.9)
     - 0.808 ns (limit 0.9), a spare BUF8's input
   * - standard-cell area
     - 917,526 um2
     - 918,587 um2
     - 918,587 um2
   * - power on the workload, typical
     - 23.64 mW (7.80 clock network)
     - 23.63 mW (7.80)
     - 23.64 mW (7.80)
   * - clock insertion mean, skew, slow
     - 2.159 ns, 0.413 ns
     - 2.167 ns, 0.414 ns
     - 2.166 ns, 0.413 ns
   * - clock insertion latest, skew (``scripts/check_clock.py``, func, slow)
     - 2.464 ns, 0.454 ns
     - 2.473 ns, 0.454 ns
     - 2.471 ns, 0.453 ns
   * - static IR drop, VDD
     - 0.108%
     - 0.107%
     - 0.107%
   * - hold cells (``scripts/check_hold_cells.py``)
     - 551, 0.98%
     - 644, 1.15%
     - 644, 1.15%
   * - equivalence with the synthesized netlist
     - 5,452 registers, full proof
     - 5,452, full proof
     - 5,453, full proof (against the patched RTL's)
   * - RTL check, registers proved
     - 5,059 of 5,487
     - 5,059 of 5,487
     - 5,061 of 5,488
   * - mutants (all, control)
     - 87%, 95%
     - 87%, 95%
     - 87%, 95% (B1's RTL)

B1
--

The change is that of run 25 (:doc:`run25_record`, B1): 32 of 616 spares (15
BUF8, 5 AND2, 4 XOR2, 3 NOR2, one each of NAND2, OR2, INV, MUX2 and
SDFRBPQ), 72 nets with changed connections, the longest spare reach
1,404 um (the FREEZE root's repeater to the lanes of band 0). The revision
byte's ties moved bit 0 from the tie-high to the tie-low net and bit 1 the
other way, 0x01 to 0x02. The masks that B1 changes against B0 are Metal1 to
Metal5 and Via1 to Via4; the base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are the same (``scripts/b1_report.py``).

.. list-table::
   :header-rows: 1

   * - timing on the revision's own extraction (``flow/eco.tcl``)
     - B0
     - B1
   * - setup WNS, func, slow
     - +0.037 ns
     - +0.036 ns
   * - hold WNS, func, slow / fast
     - +0.166 / +0.054 ns
     - +0.166 / +0.054 ns
   * - transition and capacitance violations, every corner and mode
     - 0
     - 0

Sign-off's ``frozen`` check passed ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline`` with 0 changes. Its
figures count 0 cells added, resized or moved, 117 nets rerouted and 7 cells
removed. The 7 are the tie cells whose only net the change took away: 5
tie-low or tie-high cells of the spares now in use and the two revision ties
left without a load. Sign-off's own netlist of B1
(``frozen/final.v`` in its log folder) holds all 7 instances, with no
connection, and ``base_layers`` finds them drawn where B0 has them.

Own checks
----------

A0 (four-state on RTL and netlist, macro-pin resets, scan shift through the
9 chains, hold cells, TopMetal2, views), B0 (ECO report and its bad-input
run, hold cells, clock check at three corners and both modes, scan shift,
TopMetal2, views) and B1 (B1 report and its bad-input run, four-state on the
patched RTL and on B1's netlist, macro-pin resets, hold cells, clock check,
scan shift, TopMetal2, views) all passed in this call.
