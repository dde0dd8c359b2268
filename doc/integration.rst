Integration notes
=================

The WPC engine (``wpc``) is delivered as a hardened block in two revisions. A0
is built to the base limits of the specification. B0 is the same netlist
after an ECO on the routed A0 database, with 60 ps of hold margin and a core
transition limit of 0.9 ns (see :doc:`eco`). Both have the same outline, pins,
supply pins, clock tree and macros, so the SoC can take either in the same
place. Ports and registers are specified in :doc:`interface`, which holds for
both revisions.

Views
-----

``make views`` writes both revisions, ``make views-a0`` and ``make views-b0``
one each. A0 is written from ``build/wpc/final.odb`` and B0 from
``build/b0/final.odb``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/a0/`` and ``build/views/b0/``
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
between them to time.

The clock tree of ``clk`` crosses the block from the south-east corner to
twelve macros. Its insertion delay is budgeted at 3.0 ns at most, with at most
0.7 ns of skew. The readback inputs are registered at the first ``clk`` edge,
so the read channel's launch flops must be balanced against the block's
insertion delay: the channel clocks them from the same root with about the
block's latency, and its clock generator sits at the south-east corner next
to the clock pin.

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
are held at 0. The SDC of each mode (``func``, ``shift``) holds them at those
values.

Not signed off yet
------------------

Neither revision is signed off, and every figure that the SoC needs from the
layout is pending:

* A0 does not yet meet its own limits. The routed database of run 4 has a
  setup WNS of -14.46 ns at slow with extracted wires, 4,638 pins over the
  1.2 ns transition limit, a hold WNS of -0.35 ns and two open clock port
  nets (see :doc:`eco` and the record "Run 5: first sign-off of the routed A0
  database"). The views in ``build/views/a0/`` were written from that
  database and serve only to check the view flow.
* The slow model of that database gives ``clk`` a clock tree path of 2.07 to
  3.20 ns with extracted wires, against
  the 3.0 ns budget. Insertion delay and skew are pending the closed A0.
* B0 has no database yet, so ``build/views/b0/`` is empty. Its ECO stopped on
  the open ``clk`` and ``reg_clk`` wires of A0.
* Power, IR drop, DRC and LVS of the final databases of both revisions are
  pending.

Until sign-off passes, the port budgets and the pin, supply and macro
positions above are the ones that the views will carry, and the timing
numbers of the models are not to be used for closure at the SoC.
