Run 25: B0 under the area goal and the slew limit, and B1 built
===============================================================

Run 25 rebuilt B0 and B1 on run 24's A0, which did not change (its stages'
inputs are the same, so make left them as they were), and started the
sign-off of both with ``--record``. It took four steps, each started from what
the one before showed. The machine went down before the last two sign-offs
ended, and its build folder went with it; run 26 builds all three revisions
again from a clean build folder (:doc:`run26_record`). Commits: b640960 (first B0, B1 trials), 8dc37e3 (second B0, B1), the
records after them. All ran at 8 threads for the B0 stages and 4 to 6 for B1,
beside each other's sign-off.

First B0 (b640960)
------------------

Run 24's B0 failed two items: one pin at 0.915 ns against the 0.9 ns core
transition limit, and 920,055 um2 against the 920,000 um2 goal. The pin,
``wire37026/A``, is a load of A0's net ``erase[7]``: 1,167 um of wire between
pins 500 um apart, driven by a drive-2 flop. It read 0.917 ns on its
extraction before the ECO and after each of the three rounds. ``repair_design``
buffers a net by its placement estimate, which put this net under the aim, so
no round touched it. The ECO now buffers every routed net that still reads
over the slew aim (0.765 ns, 15% under the limit) after ``repair_design``, with
a drive-8 buffer at its driver; in this run five nets, ``erase[7]`` among them.

For the area, a trial on run 24's A0 (``repair_timing -recover_power`` had
crashed on B0 in run 24) stepped cells down by one drive strength where their
output kept setup slack: over the whole block, 6,639 cells and 38,318 um2 at
0.4 ns, for 11 ps of worst slack. The ECO takes only what the goal needs: cells
with 0.5 ns, the largest saving first, until 2,000 um2; in this run 199 cells
(in the trial, 201 of the first 211 were ``buf_8`` to ``buf_4``). After the swaps the
incremental worst slack reported an endpoint at -2.83 ns that no path report
showed; estimating the parasitics again gave +0.014 ns, as before the swaps,
so the ECO now does that.

The ECO ran 2,350 s (run 24: 1,851 s; 710 nets rerouted, against about 200),
the trim rounds 1,633 s and 799 s. ``scripts/eco_report.py``: 206 cells added
(0.35%: 94 delay cells, 67 diodes, 45 buffers), 32 moved (0.05%), 260 resized,
every spare unchanged; setup +0.026 ns, hold +0.054 ns at fast, no transition
over the limit. ``scripts/area_by_class.py``: 918,589 um2.

Sign-off (``--record``) passed 27 checks and failed three:

* ``electrical`` and ``goals``: nothing failed under run 24's two pending rows
  any more, which must then go; they are removed.
* ``crossings``: 4 crossings from ``u_cdc.access_wdata[20]`` had lost their
  ``[[crossing]]`` entry. ``insert_buffer`` had put the flop on a new net and
  given the old one, whose name the entry matches, to the buffer. The buffer
  now takes the loads onto a net of its own, so that the driver keeps its net
  (8dc37e3).

B1 trials
---------

On run 24's B0 (a copy, outside the build folder):

* The route step's detailed routing took 41 minutes at 100% of one core:
  ``openroad -python`` takes no thread count from its command line. The step
  now sets it from ``FLOW_THREADS``; the same routing then took 8.5 minutes at
  6 threads.
* With a spare BUF8 beside each lane's AND2 for FREEZE, one antenna violation
  stayed: ``update_cor`` of lane 1, 440 um from its driver to the AND2 next to
  ``update_step``, at a cumulative ratio of 466 on Metal3 against 200, and
  five rounds of jumpers did not mend it. In B0, ``update_cor``'s driver sits
  440 to 730 um from its register. The AND2 now stands in the group nearest
  the driver, behind that group's XOR2 (other input on the tie-low net), and a
  spare BUF8 beside the register takes the gated update over the long wire.
  Routed so, the change had no antenna violation.

On the first B0, ``make b1`` (the change, then 1,058 s of routing at 6
threads) and sign-off: ``frozen`` (base layers, clock tree, ports, pins, pin
order, outline), ``equiv``, ``lvs``, ``routing`` and ``power`` passed, but
``electrical`` failed 11 pins at up to 1.241 ns and ``slack`` -0.448 ns. The
FREEZE register stood beside STEP's flops, 350 um from the drivers of the
register page write and idle decodes, and joining them grew those drive-1
nets by 500 um. The register now stands in the spare group nearest those
drivers; a B0 net that a spare reads from more than 150 um away is tapped by a
spare BUF8 beside its driver; the lanes take their spares before the register
block, and the FREEZE root drives its own band's lane buffers. Routed on the
first B0 at 4 threads, that change read +0.020 ns of setup, +0.166 ns of hold
and no slew or capacitance violation at slow on its extraction
(``flow/eco.tcl``), with no antenna violation.

Second B0 (8dc37e3)
-------------------

The same ECO with the buffer on the loads' side: 3,017 s (beside B1's
sign-off), trim rounds 1,589 s and about 800 s. It buffered the same five nets
and stepped down the same 199 cells (2,001 um2). ``scripts/eco_report.py``: 201
cells added (0.34%: 94 delay cells, 61 diodes, 46 buffers), 32 moved (0.05%),
261 resized, every spare unchanged. On its own extraction (``flow/eco.tcl``):
setup +0.037 ns, hold +0.166 ns at slow and +0.054 ns at fast, no transition
or capacitance violation. Standard-cell area by class
(``scripts/area_by_class.py``), 918,587 um2 against run 24's 920,055:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
   * - synthesized logic
     - 47,289
     - 655,245
   * - scan
     - 5,436
     - 78,905
   * - tie cells
     - 1,334
     - 9,682
   * - electrical repair
     - 6,465
     - 108,764
   * - setup repair
     - 585
     - 13,737
   * - clock network
     - 2,216
     - 31,464
   * - hold cells
     - 645
     - 10,531
   * - antenna diodes
     - 301
     - 1,638
   * - spare cells
     - 616
     - 8,622

B0's own checks (``make check-b0``: ECO report and its bad-input run, hold
cells, clock check at three corners in both modes, scan shift through all 9
chains, TopMetal2) passed, and ``make views-b0`` wrote its views.

B1 (8dc37e3)
------------

The change script (9 s) found the same decodes and took 32 spares. It changed
65 nets; 7 nets left with their driver alone were removed (5 shared tie nets
whose only loads were the spares now taken, and the two revision tie nets).

.. list-table::
   :header-rows: 1

   * - use
     - spares
     - distance from the target (um)
   * - FREEZE register, load select, STEP write decode, inverted FREEZE
     - ``spare_b1_r0_c06`` group: SDFRBPQ, MUX2, NAND2, NOR2, INV
     - 6 to 49 from the centre of the decode drivers
   * - read of bit 16 (two NOR2, AND2, OR2)
     - ``spare_b1_r0_c05``
     - 90 to 121 from the ``access_rdata[16]`` driver
   * - taps of B0 nets read from over 150 um (STEP's reset, STEP word,
       ``access_wdata[16]``, register page, ``access_write``)
     - five BUF8
     - 81 to 265 from each driver
   * - lane gates: XOR2 and AND2 beside ``update_cor``'s driver, BUF8 for
       FREEZE beside the AND2, BUF8 beside ``update_step``
     - ``b0_r0_c04``, ``b0_r1_c07``, ``b1_r0_c04``, ``b1_r0_c08`` and the
       groups nearest each register
     - 96 to 176 (XOR2 from the driver), 13 to 29 (AND2, BUF8), 18 to 137
       (BUF8 from the register)
   * - FREEZE root beside the register, repeater for lanes 0 and 1
     - two BUF8
     - 12, 192

Routing (``flow/wpc/b1_route.py``, 6 threads, beside B0's sign-off) took
1,009 s: the router's passes left 383, then fewer, then 0 violations, and the
antenna check found none, so no jumper round ran. No cell was added, removed,
resized or moved (the step checks it). On B1's extraction, setup +0.036 ns
(B0 +0.037 ns), hold +0.166 ns at slow and +0.054 ns at fast (B0 the same), no
transition or capacitance violation.

``scripts/b1_report.py`` (B1's report, with its bad-input run): 32 of 616
spares used (15 BUF8, 5 AND2, 4 XOR2, 3 NOR2, one each of NAND2, OR2, INV,
MUX2 and SDFRBPQ); no instance added, removed, resized or moved; all base
layers the same. The metal and via layers that changed are Metal1 (93
shapes), Via1 (523), Metal2 (2,720), Via2 (429), Metal3 (1,415), Via3 (113),
Metal4 (303), Via4 (63) and Metal5 (111); TopVia1, TopMetal1, TopVia2 and
TopMetal2 were kept. Metal1 changes where the router reaches the spares'
pins; the FREEZE nets cross the block, so they need Metal4 and Metal5; and the
router moves neighbouring wires on every layer it routes to clear its
violations. Nine masks change, against the four above Metal5 kept; holding
the unchanged nets fixed, which would keep more, left 971 violations (run 24).

Sign-off of the second B0 and of B1
-----------------------------------

Both ran with ``--record`` (B0 at 8 jobs, B1 at 6), beside B1's own checks.
The machine went down before either ended, with the build folder and the
logs, so neither has a verdict and ``runs/signoff.csv`` still holds the rows
of the first B0 and the first B1. Read from the logs before that: B0's run
had passed every check it had reached up to ``lvs``, with ``drc`` still
running; B1's had passed ``lock``, ``design``, ``size``, ``structure``,
``crossings``, ``coverage``, ``antenna``, ``bench``, ``placement``, ``grid``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``macros``,
``frozen``, ``constrained``, ``clocks``, ``exceptions`` and ``sdc``, with the
rest still running. ``make check-b0 views-b0`` had ended with exit 0;
``make check-b1 views-b1`` had passed B1's report and its bad-input runs, the
macro-pin resets and the hold cells when it stopped.
