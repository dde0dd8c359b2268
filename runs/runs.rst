Runs
====

One row per run that decided something. Timing is the flow's own estimate
(placement parasitics) unless the row says sign-off. Overflow is the global
router's total. Cell area excludes the twelve macros (1,155,200 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ns, slow)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - 1
     - 86c1967, DERIV_TAPS 4
     - synthesis
     - 
     - 
     - 
     - 
     - 47,892 / not placed
     - :doc:`run01_trial_synthesis`
   * - 2
     - b2d1c24
     - global route
     - +0.416 / 0
     - -0.652 (before the tree)
     - 15,233
     - 
     - 43,845 / 690,196
     - :doc:`run02_corridor_overflow`
   * - 3
     - ad1a9fd
     - placement
     - +0.301 / 0
     - -0.652 (before the tree)
     - 
     - 
     - 45,858 / 691,081
     - :doc:`run03_band_regions`
   * - 4
     - 10f02c7
     - global route
     - +0.019 / 0
     - +0.030 (fast)
     - 0
     - 
     - 61,277 placed / 839,635
     - :doc:`run04_clock_and_global_route`
   * - 5
     - 10f02c7
     - sign-off of the routed database
     - -14.338 / -6424 (sign-off)
     - -0.283 (slow), -0.249 (fast)
     - 0
     - 0 (router); KLayout see record
     - 61,277 / 840,450
     - :doc:`run05_first_signoff`
   * - 6
     - 6e1e0ee
     - clock tree (stopped after it)
     - -6.232 / -3190 placed, -2.328 / -1229 after the tree (flow, corrected RC)
     - -0.181 (slow), -0.146 (fast)
     - 
     - 
     - 
     - :doc:`run06_corrected_rc`
   * - 7
     - a317f6b
     - clock tree
     - -5.584 / -2623 placed, -1.736 / -831 after the tree (flow, corrected RC)
     - -0.032 (fast, after the tree)
     - 
     - 
     - 
     - :doc:`run07_configuration_copy`
   * - 8
     - 0bc1128
     - clock tree
     - -0.659 / -119.8 placed, -1.198 / -291.9 after the tree (flow)
     - -0.046 (fast, after the tree)
     - 
     - 
     - 
     - :doc:`run08_placement_repair`
   * - 9
     - 14afb96
     - sign-off of the routed database (clean build)
     - -0.740 / -30.05 (sign-off), -0.983 / -62.49 after the closing round (flow)
     - -0.368 (slow), -0.264 (fast) (sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 63,695 instances at global route
     - :doc:`run09_clean_build`
   * - 10
     - a589ed7
     - placement
     - -0.367 / -1.98 placed (flow)
     - -0.497 placed, ideal clocks
     - 
     - 
     - 
     - :doc:`run10_collision_or`
   * - 11
     - 8522fe8, a374fd0, 72e224a
     - sign-off of the routed database (clean build): SIGNOFF PASS
     - +0.028 / 0 (sign-off)
     - +0.035 (fast, sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 65,435 / 1,021,551
     - :doc:`run11_designed_clock`
   * - 12
     - 343bcdd
     - B0 ECO on run 11, sign-off: 30 passed, record failed (no B0 row)
     - +0.025 / 0 (sign-off, B0 limits)
     - +0.029 (fast, 60 ps, sign-off)
     - 0
     - clean (KLayout)
     - 38 added, 20 moved
     - :doc:`run12_b0_eco`
   * - 13
     - b328bdf
     - make signoff from a clean checkout (release 1.0): SIGNOFF PASS wpc and wpc_b0; the A0 clock check failed on an empty path (target defect), passes when given the path
     - +0.031 / 0 (sign-off)
     - +0.041 (fast, sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 65,435 / 1,021,551; B0 35 added, 20 moved; B0 setup +0.033, hold +0.031
     - :doc:`run13_release`
   * - 14
     - b0df8bf (run 13's databases)
     - analysis: estimates against extraction, local clock tree sizes on run 13's placement
     - -1.000 global route, -0.554 fitted, -0.412 extracted (flow)
     - 
     - 
     - 
     - clock tree 72,400 to 28,500 um2 (trial)
     - :doc:`run14_calibration`
   * - 15
     - b0df8bf, synthesis variants
     - analysis: RTL check on synthesized netlists
     - 
     - 
     - 
     - 
     - 425 compare points on random cycles; 0 without Booth at +58,000 um2
     - :doc:`run15_equivalence`
   * - 16
     - 45959b7 to the routed database, 8ca05d5 after it
     - A0 sign-off of the closed and trimmed database: one hold endpoint at -0.016 ns (fast), every other check passed, area 900,508 um2 and power 22.78 mW
     - -0.235 routed, +0.024 trimmed (flow); +0.021 / 0 (sign-off)
     - -0.016 (fast, sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 900,508
     - :doc:`run16_closing`
   * - 17
     - 45959b7
     - make signoff from a clean checkout: A0 failed slack and electrical after its one closing round; B0 on it failed one transition pin by 0.3 ps
     - -0.119 at global route (flow); -0.069 / -0.145 (sign-off)
     - +0.009 (fast, sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 58,113 / 899,895; B0 99 added, 34 moved; B0 setup +0.020
     - :doc:`run17_record`
   * - 18
     - 914f363, trim stage on run 16's closed database
     - trial: trim round at 60 ps hold margin, sign-off timing groups only; every timing item passed
     - -0.051 at trim start, +0.024 trimmed (flow); +0.015 / 0 (sign-off)
     - +0.044 (fast, sign-off)
     - 0
     - not run
     - 
     - :doc:`run18_trim_margin`
   * - 19
     - 914f363 to detailed routing, 4808fc7 after it
     - make signoff from a clean checkout, record: A0 passed every check (its verdict failed only on run 16's stale pending rows); B0 after one trim round missed setup on 2 endpoints
     - -0.119 at global route, +0.025 trimmed (flow); +0.005 / 0 (sign-off); B0 -0.018
     - +0.043 (fast, sign-off); B0 +0.059
     - 0
     - 0 (router), clean (KLayout)
     - 58,068 nets / 901,407; B0 119 added, 26 moved
     - :doc:`run19_record`
   * - 20
     - 914f363, B0 on run 18's A0
     - trials: B0 trim round as committed, with kept wires, and with an 80 ps setup margin; timing and frozen groups only
     - -0.091, -0.032, -0.045 (sign-off)
     - +0.059 (fast, sign-off)
     - 0
     - not run
     - 
     - :doc:`run20_b0_trim`
   * - 21
     - b76cd7f, B0 on run 19's A0
     - B0 with two trim rounds that keep unchanged nets' wires, sign-off with record
     - -0.571 after the ECO, -0.038 after round 1, +0.031 (sign-off)
     - +0.060 (fast, sign-off)
     - 0
     - 0 (router), clean (KLayout)
     - 58,213 / 903,916; 122 added, 27 moved
     - :doc:`run21_b0_two_rounds`
   * - 22
     - cf6df2d
     - make signoff from a clean checkout under the release bars (release 1.1): SIGNOFF PASS wpc and wpc_b0, own checks and views passed, 4:12:47 at 8 threads; A0 and B0 databases equal to runs 19 and 21
     - -0.119 at global route (flow); +0.005 / 0 (sign-off); B0 +0.031
     - +0.043 (fast, sign-off); B0 +0.060
     - 0
     - 0 (router), clean (KLayout main deck)
     - 901,407; B0 903,916, 122 added, 27 moved
     - :doc:`run22_release`
   * - 23
     - e701e2c to 4bf245f, build from empty
     - A0 with spares and revision ties to GDS; sign-off stopped after setup and supply-pin misses
     - -0.087 at global route (flow); -0.095 / -0.18 on the final extraction
     - +0.110 (slow, extracted)
     - 0
     - 0 (router)
     - 50,338 synthesized; 616 spares, 8,622
     - :doc:`run23_spares`
   * - 24
     - 28d7bd9, B1 routing d89696f, run 23's stages up to the closing round
     - make signoff --record: A0 SIGNOFF PASS; B0 fails one slew pin and the area goal; B1 stopped in its routing step on 2 antenna violations
     - +0.014 / 0 (sign-off); B0 +0.028 (flow, extracted)
     - +0.057 (fast, sign-off); B0 +0.055
     - 0
     - 0 (router), clean (KLayout)
     - 917,526; B0 920,055
     - :doc:`run24_record`
   * - 25
     - b640960 (first B0, B1 trials), 8dc37e3 (second B0 and B1), on run 24's A0
     - B0 rebuilt twice, B1 built twice; first B0 signed off (3 checks failed), first B1 (electrical and slack failed); the sign-offs of the second B0 and B1 cut off when the machine went down
     - B0 +0.026, then +0.037 (flow, extracted); B1 +0.036
     - B0 +0.054 (fast, flow); B1 +0.054
     - 0
     - 0 (router)
     - B0 918,589, then 918,587; B1 the same cells
     - :doc:`run25_record`
   * - 26
     - 4b7080a (design inputs of 8dc37e3), empty build folder, new machine
     - make signoff --record NUM=8: A0, B0 and B1 built and signed off, SIGNOFF PASS for all three, every own check passed, about 2:08
     - A0 +0.014, B0 +0.037, B1 +0.036 (sign-off)
     - A0 +0.057, B0 +0.054, B1 +0.054 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, extra rules included)
     - 917,526; B0 and B1 918,587
     - :doc:`run26_record`
   * - 27
     - 352be7d (release 1.2), clean clone, empty build folder
     - make signoff --release NUM=8: SIGNOFF PASS for A0, B0 and B1 under the release bars, each equal to run 26's row; every own check passed; 2:07:34
     - A0 +0.014, B0 +0.037, B1 +0.036 (sign-off)
     - A0 +0.057, B0 +0.054, B1 +0.054 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, main deck)
     - 917,526; B0 and B1 918,587
     - :doc:`run27_release`
   * - 28
     - 328ecfa to b99660d, D0
     - D0 placed six times and globally routed three times at 6 threads: equal bands, then outer bands of 130 um, fences, spare rows and placement density
     - place -1.976, -2.890, -0.381, -0.037 (density 0.72); global route -0.465, then -0.029
     - -0.092 (fast, global route)
     - 0
     - 
     - D0 not finished
     - :doc:`run28_d0_floorplan`
   * - 29
     - b99660d and 69b860f (second trim round), D0
     - D0 to GDS and make signoff-d0 --record twice: first SIGNOFF FAIL on slack only (-0.030 ns, 3 endpoints), then SIGNOFF PASS with every own check and the views
     - +0.002 (sign-off)
     - +0.048 (sign-off, fast, 60 ps)
     - 0
     - 0 (router), clean (KLayout, extra rules included)
     - 905,255
     - :doc:`run29_d0_record`
   * - 30
     - f35a399 (release 1.3), clean clone, empty build folder
     - make signoff --release NUM=8: SIGNOFF PASS for A0, B0, B1 and D0 under the release bars, each equal to its row (runs 26 and 29); every own check and view passed; 3:37:15 on a shared machine
     - A0 +0.014, B0 +0.037, B1 +0.036, D0 +0.002 (sign-off)
     - A0 +0.057, B0 +0.054, B1 +0.054, D0 +0.048 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, main deck)
     - 917,526; B0 and B1 918,587; D0 905,255
     - :doc:`run30_release`
   * - 31
     - a2f411e, supplies connected where cells are made, scan_en free in shift
     - make signoff --record NUM=8 in the development build: first attempt FAIL on crossings in shift (resets through the test bypass) and stopped; then SIGNOFF PASS for A0, B0, B1 and D0 with their rows written, every own check and view passed
     - A0 +0.010, B0 +0.037, B1 +0.035, D0 +0.012 (sign-off)
     - A0 +0.057, B0 +0.056, B1 +0.056, D0 +0.050 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, extra rules included)
     - 917,508; B0 and B1 918,408; D0 905,291
     - :doc:`run31_record`
   * - 32
     - 1fd96ae (release 1.4), clean clone, empty build folder
     - make signoff --release NUM=8: SIGNOFF PASS for A0, B0, B1 and D0 under the release bars, each equal to its row (run 31); every own check and view passed; all four final databases with run 31's MD5 sums; 2:04:10
     - A0 +0.010, B0 +0.037, B1 +0.035, D0 +0.012 (sign-off)
     - A0 +0.057, B0 +0.056, B1 +0.056, D0 +0.050 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, main deck)
     - 917,508; B0 and B1 918,408; D0 905,291
     - :doc:`run32_release`
   * - 33
     - 9f40822, 9540714: diodes beside the SRAM inputs, A0's area recovery at global route, check-antenna
     - A0 and D0 to GDS in the development build from release 1.4's tree databases; sign-off timing only; check-antenna on both: every SRAM input under 200, one gate each at 201 (A0) and 200 (D0), which stand; D0 left four SRAM address pins over their slew limit, which 0688841 buffers
     - A0 +0.026, D0 +0.020 (sign-off)
     - A0 +0.033, D0 +0.041 (sign-off, fast)
     - 0
     - not run
     - 917,718; D0 907,254, 907,389 with 0688841
     - :doc:`run33_record`
   * - 34
     - 0688841, clean clone, empty build folder
     - make signoff --release NUM=8 (after a first call with --record as well, which sign-off refuses): D0 SIGNOFF PASS; A0 FAIL on record alone (excepted endpoints 12,818 against 12,814); B1 FAIL on antenna (revision tie net 876.7 on Metal3) and record; B0 stopped unfinished; check-antenna passed on A0, B0 and D0; no release
     - A0 +0.026, B1 +0.040, D0 +0.025 (sign-off)
     - A0 +0.033, B1 +0.059, D0 +0.041 (sign-off, fast)
     - 0
     - clean (KLayout, main deck) for A0, B1, D0
     - 917,718; B0 and B1 919,415; D0 907,389
     - :doc:`run34_release`
   * - 35
     - bbaf5fa: B1's changed revision bits on the nearest free tie cells
     - development build from run 34's; B1 rebuilt from its change; sign-off --record for A0, B0 and B1: SIGNOFF PASS each, rows written; make check-b1 passed (check-antenna: every SRAM input under 200, one scan flop input at 201 stands)
     - A0 +0.026, B0 +0.040, B1 +0.040 (sign-off)
     - A0 +0.033, B0 +0.059, B1 +0.059 (sign-off, fast)
     - 0
     - clean (KLayout, main deck)
     - 917,718; B0 and B1 919,415
     - :doc:`run35_record`
   * - 36
     - 5140fa7 (release 1.5), clean clone, empty build folder
     - make signoff --release NUM=8: SIGNOFF PASS for A0, B0, B1 and D0 under the release bars, each equal to its row (runs 35 and 31); every own check, check-antenna on each GDS among them, and every view passed; all four final databases with the MD5 sums of runs 35 and 34; 3:05:42
     - A0 +0.026, B0 +0.040, B1 +0.040, D0 +0.025 (sign-off)
     - A0 +0.033, B0 +0.059, B1 +0.059, D0 +0.041 (sign-off, fast)
     - 0
     - 0 (router), clean (KLayout, main deck)
     - 917,718; B0 and B1 919,415; D0 907,389
     - :doc:`run36_release`
