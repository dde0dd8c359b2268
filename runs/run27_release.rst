Run 27: make signoff from a clean checkout of 352be7d (release 1.2)
====================================================================

``make signoff SIGNOFF_FLAGS=--release NUM=8`` in a fresh clone of 352be7d
with an empty build folder and the lock folder beside the clone, under
``/usr/bin/time``. One make call built A0 from the RTL to GDS, signed it off
beside the B0 ECO and its trim rounds (and B1's synthesis), built B1 beside
B0's sign-off, and signed off B1 beside the own checks and the hand-off views
of B0 and B1. ``--release`` applies the release bars and compares each
revision with its row of ``runs/signoff.csv``, written by run 26. For its
first four minutes the landing checks (``.ci/run``, 3:42) ran beside it on
the same machine; after that nothing else ran. The whole call took 2:07:34,
643% of one core on average, 7.2 GB at most in one process::

   signoff: A0 passed, B0 build passed, B0 passed, B1 build passed, B1 passed,
            A0 own checks passed, B0 and B1 own checks and views passed
   SIGNOFF PASS wpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wpc_b0: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wpc_b1: 31 passed; not applicable: rebuilt, levels, faults

Each verdict passed ``lock`` (the locked files and the pending list) and
``record`` (A0 16 of 16 items, B0 and B1 18 of 18, against run 26's rows).
The three sign-off logs are ``runs/run27_signoff_a0.txt``,
``runs/run27_signoff_b0.txt`` and ``runs/run27_signoff_b1.txt``.

Repeatability
-------------

A0's stage reports up to global routing matched run 26's byte for byte, and
``final.odb`` of each revision has the MD5 sum of run 26's (A0
``dee5f936be72e58c62aa06de8cc863ba``, B0
``6eebaf422219ad00433ffec300eb868c``, B1
``c677350f168f0ec0e4241b25e9d53a56``). The figures are therefore run 26's
(:doc:`run26_record`), and run 25's tables of area by class and of the spares
that B1 takes hold for this release.

Times
-----

A0 to GDS 3,460 s (``build/wpc/logs/runtimes.txt``)::

   synth 26 s, floorplan to grid 7 s, gplace 140 s, spares 6 s, place 666 s,
   cts 271 s, groute 157 s, route 726 s, close 701 s, trim 725 s,
   fill 20 s, gds 15 s

``make -j 2 b0 b1-src b1-synth`` took 2,595 s beside A0's sign-off (ECO
1,377 s, trim rounds 702 s and 341 s); ``make b1`` 347 s beside B0's
sign-off (routing 328 s at 8 threads). Under ``--release`` the DRC check ran
the kit's main deck without its extra rules (590 rules, against 862 in run
26, which passed them clean on the same databases): 833 s for A0, 662 s for
B0 and 679 s for B1. The call stays well under the 5-hour bar; release 1.1's
4:12:47 for two revisions ran on an older, slower machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - A0
     - B0
     - B1
   * - setup WNS, slow
     - +0.014 ns
     - +0.037 ns
     - +0.036 ns
   * - hold WNS, fast (A0 40 ps, B0 and B1 60 ps)
     - +0.057 ns
     - +0.054 ns
     - +0.054 ns
   * - standard-cell area (goal 920,000 um2)
     - 917,526 um2
     - 918,587 um2
     - 918,587 um2
   * - power on the workload, typical (goal 28.5 mW)
     - 23.64 mW
     - 23.63 mW
     - 23.64 mW
   * - cells added, moved (sign-off's shares)
     - 
     - 0.24%, 0.05%
     - 0, 0; base layers, clock tree, ports, pins, pin order and outline unchanged
