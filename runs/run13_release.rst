Run 13: make signoff from a clean checkout (release 1.0)
=========================================================

``make signoff SIGNOFF_RECORD=--record`` at commit b328bdf, in a fresh clone
with an empty build folder, 8 threads. One make call built A0 from the RTL to
GDS, then ran A0's sign-off beside the B0 ECO, B0's sign-off beside the own
checks, and the hand-off views of both revisions. The stage scripts are those
of runs 11 and 12; run 11's stages had run at three commits, and this run is
the first that builds both revisions in one go.

A0 flow
-------

Stage times (``build/wpc/logs/runtimes.txt``), 11,760 s to GDS::

   synth 73 s, floorplan to grid 11 s, gplace 285 s, place 1195 s, cts 417 s,
   groute 190 s, route 2318 s, antenna 1732 s, close 1848 s, fix 1896 s,
   trim 1741 s, fill 31 s, gds 23 s

Synthesis, placement, the clock tree and global routing repeat run 11 to the
line (resizer counts and slack). Detailed routing does not: its first pass
ended with 19,166 violations against run 11's 19,165, and from there the wires
differ a little (3,979,453 um against 3,979,459 um; 0 violations at the end in
both). The repair rounds then read, on each database's own extraction (flow
timer, slow corner):

.. list-table::
   :header-rows: 1

   * - round
     - run 13 setup WNS, start / repaired (ns)
     - run 11 setup WNS, start / repaired (ns)
     - run 13 hold WNS at fast, repaired (ns)
   * - close
     - -0.412 / +0.001
     - -0.422 / +0.001
     - +0.031
   * - fix
     - -0.142 / +0.026
     - -0.105 / -0.040
     - +0.031
   * - trim
     - -0.020 / +0.025
     - -0.072 / +0.028
     - +0.041

The final database holds 113,028 filler cells and 2,176,750 um2 of cells and
macros (61% of the core).

B0 build
--------

``make -j 2 b0`` on the run's A0 took 3111 s, beside A0's sign-off (ECO 1841 s,
trim 931 s). ``scripts/eco_report.py`` (``build/b0/reports/eco.rpt``)::

   cells        count    share    limit
   start        65447
   added           35    0.05%    3.00%
   removed          0    0.00%
   resized         27    0.04%
   moved           20    0.03%    2.00%
   macros          12 kept, 0 moved, turned or removed
   hold cells     507    0.81%    8.00% of 1022293 um2 standard-cell area

The added cells are 8 delay cells, 7 antenna diodes and 20 buffers. At the B0
limits the A0 database had no hold miss at any corner and mode and 8
transition pins over 0.9 ns at slow; after the ECO, none:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS, start / final (ns)
     - hold WNS, start / final (ns)
     - transition misses, start / final
   * - func slow
     - +0.031 / +0.033
     - +0.104 / +0.126
     - 8 / 0
   * - func typical
     - +2.667 / +2.675
     - +0.053 / +0.073
     - 0 / 0
   * - func fast
     - +3.561 / +3.561
     - +0.021 / +0.031
     - 0 / 0
   * - shift slow
     - +31.729 / +31.728
     - +0.104 / +0.126
     - 8 / 0
   * - shift typical
     - +32.978 / +32.977
     - +0.053 / +0.073
     - 0 / 0
   * - shift fast
     - +33.680 / +33.681
     - +0.021 / +0.031
     - 0 / 0

A0 sign-off
-----------

``signoff run signoff/wpc.toml -D layout=wpc --record -j 6``, beside the B0
build (``build/checks/signoff_a0.log``)::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4778 s
   PASS  goals        7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_msamples_per_s=547.95 synth_cells=50331 die_area_um2=3.6343e+06 core_area_um2=3.5505e+06 cell_area_um2=1.0216e+06 wire_length_um=3.9932e+06 power_mw=29.985 period_ns=7.3 setup_slack_ns=0.030935 hold_slack_ns=0.040608 timed_endpoints=23896 exceptions=12 excepted_endpoints=1684 max_delays_ns=57.3
   SIGNOFF PASS wpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against run 11: setup +0.031 ns (+0.028), hold +0.041 ns at fast (+0.035),
power 29.985 mW (29.982), the same cell count and area to four digits.
Mutants: the same 4 survivors of 30 (0, 1, 12, 13) and 1 of 20 control
mutants (104).

Own checks
----------

Run by the same make call, after the B0 build:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - four-state (RTL and synthesized netlist)
     - PASS
     - not run: it reads the RTL and the synthesized netlist, which B0 shares
       with A0
   * - macro-pin resets
     - PASS, 22 reset flops behind 1,888 macro and gate pins
     - 
   * - scan shift, nine chains
     - PASS, 5,436 flops
     - PASS, 5,436 flops
   * - clock insertion and skew, extracted, three corners, both modes
     - FAIL in the make run: the target passed ``/parasitics/start_{corner}.spef``
       (a ``:=`` read before B0's folder was set); fixed in 24df3ea. Run on the
       same database with ``build/b0/parasitics/start_{corner}.spef``: PASS,
       latest sink 2.505 / 1.648 / 1.153 ns and spread 0.494 / 0.322 /
       0.225 ns at slow / typical / fast
     - PASS, latest sink 2.505 / 1.646 / 1.152 ns, spread 0.493 / 0.319 /
       0.224 ns
   * - hold cells
     - PASS, 500 cells, 0.80% of cell area
     - PASS, 507 cells, 0.81%
   * - TopMetal2 free
     - PASS
     - PASS
   * - ECO report, and its run with zero budgets
     - 
     - PASS; the zero-budget run fails as it should

Views
-----

``make views-a0`` (345 s) and ``make views-b0`` (312 s) wrote GDS, LEF, the
netlist, SPEF and Liberty at slow, typical and fast (one corner a session) and
the SDC of each mode to ``build/views/``.

Layout
------

``runs/final.png`` is the final A0 database of this run (``make image
STAGE=final``).

B0 sign-off
-----------

``signoff run signoff/wpc_b0.toml -D layout=wpc -j 8``, started when the B0
build ended (``build/checks/signoff_b0.log``)::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4624 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_msamples_per_s=547.95 synth_cells=50331 die_area_um2=3.6343e+06 core_area_um2=3.5505e+06 cell_area_um2=1.0223e+06 wire_length_um=3.995e+06 power_mw=29.992 period_ns=7.3 setup_slack_ns=0.033253 hold_slack_ns=0.030871 timed_endpoints=23896 exceptions=12 excepted_endpoints=1684 max_delays_ns=57.3
   SIGNOFF PASS wpc_b0: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared the run with the B0 row that run 12 wrote: every figure
within 2%. Against run 12: setup +0.033 ns (+0.025), hold +0.031 ns (+0.029).

The make call
-------------

The make call ended with ``Error 1`` before B0's sign-off ended. The recipe's
shell runs with ``-e``, so when the own checks returned their failure (the
clock check's empty path) it left at once instead of waiting for the sign-off
runs; B0's sign-off, already started, ran on alone and wrote the log above.
a997067 catches each group's status and waits for both runs; 24df3ea fixes the
clock check's path. Neither fix has been run in a whole ``make signoff``.
