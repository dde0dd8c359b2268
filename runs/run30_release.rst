Run 30: make signoff from a clean checkout of f35a399 (release 1.3)
===================================================================

``make signoff SIGNOFF_FLAGS=--release NUM=8`` in a fresh clone of f35a399
with an empty build folder and the lock folder beside the clone, under
``/usr/bin/time``. One make call built A0, B0 and B1 as in release 1.2 and,
beside them at 6 threads, D0 from the RTL to GDS with its sign-off, own checks
and views. ``--release`` applies the release bars and compares each revision
with its row of ``runs/signoff.csv`` (A0, B0 and B1 from run 26, D0 from run
29). The call took 3:37:15, 720% of one core on average, 7.1 GB at most in one
process::

   signoff: A0 passed, B0 build passed, B0 passed, B1 build passed, B1 passed,
            A0 own checks passed, B0 and B1 own checks and views passed
   signoff-d0: sign-off passed, own checks and views passed
   signoff: A0, B0 and B1 passed, D0 passed
   SIGNOFF PASS wpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wpc_b0: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wpc_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wpc_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each verdict passed ``lock`` and ``record`` (A0 16 of 16 items, B0 and B1 18
of 18, D0 17 of 17). The sign-off logs are ``runs/run30_signoff_a0.txt``,
``runs/run30_signoff_b0.txt``, ``runs/run30_signoff_b1.txt`` and
``runs/run30_signoff_d0.txt``.

Repeatability
-------------

``final.odb`` of A0, B0 and B1 has the MD5 sum of run 26's (A0
``dee5f936be72e58c62aa06de8cc863ba``, B0
``6eebaf422219ad00433ffec300eb868c``, B1
``c677350f168f0ec0e4241b25e9d53a56``). Run 29's D0 database was not kept on
this machine, so its sum could not be compared; D0's sign-off figures equal
run 29's to the recorded digits (setup +0.002399 ns, hold +0.047907 ns,
905,255 um2, 23.334 mW, 24,040 timed endpoints). D0's ``final.odb`` here is
``bc02b44d0e6b01800029c42fb128168e``. The figures of this release are
therefore those of runs 26 and 29.

Times
-----

For most of its length the call shared the machine's 15 cores with the
development build of the next change (run 31), at a load average of
20 to 30, so its times are 1.3 to 1.7 times those of an idle machine (run
27: 2:07:34 for A0, B0 and B1; run 29: D0 to GDS in 7,064 s).

A0 to GDS 5,247 s::

   synth 36 s, floorplan to grid 7 s, gplace 167 s, spares 8 s, place 729 s,
   cts 319 s, groute 180 s, route 1,065 s, close 1,564 s, trim 1,104 s,
   fill 44 s, gds 24 s

D0 to GDS 8,975 s (route 1,734 s, close 1,935 s, trim 2,171 s, retrim
2,193 s). The B0 ECO took 2,819 s and its trim rounds 1,628 s and 720 s;
B1's routing 601 s. Under ``--release`` the DRC check ran the kit's main deck
without its extra rules; the record runs 26 (A0, B0, B1) and 29 (D0) ran them
clean on the same databases.

Not run
-------

Nothing of ``make signoff`` was left out. The extra DRC rules were not run
on these databases (see above).
