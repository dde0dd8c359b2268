Integration notes
=================

The WPC engine (``wpc``) is delivered as a hardened block in revisions A0,
B0 and B1 (release 1.5, commit 5140fa7), and D0 is the same netlist in the
square outline of a second SoC (Derivative D0 below). A0 is built to the base limits of the
specification. B0 is the same netlist after an ECO on the routed A0 database,
with 60 ps of hold margin and a core transition limit of 0.9 ns. B1 is a
metal-only change of B0 that adds coefficient freeze (``STEP[16]``) and reads
revision 0x02 (see :doc:`eco`). All three have the same outline, pins, supply
pins, clock tree and macros, so the SoC can take any of them in the same place,
and B1 keeps B0's base layers. A0 and B0 carry 616 spare cells for later metal
fixes; B1 uses 32 of them.
Ports and registers are specified in :doc:`interface`, whose Revisions section
gives the differences.

Views
-----

``make views`` writes every revision, ``make views-a0``, ``make views-b0`` and
``make views-b1`` one each. A0 is written from ``build/wpc/final.odb`` (the
trimmed, filled A0 database), B0 from ``build/b0/final.odb`` (the ECO's result,
trimmed and filled) and B1 from ``build/b1/final.odb``. Each timing model is written in a session with only its corner's
Liberty and SPEF loaded, from the functional SDC of its revision.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/a0/``, ``b0/`` and ``b1/``
     - notes
   * - layout
     - ``wpc.gds``
     - copy of the block's final GDS, with the kit's cells and the SRAMs merged
   * - abstract
     - ``wpc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: pins, supply straps on
       TopMetal1, Metal1 to TopMetal1 obstructed, TopMetal2 free
   * - timing models
     - ``wpc_slow.lib``, ``wpc_typ.lib``, ``wpc_fast.lib``
     - ``write_timing_model`` from the functional constraints, one corner per
       session, with extracted parasitics
   * - netlist
     - ``wpc.v``
     - flat, with the scan chains
   * - parasitics
     - ``wpc_slow.spef``, ``wpc_typ.spef``, ``wpc_fast.spef``
     - OpenRCX with the kit's rules
   * - constraints
     - ``wpc_func.sdc``, ``wpc_shift.sdc``
     - the block's constraints per mode, as read on the layout
   * - register map
     - ``interface.rst``
     - copy of :doc:`interface`

The models are written without the SDC's driving cell on the inputs. With it,
``write_timing_model`` counts the driver into every arc, which would make hold
at the SoC look better than it is. Each corner has a session of its own, so
the fast model carries the fast clock-to-output times.

The kit's extraction rules are nominal only. The slow and fast SPEF files
carry the same extraction with the capacitance scaled by 1.12 and 0.88, the
spread of the kit's maximum and minimum rule sets, which is also how the
block is signed off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - domain
   * - ``clk``
     - east edge, just above the south-east macro row
     - 7.30 ns (137 MHz), 40 ns in scan shift
     - readback, datapath, banks, registers
   * - ``reg_clk``
     - north edge, east corridor mouth
     - 10.0 ns (100 MHz), 40 ns in scan shift
     - register port and interrupt

The two clocks are asynchronous. Every crossing is inside the block (a
four-phase handshake through two-flop synchronizers), so the SoC has no path
between them to time. ``reg_clk`` may stop between transfers, and ``irq`` then
holds its level until ``reg_clk`` runs again.

The clock tree of ``clk`` starts at a buffer beside the pin and reaches every
register and macro through an H-tree trunk and about a hundred local heads
(see the specification, Clock tree). It is the same in the three revisions, since
B0 and B1 freeze it. Figures on the A0 layout of run 13 (release 1.0), with extracted
wires: the mean insertion delays are sign-off's, the latest sink and the spread
the project's clock check (``scripts/check_clock.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - mean insertion delay of ``clk`` at the registers
     - 2.19 ns
     - 1.44 ns
     - 1.00 ns
   * - latest ``clk`` sink
     - 2.51 ns
     - 1.65 ns
     - 1.15 ns
   * - spread of ``clk`` sinks
     - 0.49 ns
     - 0.32 ns
     - 0.23 ns
   * - mean insertion delay of ``reg_clk``
     - 1.07 ns
     - 0.69 ns
     - 0.48 ns

The readback inputs are registered at the first ``clk`` edge, so the read
channel's launch flops must be balanced against the mean insertion delay of
``clk``: the channel clocks them from the same root with about that latency,
and its clock generator sits at the south-east corner next to the clock pin.
The port registers are within 0.2 ns of the mean.

Port budgets
------------

Input and output delays count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. The SoC's flops that talk to the
block must see the clock at about that arrival. The delays below are the
budgets of the block's constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - input delay (min / max)
     - output delay (min / max)
   * - ``rb_sample[31:0]``, ``rb_decision[3:0]``, ``rb_gate``, ``rb_valid``
     - ``clk``
     - west
     - 0 / 2.9 ns
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - ``reg_clk``
     - north
     - 0 / 5.0 ns
     -
   * - ``reg_rdata[31:0]``, ``reg_ack``, ``reg_err``, ``irq``
     - ``reg_clk``
     - north
     -
     - 0 / 5.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - south
     - 0 / 2.0 ns
     - 0 / 2.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - south
     - 0 / 2.0 ns
     - 0 / 2.0 ns

Every input is assumed driven by an ``sg13g2_buf_4`` and every port loaded
with 20 fF. Each data port has its own buffer inside the block. The readback
budget is short because the channel is adjacent. The register port and the
interrupt have half a period because the fabric is far.

``rst_n`` and ``reg_rst_n`` assert asynchronously. Their only timing is a bound
of one period of their clock from the pin to the synchronizers (and, in test
mode, to every flop of the domain).

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
vertical TopMetal1 straps, 4.0 um wide, ``VDD`` and ``VSS`` alternating every
37.8 um (75.6 um pitch per net), over the whole height of the block.
TopMetal2 is left free over the whole block for the SoC's grid, which joins
the straps with TopVia2. Below TopMetal1 the block has Metal1 rails and, over
the SRAMs only, Metal5 straps that cross the SRAMs' supply pins.

Macros
------

The block contains twelve two-port SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``),
three per lane, in four rows along the south and north edges and back to back
in the middle. None of their pins reaches the block's boundary. Their BIST
ports are tied off, so the banks are tested through the register port: every
word can be written and read back while the engine is disabled and idle.
Their GDS is part of ``wpc.gds``.

From release 1.5 on, each SRAM input that the logic
drives (54 a macro: both clocks, four enable
pins, 16 address and 32 write-data bits) has an antenna diode
(``sg13g2_antennanp``, instances ``macro_diode_*``) in the rows beside the
macro's halo, within 12 um of its pin, and each tied input a tie cell within
60 um. ``make check-antenna`` reads each revision's GDS with the macros' own
wires and gates, and counts a driver or diode only from the metal that joins
it (:doc:`plan`, Antennas at the macros).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles
     - the ``clk`` domain: registers, pipeline, clear engine and the ``clk``
       side of the handshake
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` domain: request side of the handshake, ``reg_ack``,
       ``reg_err``, ``reg_rdata``, ``irq``

Each reset may be applied alone, and both clocks must run while it is low.
Bank contents are never reset. The outcome of a transfer that meets a reset is
given in :doc:`interface`.

Scan
----

Scan is full, in nine chains stitched by placement: chains 0 to 7 on ``clk``
(``scan_in[7:0]``, ``scan_out[7:0]``) and chain 8 on ``reg_clk``. Shift runs at
25 MHz on both clocks. ``scan_en`` selects shift and is the test enable of
every clock gate. ``test_mode`` must be static during test. It bypasses the
reset synchronizers so that the tester controls the resets. In function both
are held at 0, as the ``func`` SDC holds them. The ``shift`` SDC holds
``test_mode`` at 1 and leaves ``scan_en`` free, with the scan inputs' budget on
both clocks, so its tree is timed at 40 ns to the scan enable of every scan
flop and clock gate (5,480 and 88 in A0, B0 and B1, 5,505 and 93 in D0), for
shift and capture edges alike. In test mode ``rst_n`` and ``reg_rst_n`` reach
every flop of their clocks directly, so the tester changes a reset only while
both clocks are stopped.

Against a ``clk`` edge at the block's pin, ``scan_en`` may change in the window
below (``scan_enable_slow.rpt`` and ``scan_enable_fast.rpt`` among the views,
written by ``flow/scan_enable.tcl``; release 1.5, run 36). The
earliest time is set by hold at the flops nearest the pin and the latest by
setup at a lane's clock gate. The times are rounded inwards.

.. list-table::
   :header-rows: 1

   * - revision
     - window at slow
     - window at fast
   * - A0
     - 0.69 to 31.51 ns
     - 0.50 to 35.59 ns
   * - B0
     - 0.72 to 31.66 ns
     - 0.53 to 35.64 ns
   * - B1
     - 0.72 to 31.65 ns
     - 0.53 to 35.63 ns
   * - D0
     - 0.70 to 32.01 ns
     - 0.47 to 35.79 ns

Revisions
---------

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
     - B1
   * - sign-off
     - SIGNOFF PASS under the release bars (run 36, release 1.5)
     - SIGNOFF PASS under the release bars (run 36, release 1.5)
     - SIGNOFF PASS under the release bars (run 36, release 1.5)
   * - hold uncertainty, core transition
     - 40 ps, 1.2 ns
     - 60 ps, 0.9 ns
     - 60 ps, 0.9 ns
   * - setup and hold slack at the block's limits
     - +0.026 ns slow, +0.033 ns fast (sign-off)
     - +0.040 ns slow, +0.059 ns fast (sign-off)
     - +0.040 ns slow, +0.059 ns fast (sign-off)
   * - static IR drop inside the block
     - 0.10% of 1.2 V, every TopMetal1 strap held at the supply
     - same grid, 0.10%
     - same grid, 0.10%
   * - power on the bench workload, typical
     - 23.57 mW (sign-off); 7.77 mW of it in the clock network
     - 23.57 mW (sign-off)
     - 23.57 mW (sign-off)
   * - clock network mean latency at slow (sign-off)
     - 2.166 ns
     - 2.166 ns
     - 2.167 ns
   * - ``ID[15:8]``, ``STEP[16]``
     - 0x01, reads 0
     - 0x01, reads 0
     - 0x02, FREEZE

The IR drop is the block's own share, with sign-off's default sources (every
TopMetal1 strap at the supply); the SoC's grid adds its drop on top. Pins, their sides and layers,
the supply straps and the macros are the same in the three revisions.

The table gives release 1.5 (5140fa7), whose views are the delivered ones;
the figures are those of run 35, whose final databases run 36 (release 1.5)
rebuilt with the same MD5 sums. Against release 1.4 (1fd96ae, run 32: setup
+0.010 ns and hold +0.057 ns for A0, +0.037 ns and +0.056 ns for B0 and
+0.035 ns and +0.056 ns for B1) it keeps the outline, pins, supply pins,
macros and spare cells, adds the 648 diodes at the SRAM inputs (Macros
above), and gives a clock network mean latency at slow 7 ps later in A0 and
1 to 2 ps later in B0 and B1; B1 reads its revision bits from other tie cells
of the byte (:doc:`eco`, B1 metal fix). Release 1.4, against release 1.3
(f35a399, run 30: setup
+0.014 ns and hold +0.057 ns for A0, +0.037 ns and +0.054 ns for B0 and
+0.036 ns and +0.054 ns for B1), kept the outline, pins, supply pins,
macros and spare cells, and the clock network's mean latency within 2 ps; its
repair and routing differ slightly (A0: 18 um2 less cell area, 3 more antenna
diodes). Its ``shift`` SDC left ``scan_en`` free, and
its views added ``scan_enable_slow.rpt`` and ``scan_enable_fast.rpt`` (Scan
above). Against release 1.1 (cf6df2d, run 22: setup +0.005 ns and
hold +0.043 ns for A0, +0.031 ns and +0.060 ns for B0, 0.09% of IR drop,
22.79 and 22.81 mW) the present release keeps the outline, pins, supply pins and macros and
changes the cells inside: the spare cells and the revision tie cells are new,
and the clock network's mean latency at slow is 2.16 ns against 2.09 ns,
which a top that balances to the block's Liberty models sees in them. Release
1.0 (b328bdf, run 13) had 2.19 ns.

Derivative D0
-------------

D0 is the engine for a second SoC: the same netlist as A0 (ID revision 0x01,
registers as in A0), implemented in a square outline and closed at B0's
margins (60 ps of hold uncertainty, core transitions up to 0.9 ns). It is a
block of its own, with its own views, and does not replace A0, B0 or B1.

.. list-table::
   :header-rows: 1

   * - item
     - A0, B0, B1
     - D0
   * - core
     - 2307.84 x 1538.46 um
     - 1753.92 x 1753.92 um
   * - die
     - 2328.00 x 1561.14 um
     - 1774.08 x 1776.60 um
   * - macros
     - four rows of three, by lane
     - two columns of six rows, one quadrant a lane
   * - ``rb_*``
     - west edge
     - south edge, at the middle
   * - ``clk``, ``rst_n``
     - east edge, above the south-east macro row
     - west edge, above the south-west macro row
   * - ``reg_*``, ``irq``, ``reg_clk``
     - north edge
     - west edge, north of the middle
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - south edge
     - east edge
   * - ``scan_in[8]``, ``scan_out[8]``
     - south edge
     - west edge, with the register port
   * - supply pins
     - TopMetal1 straps, 4.0 um at a 75.6 um pitch
     - the same

``make views-d0`` writes D0's views to ``build/views/d0/`` from
``build/wpc_d0/final.odb``, in the same set and from B0's constraints. The
port budgets, clocks, resets, scan and supply above apply to D0 unchanged. The
readback channel's launch flops are balanced against D0's own mean insertion
delay of ``clk``, which its timing models carry.

D0's clock tree, on its routed extraction (runs 34 and 36 alike): the mean
insertion delays are sign-off's, the latest sink and the spread the project's
clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - mean insertion delay of ``clk`` at the registers
     - 2.04 ns
     - 1.32 ns
     - 0.90 ns
   * - latest ``clk`` sink
     - 2.40 ns
     - 1.56 ns
     - 1.07 ns
   * - spread of ``clk`` sinks
     - 0.49 ns
     - 0.33 ns
     - 0.23 ns
   * - mean insertion delay of ``reg_clk``
     - 1.06 ns
     - 0.66 ns
     - 0.44 ns

D0 gave SIGNOFF PASS in run 34 with setup +0.025 ns at slow, hold +0.041 ns
at fast, 0.07% of IR drop and 23.31 mW on the workload. Run 36 rebuilt it from
a clean checkout beside the revisions to the same final database and passed
under the release bars, so D0's views are part of release 1.5. Its release
1.4 figures (runs 31 and 32) were +0.012 ns and +0.050 ns, and its release
1.3 figures (run 29) +0.002 ns and +0.048 ns.
