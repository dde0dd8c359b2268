Run 18: the trim round at 60 ps of hold margin on run 16's closed database
=========================================================================

Run 16 signed off every check of A0 but one hold endpoint at the fast corner
(-0.016 ns, ``u_stat0.u_mem/B_DIN[11]`` of lane 3), whose path the trim
round's own routing had shortened after it was repaired at 40 ps. 69a6d49
raised that round's hold margin (``trim_hold_margin``) to 60 ps and gave each
antenna round the 30% ratio margin. This run tried both on the same input.

What ran
--------

``flow/trim.tcl`` of 914f363 (``FLOW_TRIM_FROM=close``) on a copy of run 16's
``close.odb`` and its extraction, at 6 threads outside make, then
``flow/fill.tcl``, ``flow/def.tcl`` and ``flow/gds.py``; then
``signoff run signoff/wpc.toml --only timing -j 4`` on the result. The
rest of sign-off (DRC, LVS, power, IR and the function groups) did not run
on it.

Trim round
----------

2,127 s at 6 threads (run 16: 2,240 s at 5). Flow timer, each on its own
parasitics::

   trim_start     slow: setup WNS -0.051 TNS -0.10, hold WNS 0.097
                  fast: hold WNS 0.009
   trim_repaired  slow: setup WNS 0.024 TNS 0.00, hold WNS 0.152
                  fast: hold WNS 0.060

Electrical repair resized 18 cells and added 8 buffers (19 slew and 6 fanout
misses on the extraction), setup repair added 6 buffers, hold repair 38
hold buffers on 49 endpoints. 240 nets were rerouted; 9 of them broke the
antenna ratio and one round of 17 diodes cleared them.

Sign-off, timing groups
-----------------------

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        39 of 41 items passed
         fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
         fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   PASS  corners, constrained, clocks, exceptions, sdc
   figures: setup_slack_ns=0.015397 hold_slack_ns=0.044483

Every timing item passes: setup +0.015 ns at slow
(``u_estimate.erasure_est[2]`` to ``err_own[0]`` in lane 0), hold +0.044 ns
at fast (lane 0, ``u_stat1.u_mem/B_ADDR[7]``) and +0.152 ns at slow, and no
transition over 1.2 ns. The two failures are the pending rows of run 16's
hold endpoint, which no longer fails. The 60 ps margin stays; the next
whole build (run 19) takes it from a clean checkout.
