Run 36: make signoff --release from a clean checkout of 5140fa7 (release 1.5)
==============================================================================

A fresh clone of 5140fa7 beside the lock folder, with an empty build folder::

  make signoff SIGNOFF_FLAGS=--release NUM=8

It built A0, B0, B1 and D0 from RTL to GDS, ran the four sign-offs under the
release bars, the own checks of each revision (``make check-antenna`` on each
final GDS among them) and the views of all four, and ended with ``signoff:
A0, B0 and B1 passed, D0 passed`` in 3:05:42 (exit status 0, 7.3 GB peak
resident memory).

Every final database has the MD5 sum of the record's: A0
``8aeee4e51ca2c9206e95a3b1b1afdeaa`` (runs 33, 34 and 35), B0
``5a29c1254aad76244a0169c255a35ef8`` and B1
``02bf13d812915804b5d838758ef772ca`` (run 35), D0
``521d539fab71183567b355fd28d22e34`` (runs 33 and 34).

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
   * - sign-off (``--release``)
     - SIGNOFF PASS, 30 checks, record equal to run 35's row
     - SIGNOFF PASS, 31 checks, record equal to run 35's row
     - SIGNOFF PASS, 31 checks, record equal to run 35's row
     - SIGNOFF PASS, 30 checks, record equal to run 31's row
   * - setup WNS, slow, func (ns)
     - +0.026
     - +0.040
     - +0.040
     - +0.025
   * - hold WNS, fast (ns)
     - +0.033
     - +0.059
     - +0.059
     - +0.041
   * - setup WNS, slow, shift (ns), from ``scan_en``
     - +30.13
     - +30.28
     - +30.27
     - +30.91
   * - standard-cell area (um2)
     - 917,718
     - 919,415
     - 919,415
     - 907,389
   * - power on the workload, typical (mW), clock network
     - 23.57, 7.77
     - 23.57, 7.77
     - 23.57, 7.77
     - 23.31, 8.01
   * - clock skew at slow, sign-off / own check (ns)
     - 0.398 / 0.437
     - 0.399 / 0.439
     - 0.398 / 0.438
     - 0.459 / 0.486
   * - latest ``clk`` sink at slow, own check (ns)
     - 2.472
     - 2.474
     - 2.473
     - 2.404
   * - IR drop
     - 0.105%
     - 0.105%
     - 0.105%
     - 0.071%
   * - hold cells (own check)
     - 0.94%
     - 1.12%
     - 1.12%
     - 1.46%
   * - ``make check-antenna``
     - passed, 1,268 s: every SRAM input under 200; one scan flop input
       (``sg13g2_sdfrbpq_2`` at 791.04, 268.38) at 201 on Metal3 stands
     - passed, 879 s: the same gate at 201
     - passed, 790 s: the same gate at 201
     - passed, 1,034 s: every SRAM input under 200; one clock gate input
       (``sg13g2_slgcp_1`` at 886.56, 260.82) at 200 on Metal2 stands
   * - ECO figures
     - 
     - 223 cells added (0.37%), 36 moved (0.06%), 616 spares unchanged
       (own report); 0.31% and 0.06% (sign-off)
     - 32 spares used, none added, resized or moved, no base layer changed
       (own report); 5 removed in sign-off's netlist (the tie cells of 5
       spare groups left with no net)
     - 
   * - ``scan_en`` window at slow / fast (ns, from the views)
     - 0.683 to 31.517 / 0.499 to 35.593
     - 0.716 to 31.661 / 0.522 to 35.641
     - 0.716 to 31.654 / 0.523 to 35.638
     - 0.696 to 32.019 / 0.462 to 35.796

Every own check passed: each group of ``scripts/run_checks.sh`` in the log
(A0's, the B0 and B1 builds, B0's, B1's and D0's) ended with 0 failed, and
the views of all four were written. Sign-off's notes say that under ``--release`` its
DRC check ran the kit's main deck without the extra rules for a block of over
10,000 cells. The sign-off logs are ``runs/run36_signoff_a0.txt``,
``runs/run36_signoff_b0.txt``, ``runs/run36_signoff_b1.txt`` and
``runs/run36_signoff_d0.txt``.

CI
--

``.ci/run`` with an empty HOME on a clean clone of 527f001 (this record's
first commit, which changes records and documents only) passed in 511 s: the
flow group and the function group (7 of 7 checks, B1's bench on its patched
copy among them).
