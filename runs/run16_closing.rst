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
     - RUN16_SETUP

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

RUN16_SIGNOFF
