Run 20: B0 trials on run 18's A0
================================

Run 18's A0 passed every timing item of sign-off. B0 was built on it with the
B0 scripts of 914f363 to see whether the ECO and its trim round close, and the
trim round was then tried twice more on the same ECO result.

What ran
--------

Outside make, at 6 threads, stage by stage as ``make b0`` runs them: the copy
of run 18's ``final.odb`` and its extraction, ``flow/wpc/eco.tcl``, the
extraction of its result and ``flow/trim.tcl`` with B0's settings, then
``flow/def.tcl`` and ``flow/gds.py``. Each result was judged by
``signoff run signoff/wpc_b0.toml --only timing,frozen -j 4``; DRC, LVS,
power and the function groups did not run on them.

.. list-table::
   :header-rows: 1

   * - trial
     - trim round
     - flow, trim repaired (slow setup / fast hold, ns)
     - sign-off setup at slow (ns)
   * - a
     - as committed (914f363): the failing paths' 163 nets lose their wires
     - +0.022 / +0.060
     - -0.091, 3 endpoints
   * - b
     - the failing paths' wires kept aside, and given back to the 154 nets
       that repair left as they were
     - +0.022 / +0.060
     - -0.032, 1 endpoint
   * - c
     - as b, with the setup repair aiming 80 ps over instead of 20
     - +0.039 / +0.060
     - -0.045, 1 endpoint

Every other timing and frozen item passed in all three (hold +0.059 ns at
fast, no transition over 0.9 ns, clock tree, logic, ports and outline as
started). The ECO took 1,869 s and each trim round 1,389 to 2,127 s.

What limits B0
--------------

The ECO's transition repair rebuilds, for the 0.9 ns limit, the net that carries
lane 1's error register across the block to lane 3's update logic. On its placement
estimate it read +0.019 ns; routed, its new buffers drove 0.30 pF and the
trim round started at -0.673 ns. The trim round rebuilds that tree again, but
its estimate and the routed result still part on it. On trial c's database the
far sink of the net from ``fanout48198`` (0.30 pF, five loads across the
lanes) sees 0.40 ns of wire and buffer delay routed against 0.19 ns as the
round timed it, and the endpoint
``g_lane[3].u_lane/u_update.correlation_step[10]`` misses by 45 ps.

* Routing the unchanged nets again is a cause: keeping their wires gained
  59 ps (trial b against a). B0's trim rounds keep them since b76cd7f; the
  A0 rounds are unchanged, as run 19 built A0 with them.
* A wider setup margin is not: repair reached +0.039 ns on the estimate and
  lost more than that in routing (trial c), so it is not taken.
* What is left is the estimate of the long broadcast nets that the ECO
  and the trim round build across the lanes. On run 19's A0 one round left
  -0.018 ns (run 19), and a second round on the first one's extraction, with
  the wires kept, closed it (run 21).
