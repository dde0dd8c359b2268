Run 32: make signoff from a clean checkout of 1fd96ae (release 1.4)
===================================================================

``make signoff SIGNOFF_FLAGS=--release NUM=8`` in a fresh clone of 1fd96ae
with an empty build folder and the lock folder beside the clone, under
``/usr/bin/time``. One make call built A0, B0 and B1 and, beside them at 6
threads, D0, each from the RTL to GDS with its sign-off, own checks and
views. Release 1.4 carries run 31's changes: the supplies of every cell are
connected in the stage that makes it and checked from the grid stage on, and
the shift constraints leave ``scan_en`` free, so that sign-off times it to
every scan enable pin. ``--release`` applies the release bars and compares
each revision with its row of ``runs/signoff.csv`` (all four from run 31).
The call took 2:04:10, 1002% of one core on average, 7.3 GB at most in one
process, with nothing else running on the machine::

   signoff: A0 passed, B0 build passed, B0 passed, B1 build passed, B1 passed,
            A0 own checks passed, B0 and B1 own checks and views passed
   signoff-d0: sign-off passed, own checks and views passed
   signoff: A0, B0 and B1 passed, D0 passed
   SIGNOFF PASS wpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wpc_b0: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wpc_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wpc_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each verdict passed ``lock`` and ``record`` (A0 16 of 16 items, B0 and B1 18
of 18, D0 17 of 17). The sign-off logs are ``runs/run32_signoff_a0.txt``,
``runs/run32_signoff_b0.txt``, ``runs/run32_signoff_b1.txt`` and
``runs/run32_signoff_d0.txt``.

Repeatability
-------------

``final.odb`` of all four has the MD5 sum of run 31's, which was built in the
development build folder (A0 ``89e57011fb200ca98d19a7160be580f9``, B0
``ced74f06cbb106e46395af88ffaaa25d``, B1
``ea393123579599aca00d183d86617e30``, D0
``4d630b8a6941feba40130c99fac216d6``); so do A0's and D0's databases of every
stage compared on the way (synthesis, grid, global placement, spares, place,
tree, global route, route, close). The figures of this release are therefore
those of run 31, and each ``scan_enable_*.rpt`` of the views gives run 31's
window to the picosecond.

Figures
-------

From each revision's ``report.json`` and the own checks of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - B1
     - D0
   * - setup WNS, slow, func (ns)
     - +0.010
     - +0.037
     - +0.035
     - +0.012
   * - hold WNS, fast (ns)
     - +0.057
     - +0.056
     - +0.056
     - +0.050
   * - setup WNS, slow, shift (ns), from ``scan_en``
     - +30.91
     - +30.47
     - +30.46
     - +30.59
   * - standard-cell area (um2)
     - 917,508
     - 918,408
     - 918,408
     - 905,291
   * - power on the workload, typical (mW), clock network
     - 23.64, 7.80
     - 23.64, 7.80
     - 23.65, 7.81
     - 23.34, 8.03
   * - worst core transition at slow (ns)
     - 1.007
     - 0.761
     - 0.809
     - 0.857
   * - clock skew, mean latency at slow (sign-off, ns)
     - 0.414, 2.159
     - 0.413, 2.165
     - 0.411, 2.165
     - 0.494, 2.048
   * - latest sink, skew at slow (own check, ns)
     - 2.464, 0.453
     - 2.469, 0.455
     - 2.467, 0.453
     - 2.437, 0.518
   * - hold cells (own check)
     - 0.98%
     - 1.15%
     - 1.15%
     - 1.56%
   * - static IR drop, worse rail
     - 0.11%
     - 0.11%
     - 0.11%
     - 0.08%
   * - timed endpoints, exceptions, excepted endpoints
     - 29,549, 11, 12,814
     - 29,549, 11, 12,814
     - 29,553, 11, 12,820
     - 29,638, 11, 12,872

B0's own ECO report: 177 cells added (0.30%), 1 removed, 260 resized, 32
moved (0.05%), the 616 spares and the 12 macros unchanged; sign-off's share
of added cells is 0.23% and of moved cells 0.05%. B1 adds, resizes and moves
none. The window for ``scan_en`` after a ``clk`` edge at the pin, slow / fast:
A0 0.731 to 32.280 / 0.528 to 35.815 ns, B0 0.763 to 31.839 / 0.555 to
35.711 ns, B1 0.763 to 31.835 / 0.555 to 35.709 ns, D0 0.589 to 31.696 /
0.439 to 35.676 ns.

The layout pictures ``runs/final.png`` and ``runs/d0_final.png`` are this
run's final A0 and D0 databases, drawn after the call in the same build
folder by ``make image STAGE=final`` and ``make image STAGE=final
BLOCK=wpc_d0`` (``flow/image.py``); no stage reran, and both databases kept
their MD5 sums.

Times
-----

A0 to GDS 3,706 s::

   synth 39 s, floorplan to grid 9 s, gplace 125 s, spares 7 s, place 677 s,
   cts 330 s, groute 166 s, route 729 s, close 804 s, trim 786 s,
   fill 21 s, gds 13 s

D0 to GDS 5,071 s (place 347 s, route 1,371 s, close 1,117 s, trim 1,222 s,
retrim 538 s). The B0 ECO took 1,229 s and its trim rounds 398 s and 430 s;
B1's routing 297 s. Under ``--release`` the DRC check ran the kit's main deck
without its extra rules; run 31 ran them clean on the same databases.

CI
--

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of e2955cf
(this record's first commit, which changes records, documents and the layout
pictures only) passed in 6:51: 9 of 9 flow checks (A0 and D0 to the stitched
global placement, ``check-supplies-bad`` failing as it must, early sign-off)
and 6 of 6 function checks.

Not run
-------

Nothing of ``make signoff`` was left out. The extra DRC rules were not run
on these databases under ``--release`` (see above).
