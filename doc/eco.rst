B0 ECO
======

B0 is the second revision of the WPC engine. Failure analysis on the previous
drive SoC led the SoC team to raise the fast-corner hold margin and tighten the
core transition limit for the next stepping. A0 tapes out at the base limits,
so both revisions are delivered. B0 keeps the A0 netlist function, clock tree,
macros, outline and pins, and differs only in sizes, buffers, diodes and the
wires to them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - setup WNS, 220 ps uncertainty
     - >= 0
     - >= 0
   * - hold uncertainty, slow and fast
     - 40 ps
     - 60 ps
   * - max transition, core nets
     - 1.2 ns
     - 0.9 ns
   * - hold buffers, ECO cells included
     - < 8% of cell area
     - < 8% of cell area
   * - cells added by the ECO
     -
     - at most 3% of the A0 instances
   * - cells moved by the ECO
     -
     - at most 2% of the A0 instances

Insertion delay, skew and IR drop keep their A0 limits. The clock tree and the
macros are frozen, and B0 must be proved equivalent to the A0 synthesized
netlist.

Constraints and sign-off
------------------------

The B0 constraints (``constraints/b0/wpc_func.sdc`` and ``wpc_shift.sdc``) read
the A0 constraints of the same mode and then set the hold uncertainty to 60 ps
and the design's max transition to 0.9 ns. Every budget, exception and
reason stays the A0 one, so the two revisions cannot drift apart.

``signoff/wpc_b0.toml`` includes the locked A0 limits and
``signoff/wpc_b0.limits.toml``. The B0 file tightens the hold uncertainty by
an entry for ``clk`` and ``reg_clk``, which overrides the A0 catch-all. An
early run of the B0 configuration with the A0 constraints fails the ``sdc``
check on exactly that (``clk hold, reg_clk hold: 0.04 ns (above 0 and at
least 0.06)``), and passes with the B0 constraints. ``max_slew_ns`` cannot be
set a second time by an included file, so the configuration still holds the
constraints to 1.2 ns. The 0.9 ns limit is in the B0 constraints, and the
``electrical`` check holds every net to the constraints' limit.

The configuration has a ``[frozen]`` table whose start is
``build/b0/start.odb``, the copy of the routed A0 database that the ECO read.
It keeps ``clock_tree`` (every clock cell, its place and its sinks),
``logic``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Placement is
not kept, because resized cells may move. ``equiv`` compares the B0 netlist
with the A0 synthesized netlist (``build/wpc/synth.v``). Modes, scan, port
budgets of the shift mode and crossings are the same as in
``signoff/wpc.toml``.

The ECO round
-------------

``flow/wpc/eco.tcl`` runs on ``build/b0/start.odb`` in one OpenROAD session:

* read the database with the parasitics extracted from it at slow and fast
  (``flow/views_spef.tcl``, the kit's rules, capacitance scaled by 1.12 and
  0.88 as in sign-off) and the B0 functional constraints with ``scan_en`` and
  ``test_mode`` free, so that shift paths are repaired too
* remove the fill, and record every cell's master, place and the pins of
  every net
* mark the clock nets and the cells that drive them as untouchable
* ``repair_design`` for the 0.9 ns transition limit, then
  ``repair_timing -hold`` with a 15 ps margin and at most 2.5% of the
  instances as buffers
* lock every cell that kept its master and legalize, so that only new and
  resized cells move
* destroy the wires of every net whose pins changed or whose cells were
  resized or moved, route the block globally and the open nets in detail
* repair antennas, with another legalization and detailed route, for up to
  three rounds
* place the fill, connect the supplies, and write ``build/b0/final.odb``

A fresh session holds no global routes, so ``global_route -start_incremental``
and ``-end_incremental`` sent all 2,833 changed nets of a trial (on a copy of
the routed A0 database before antenna repair) through the congestion loop of
the global router, which had not ended after 40 minutes. A whole global route
of the block takes about a minute and leaves the wires of unchanged nets as
they are, so the script uses that.

``make b0`` copies the A0 database, extracts it, runs the round, extracts the
result, writes the GDS and runs ``scripts/eco_report.py``. We keep the copy
beside the result, so that ``[frozen]`` compares with exactly what the round
read.

Checks
------

* ``signoff run signoff/wpc_b0.toml``: equivalence, the frozen items, timing
  at 60 ps and 0.9 ns in both modes at slow and fast, layout and decks.
* ``scripts/eco_report.py`` compares the final database with the start. It
  counts added, removed, resized and moved cells (fill left out, diodes
  counted as added), fails when more than 3% are added or 2% moved, or when a
  macro changed, and prints the hold and transition figures before and after
  the ECO from ``flow/eco.tcl``, which times each database one mode and corner
  per session as sign-off does. ``make eco-report-bad`` runs it with both
  limits at 0 and expects it to fail.
* ``scripts/check_hold_cells.py`` on ``build/b0/final.odb`` holds the hold
  buffers, those of the ECO included, under 8% of the cell area.

Runs
----

We ran the ECO once, through the B0 make rules at 4 threads, on the routed A0
database of commit 10f02c7 (run 4, 61,289 cells without fill), the one that
run 5 signed off. It stopped in detailed routing, so B0 has no database yet.

Before the round, ``flow/eco.tcl`` timed the A0 database with extracted
parasitics at the A0 and at the B0 limits. The table is for the functional
mode. The shift mode gives the same hold and transition figures.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 limits, slow
     - A0 limits, fast
     - B0 limits, slow
     - B0 limits, fast
   * - setup WNS (ns)
     - -14.458
     - +0.225
     - -14.458
     - +0.225
   * - hold WNS (ns)
     - -0.347
     - -0.288
     - -0.367
     - -0.308
   * - hold violations (endpoints)
     - 22
     - 99
     - 29
     - 111
   * - transition violations (pins)
     - 4,638
     - 629
     - 5,898
     - 1,061
   * - capacitance violations (pins)
     - 286
     - 130
     - 286
     - 130

They agree with run 5, whose sign-off read -14.338 ns at slow. The flow
of that commit estimated wires at a small part of their extracted load, so it
left drivers such as that of ``g_lane[0].u_lane/read_addr[1]``, an
``sg13g2_o21ai_1`` with 0.48 pF of extracted wire to three macros, at 9.9 ns
of transition. Run 6 replaces the estimate (see the record "Run 6: the flow
with extraction-correlated wire RC").

The round on that database did this before it stopped::

   [INFO RSZ-0034] Found 1214 slew violations.
   [INFO RSZ-0039] Resized 906 instances.
   [INFO RSZ-0038] Inserted 84 buffers in 1234 nets.
   [INFO RSZ-0032] Inserted 231 hold buffers.
   eco_repaired slow: setup WNS -11.600 TNS -5263.21, hold WNS 0.152 TNS 0.00 ns
   eco_repaired fast: setup WNS 1.052 TNS 0.00, hold WNS 0.016 TNS 0.00 ns
   eco: 3017 nets changed, 2702 of them had wires

That is 315 cells added (0.51%) and 906 resized (1.48%), within the limits,
but the setup figure shows that no ECO within 3% can close this database.
Detailed routing then crashed (segmentation fault) in its connectivity check
on ``clk`` and ``reg_clk``, whose A0 wires do not reach all their pins::

   Error: clk 1 pin not visited #guides = 21
   Error: reg_clk 2 pin not visited #guides = 13
   Error: checkConnectivity break, net clk

These are the two open clock port nets that run 5 found in A0 (see the record
"Run 5: first sign-off of the routed A0 database"). The script does not
reroute nets that it did not change, so it needs a start without opens.

``scripts/eco_report.py`` was checked on the antenna stage of run 4, which
added 80 diodes to the routed database (``route.odb`` against ``final.odb``).
It passes at the limits and fails with both at 0::

   eco_report FAIL: 80 cells added, 0.13% of 61289 (limit 0%)

Margins
-------

A0 repairs hold with a 30 ps margin over its 40 ps uncertainty, so a path that
the flow repaired carries 70 ps at the flow's estimate, and B0 needs new
buffers only where the extracted wires take more than 10 ps of it. Hold binds
at fast, where even the run 4 database had 0.225 ns of setup slack with
extracted wires, and the 231 hold buffers of the run above are 0.4% of the
instances. The transition limit moves the most
cells, since every net between 0.9 and 1.2 ns needs a larger driver or a
buffer.

This holds only once A0 closes at extracted parasitics, which the database of
run 4 does not. B0 waits for an A0 database that passes sign-off at its own
limits, with ``clk`` and ``reg_clk`` routed whole. ``make b0`` then repeats
the round unchanged.
