ECOs
====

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

* remove the fill, read the database with the parasitics extracted from it at
  slow, typical and fast (``flow/views_spef.tcl``, the kit's rules,
  capacitance scaled by 1.12 and 0.88 as in sign-off) and the B0 functional
  constraints with ``scan_en`` and ``test_mode`` free, so that shift paths are
  repaired too
* record every cell's master, place and the pins of every net
* hold the clock nets and the cells that drive them, except the clock gates,
  whose enable nets may need buffers (they come in one size and drive held
  nets)
* buffer any SRAM output that loads over 51 fF at its pin
* ``repair_design`` to 15% under the 0.9 ns transition limit and 20% under
  capacitance limits, without the weakest buffers and the delay cells
* buffer at its driver, with a drive-8 buffer, every routed net that still
  reads over that aim on its extraction: ``repair_design`` rebuilds a net
  from its placement estimate, so a routed net that runs far longer than the
  estimate keeps its slew (A0's ``erase[7]`` in run 24, 1,167 um of wire
  between pins 500 um apart, read 0.915 ns through all three rounds)
* step cells whose output has at least 0.5 ns of setup slack down one drive
  strength, the largest saving first, until 2,000 um2 is won back; a step
  stands if the output keeps 0.4 ns and its loads stay under the slew aim.
  Buffers stay at drive 4 and up; flops, clock cells, delay, tie and spare
  cells are left alone. A0 with its spares leaves B0 2,474 um2 under the
  920,000 um2 goal, and run 24's B0 added 2,529. The timing is then
  estimated afresh, since the incremental worst slack kept a stale endpoint
  after the swaps
* if setup fails, unroute the failing paths' nets and repair setup on their
  placement estimate
* ``repair_timing -hold`` with a 15 ps margin and at most 2.5% of the
  instances as buffers
* lock every cell that kept its master and legalize, so that only new and
  resized cells move
* destroy the wires of every net whose pins changed or whose cells were
  resized or moved, route the block globally and the open nets in detail
* repair antennas, with another legalization and detailed route, for up to
  three rounds, and write ``build/b0/eco.odb``

Nets that the round repaired are estimated before they are routed, and a long
one can read far better than it routes: the broadcast nets that the round
rebuilds for the 0.9 ns limit read +0.005 ns on the estimate and -0.571 ns
routed in run 19. The ECO's result is therefore trimmed, twice
(``flow/trim.tcl`` with the B0 constraints and ``FLOW_REVISION=b0``): each
round extracts the database before it, takes the wires of the nets of the
paths under 20 ps of setup slack aside, repairs slew, setup and hold on the
extraction, gives back their wires to the nets that it left as they were,
routes the changed nets and places the fill. The first writes
``build/b0/trim.odb``, the second ``build/b0/final.odb``. Routing the
unchanged nets again cost 59 ps of setup in a trial (run 20), and one round
left run 19's B0 at -0.018 ns; the second round, with the wires kept, closed
it at +0.031 ns (run 21).

A fresh session holds no global routes, so ``global_route -start_incremental``
and ``-end_incremental`` sent all 2,833 changed nets of a trial through the
congestion loop of the global router, which had not ended after 40 minutes. A
whole global route of the block takes about a minute and leaves the wires of
unchanged nets as they are, so the script uses that.

``make b0`` copies the A0 database, extracts it, runs the round and the two trims,
extracts the result, writes the GDS and runs ``scripts/eco_report.py``. The
copy stays beside the result, so that ``[frozen]`` compares with exactly
what the round read.

Checks
------

* ``signoff run signoff/wpc_b0.toml``: equivalence, the frozen items, timing
  at 60 ps and 0.9 ns in both modes at slow and fast, layout and decks.
* ``scripts/eco_report.py`` compares the final database with the start. It
  counts added, removed, resized and moved cells (fill left out, diodes
  counted as added), fails when more than 3% are added or 2% moved, when a
  macro moved or turned, or when delay cells take 8% of the standard-cell area
  or more, and prints the setup, hold and transition figures before and after
  the ECO from ``flow/eco.tcl``, which times each database one mode and corner
  per session as sign-off does. ``make eco-report-bad`` runs it with both
  limits at 0 and expects it to fail.
* ``signoff/wpc_b0.limits.toml`` holds the budgets as goals on sign-off's
  frozen figures: cells added and moved as shares of the A0 instances without
  fill that the ECO started from, at most 3% and 2%.
* ``scripts/check_hold_cells.py`` on ``build/b0/final.odb`` holds the hold
  buffers, those of the ECO included, under 8% of the cell area.

Equivalence
-----------

The ``equiv`` check proves B0's netlist equal to A0's synthesized netlist in
full: every output, every register's next state, clock, edge and reset, and
every macro input, with ``scan_en`` and ``test_mode`` at 0. The ``rtl`` check,
which compares the final netlist with the RTL, proves all but 425 of 20,176
compare points on release 1.0 and covers those by 64 random runs of 20,000
cycles. They are the Booth-encoded products of the estimate and update lanes
and the sums behind them, which the proof can't match against the RTL's plain
partial-product arrays within its conflict limit (run 15). Synthesis without
Booth encoding completes the proof, at 8.5% more synthesized cell area, which
the area goal of release 1.1 does not leave, so these points stay open.

Runs
----

The record "Run 12: B0 ECO on run 11's A0" holds the figures before and after
the ECO at every corner and mode; "Run 13: make signoff from a clean checkout
(release 1.0)" holds them for the released B0 (35 cells added, 20 moved, 27
resized), which passed sign-off. An earlier trial on the routed A0 database
of run 4 stopped in detailed routing on that database's open clock port nets.
"Run 25: B0 under the area goal and the slew limit, and B1 built" holds
the B0 of release 1.2 with the long-net buffers and the area recovery, and
B1; "Run 26: A0, B0 and B1 from an empty build folder, recorded" holds the
sign-off of the three revisions (SIGNOFF PASS for each), and "Run 27: make
signoff from a clean checkout of 352be7d (release 1.2)" their release.

B1 metal fix
------------

B1 is a functional change on the routed B0 database that touches no base
layer. It adds FREEZE (``STEP[16]``), which holds every coefficient bank
through a run so that firmware can measure the residual error of a trained or
written coefficient set, and reads revision 0x02 in ``ID[15:8]``
(:doc:`interface`, Revisions). B1 is built from the spare cells and the
revision tie cells of A0 (:doc:`plan`, Spare cells and metal fixes), which B0
carries unchanged: no cell is added, removed, moved or resized, fill
included, and the clock tree stays as it is.

The change
~~~~~~~~~~

The RTL, model and bench changes are patches in ``eco/b1`` that ``make
b1-src`` applies to a copy of the sources in ``build/b1/src``; the A0 sources
stay as they are, so make still rebuilds A0 and B0. In the RTL, FREEZE is one
register beside STEP's, loaded under STEP's write rule, read back in bit 16,
and it cuts each lane's update where it enters the STEP stage
(``update_cor``), so that no update is written or forwarded. The patched copy
synthesized as A0 is (``build/b1/synth.v``) is the netlist that equivalence
compares with.

``flow/wpc/b1_eco.py`` makes the same change on ``build/b0/final.odb``:

* It finds the decodes that it needs by their function, not by their names,
  which synthesis chose: it simulates the combinational cells forward from the
  address, write, start, enable and busy nets over every assignment of them,
  and takes the net that computes the register page write, idle, the STEP word
  and the register page, of either polarity. Only nets whose whole cone ends on
  those nets or on ties can match, so a match is exact.
* It takes the nearest free spare of each type: a free spare has every input
  on a tie net.
* The FREEZE register is the spare flop nearest to the drivers of the three
  decodes that load it (register page write, idle, STEP word), which sit
  together in ``u_regs``; it is already on the ungated ``clk`` and in a scan
  chain. Its ``RESET_B`` moves to the STEP flops' reset net, and its ``D`` to
  a spare MUX2 that loads ``access_wdata[16]`` when a NAND2 and a NOR2 decode
  the accepted STEP write. Next to STEP's own flops, 350 um from the decode
  drivers, the register page write and idle decodes (drive-1 gates) grew by
  500 um, read 1.24 ns of slew and cost a register write path 0.448 ns of
  setup (the first B1 of this release).
* ``access_rdata[16]`` is ORed with FREEZE at a read of the STEP word on the
  register page (two NOR2, an AND2 and an OR2), beside the bit's read gate.
* A net of B0 that a spare more than 150 um from its driver reads is tapped
  by a spare BUF8 beside the driver, so that the net grows by a stub and its
  other loads keep their timing.
* Each lane's ``update_step`` register takes its ``D`` from a spare AND2 of
  ``update_cor`` and inverted FREEZE. In B0, ``update_cor``'s driver sits 440
  to 730 um from the register, so the AND2 stands in the spare group nearest
  the driver and the spare BUF8 nearest the register takes the AND2's output
  over the long wire, as ``update_cor`` ran before. ``update_cor`` enters the
  group through its XOR2, whose other input stays on the tie-low net, so that
  the up to 200 um to the group end on 2.3 times an AND2 input's gate area.
  Inverted FREEZE leaves the register block on the spare BUF8 beside the
  register, which drives the lane buffers of its own band; the other band's
  lanes get one more BUF8 at their centre. Each lane's AND2 reads it through
  the BUF8 of its own group. Every net longer than a group's reach then ends
  on a buffer's input. With long nets ending on AND2 inputs, run 24's change
  left two antenna violations, and a trial of a lane buffer alone one
  (``update_cor``, 440 um to the AND2 next to the register), which jumpers did
  not mend. The update path has over 4.5 ns of setup slack in B0, so the
  extra stages cost nothing that matters.
* The lanes take their spares first, then the register block, so that each
  lane's short nets stay within its own group.
* Bits 0 and 1 of the revision byte change value, and each moves to the
  nearest tie cell of its new value that no bit reads after the change: bit 0
  to bit 1's tie-low cell (23 um away) and bit 1 to bit 0's tie-high cell
  (19 um away), so each bit still reads a cell and a net of its own. The
  cells that no bit reads in A0 have no net to hold them near the read logic
  and stand about 1,100 um from it, at the east edge; a bit moved to its own
  pair's other cell got a wire of that length on a gate input.

``flow/wpc/b1_route.py`` then destroys the wires of every net whose pins
changed, routes the block globally and those nets in detail, as B0's rounds
do, mends any antenna by jumpers alone (a diode would be a new cell), and
stops if any cell was added, removed, resized or moved. The router may move
neighbouring wires to make room. Holding every unchanged net as fixed special
wires kept a one-net trial on Metal2 and Metal3 alone, but on the B1 change
it left 971 violations after the first pass, which the router could not clear
without moving a held wire (a trial on run 23's routed A0; the cause was not
traced), so B1 is routed the plain way.

A net that the change leaves with its driver alone, such as a spare group's
tie net whose loads were all spare inputs that the change took (5 of them),
is removed by the change script, since the router needs a guide for every pin
of a net. Its tie cell stays in place with no connection.

Sign-off of B1
~~~~~~~~~~~~~~

``signoff/wpc_b1.toml`` takes the A0 and B0 limits and the B0 constraints
(hold at 60 ps, core transitions at 0.9 ns). Its ``design`` is
``eco/b1/design.json``, which names the patched RTL and bench, so the bench,
coverage, mutants and the RTL check run on B1's own sources. ``equiv`` proves
the B1 netlist equal to the resynthesized patched RTL. The ``[frozen]`` table
compares with ``build/b0/final.odb`` and keeps ``base_layers`` (the same cells
in the same places, fill too), ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``.

B1 runs B0's own checks on its database (scan shift through every chain, clock
check at three corners in both modes, hold cells, TopMetal2) and the four-state
check on its patched RTL and netlist. ``scripts/b1_report.py`` lists the
spares used and their reach, the nets whose pins or wires changed, and each
GDS layer that differs from B0's: it fails if any instance changed, if a base
layer changed, or if a layer above Metal5 changed. ``make b1-report-bad``
shows it fail on a moved cell and on an added Activ shape.
