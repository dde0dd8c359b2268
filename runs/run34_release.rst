Run 34: make signoff --release from a clean checkout of 0688841 (no release)
============================================================================

A fresh clone of 0688841 beside the lock folder, with an empty build folder.
The first call, ``make signoff SIGNOFF_FLAGS="--release --record" NUM=8``,
built A0, B0, B1 and D0 to GDS with the own checks of A0 and D0, but every
sign-off stopped at once: ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``. Two earlier starts of the
same run, at 9f40822 and 9540714, were stopped by hand: the first when run
33's A0 showed a gate at 201 that the check then failed on, the second when
run 33's D0 showed the SRAM slew misses that 0688841 repairs.

The second call, ``make signoff SIGNOFF_FLAGS=--release NUM=8`` in the same
clone, rebuilt nothing (every stage's stamp unchanged) and ran the four
sign-offs, the own checks and the views. Its results, as far as the run got
before this record was written (the session's time ran out with B0's
sign-off and B1's antenna check still running, and both were stopped):

.. list-table::
   :header-rows: 1

   * - 
     - A0
     - B0
     - B1
     - D0
   * - sign-off (``--release``)
     - FAIL on ``record`` alone: excepted endpoints 12,818, recorded 12,814
       (29 checks passed)
     - every check that finished passed (lock to frozen, 16 checks); no
       verdict
     - FAIL on ``antenna`` (``u_regs/u_revision.g_bit[1].tie_high``, 876.7
       on Metal3 against 200) and ``record`` (excepted endpoints 12,824,
       recorded 12,820); 29 checks passed
     - SIGNOFF PASS, 30 checks
   * - setup, hold (ns)
     - +0.026, +0.033
     - 
     - +0.040, +0.059
     - +0.025, +0.041
   * - standard-cell area (um2)
     - 917,718 (macro input diodes 3,527)
     - 919,415 (``scripts/area_by_class.py``)
     - 919,415
     - 907,389
   * - power, typical (mW)
     - 23.57 (7.77 in the clock network)
     - 
     - 23.57
     - 23.31
   * - worst core slew at slow (ns)
     - 0.5416 (an SRAM data pin, limit 0.5952)
     - 
     - 0.542
     - 0.8866 (limit 0.9)
   * - IR drop
     - 0.105%
     - 
     - 0.105%
     - 0.071%
   * - ``make check-antenna``
     - passed: every SRAM input under 200; one scan flop input at 201 on
       Metal3 stands (841 s)
     - passed: the same gate at 201 (1,949 s beside the sign-offs)
     - not finished
     - passed: every SRAM input under 200; one clock gate input at 200 on
       Metal2 stands (886 s)
   * - other own checks
     - all passed, views written
     - all passed that ran (ECO report and its bad input, hold cells, clock
       at three corners, scan, TopMetal2)
     - all passed that ran (B1 report, four-state, macro resets, hold cells,
       clock, scan) before the run was stopped
     - all passed, views written

The final databases of A0 and D0 have the MD5 sums of run 33's
(``8aeee4e51ca2c9206e95a3b1b1afdeaa`` and
``521d539fab71183567b355fd28d22e34``). The sign-off logs that finished are
``runs/run34_signoff_a0.txt``, ``runs/run34_signoff_b1.txt`` and
``runs/run34_signoff_d0.txt``.

What a release at this state still needs: a sign-off run with ``--record`` of
its own for A0, B0 and B1, since their excepted endpoints moved by 4; a fix of
B1's routing for the revision tie net's antenna ratio; and then ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout.
