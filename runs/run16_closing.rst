Run 16: A0 with the area work, closed by two rounds on the routed database
==========================================================================

Run 16 built A0 from the RTL with the scripts of 45959b7 up to the antenna
stage (``make groute`` at 8 threads, then route and antenna at 6), which run
17 repeated to the line from a clean checkout. From the routed database on,
it ran the scripts of 8ca05d5 stage by stage: the closing round with its
second repair on the failing paths' unrouted nets, then the trim round with
slew and SRAM-output repair. Its layout is ``build/run16`` for sign-off.

Closing and trim
----------------

Setup at slow, flow timer:

.. list-table::
   :header-rows: 1

   * - step
     - parasitics
     - WNS / TNS (ns)
   * - close, start
     - extraction of the routed database
     - -0.235 / -1.55
   * - close, first repair
     - extraction
     - -0.099 / -0.10 (RSZ-0062, 8 buffers)
   * - close, failing paths unrouted (32 nets) and repaired
     - extraction, unrouted nets estimated
     - -0.005 / -0.01
   * - trim, start (391 nets rerouted)
     - extraction of the closed database
     - -0.051 / -0.10
   * - trim, repaired (94 nets unrouted)
     - extraction, unrouted nets estimated
     - +0.024 / 0
   * - final
     - sign-off
     - +0.021 / 0

The closing round added 14 buffers and 77 hold buffers; rerouting its 391
changed nets lengthened some, and the trim round found 8 SRAM outputs over 51
fF (one at 72.0 fF, which had read under 49 fF at placement) and buffered
them at the pin, with 8 slew buffers, 6 setup buffers and 2 hold buffers. Each
routing pass left 1 to 15 nets over the antenna ratio, and each of those took
another pass of 6 to 10 minutes, so the diodes of every round now go in at
the global-route stage's 30% margin.

The trim round took 2,240 s and the closing round about 4,000 s at 5 threads
beside run 17's sign-off; run 17's closing round alone took 2,615 s at 8.

Sign-off
--------

``signoff run signoff/wpc.toml -D layout=run16 --record -j 8`` gave
``SIGNOFF FAIL wpc: 28 passed; failed: slack`` and wrote ``runs/signoff.csv``::

   fail hold/func/fast_1p32V_m40C: -0.016342 ns (at least 0), g_lane[3].u_lane/stat0_write_data[11]$_DFF_P_/Q
        to g_lane[3].u_lane/u_stat0.u_mem/B_DIN[11]; 1 of 11574 endpoints miss, by 0.01634 ns in all

The path is the flop, one repeater and the macro's data input, whose hold time
at fast is 0.368 ns. The trim round had left it at +0.034 ns on its estimate;
routing after it took 50 ps. Everything else passed: setup +0.021 ns at slow,
hold +0.023 ns at slow and +0.069 ns at typical, electrical at 1.2 ns,
clock-pin slew 74 ps at typical, port registers 0.139 ns from the clk mean,
cell area 900,508 um2 and power 22.78 mW (both goals), IR drop 0.09%, DRC
clean (3,844 s), LVS, routing, antennas, equivalence, gate-level simulation
and mutants. The RTL check leaves 422 of 20,176 points on random cycles (run
15).

Own checks on the same database: clock insertion 2.418 ns and skew 0.476 ns
at slow on the extraction, scan shift through all nine chains (5,436 flops),
hold cells 0.86%, TopMetal2 free, macro-pin resets. ``scripts/area_by_class.py``
gives 900,508 um2: synthesized logic 654,362, scan 78,905, ties 8,295,
electrical repair 107,677, setup repair 11,866, clock network 30,623, hold
cells 7,691, diodes 1,089.

Not run on this A0: the B0 ECO and its sign-off, and the hand-off views.
