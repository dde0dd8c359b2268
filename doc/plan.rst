WPC engine specification
========================

The write precompensation engine (``wpc``) measures the nonlinear write effects
seen by the read channel of a disk drive SoC. During measurement sectors it fits
a per-pattern readback model by LMS and keeps per-pattern error statistics, so
that firmware can choose the write precompensation of each bit pattern. The
block is one flat level in IHP SG13G2 with twelve two-port 256x32 SRAMs, and
runs at 137 MHz (7.30 ns) at the slow corner (1.08 V, 125 C).

Each cycle the read channel delivers four equalized 8-bit samples and four
detector decisions (a beat), with a sector gate and a valid. The engine never
stalls, so it processes 548 Msample/s. Ports, registers and the order of
competing requests are given in :doc:`interface`.

Readback model
--------------

Decisions are bits ``a[k]``. The NRZ value is ``x[k] = 2a[k] - 1`` and the
transition ``b[k] = a[k] - a[k-1]`` (-1, 0 or +1). The pattern of sample ``k`` is
the eight preceding decisions, ``p[k] = {a[k-8], ..., a[k-1]}``, with ``a[k-1]``
in bit 0 and ``a[k-8]`` in bit 7.

Sample ``k`` belongs to lane ``L(k) = k mod 4``. Each lane owns a coefficient
table with two 16-bit terms per pattern, ``s_l[p]`` (nonlinear transition shift)
and ``m_l[p]`` (partial-erasure amplitude loss), and only that lane updates it.
The estimate of sample ``y[k]`` is

.. code-block:: text

   yhat[k] = sum_{i=0..4}   h[i] x[k-i]
           + sum_{j=0..T-1} q[j] b[k-j] s_L(k-j)[p[k-j]]
           + r b[k] m_L(k)[p[k]]

where ``T`` is the derivative-response tap count (parameter ``DERIV_TAPS``, 3 to
5, built at 3; see Sizing). The error is ``e[k] = sat8(y[k] - round(yhat[k]))``.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample ``y``
     - 8
     - signed integer, sample units
   * - linear target ``h[0..4]``
     - 8 each
     - signed integer, sample units
   * - derivative response ``q[0..T-1]``, erasure gain ``r``
     - 8 each
     - signed Q1.7 (code / 128)
   * - coefficients ``s``, ``m``
     - 16 each
     - signed Q8.8 (code / 256)
   * - error ``e``
     - 8
     - signed integer, saturated to -128 .. 127

All arithmetic below is on integer codes and exact. The estimate is formed with
15 fraction bits::

   Y    = (sum_i h[i] x[k-i]) * 2^15
        + sum_j b[k-j] * (q[j] * s_L(k-j)[p[k-j]])
        + b[k] * (r * m_L(k)[p[k]])
   est  = (Y + 2^14) >> 15          arithmetic shift (rounds half up)
   e[k] = clamp(y[k] - est, -128, 127)

``Y`` fits in 28 bits signed for every input.

Coefficient update
~~~~~~~~~~~~~~~~~~

A transition (``b[k] != 0``) whose whole error window ``e[k] .. e[k+T-1]`` is
measured (see Runs) updates both terms of its own pattern in its own lane::

   Gs = b[k] * sum_{j=0..T-1} q[j] * e[k+j]
   Gm = b[k] * r * e[k]
   ds = clamp((Gs + Rs) >> STEP_S, -32768, 32767)     Rs = 2^(STEP_S-1), or 0 when STEP_S = 0
   dm = clamp((Gm + Rm) >> STEP_M, -32768, 32767)     Rm likewise
   s_L(k)[p[k]] = clamp(s + ds, -32768, 32767)
   m_L(k)[p[k]] = clamp(m + dm, -32768, 32767)

``STEP_S`` and ``STEP_M`` are 4-bit step shifts (0 to 15). The increment is
saturated to 16 bits before the add, so the final accumulate is a 16-bit
saturating add. ``s`` and ``m`` on the right are the values the bank holds when
the write is latched (see Timing at the banks): the update is an atomic
read-modify-write at its write edge. A sample without a transition writes
nothing.

In B1, FREEZE (``STEP[16]``, see :doc:`interface`) blocks every update where it
enters the STEP stage, so a frozen run neither writes nor forwards a
coefficient.

Statistics
~~~~~~~~~~

Every measured sample ``k`` updates the entry ``p[k]`` of lane ``L(k)``:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - update
   * - count
     - 16, unsigned
     - +1
   * - error sum
     - 24, signed
     - + e, saturating at -2^23 and 2^23-1
   * - squared-error sum
     - 24, unsigned
     - + e*e, saturating at 2^24-1

An entry whose count is 65,535 is frozen: none of its fields changes and
nothing is written. The error sum saturates even though a frozen count keeps it
in range from zero, because firmware may preset any value. Like the
coefficients, a statistics update is an atomic read-modify-write at its write
edge.

Runs and measured samples
-------------------------

A run is a stretch of consecutive cycles in which ``rb_valid``, ``rb_gate`` and
``CTRL.ENABLE`` are all high at the input register. A cycle with any of them low
ends the run. Cycles with ``rb_valid`` low carry no beat, but they still end the
run.

Samples are indexed in the order of valid beats: beat ``c`` carries samples
``4c`` to ``4c+3``, lane ``l`` in ``rb_sample[8l+7:8l]`` and
``rb_decision[l]``. The detector's decisions lag its samples by a fixed number of
samples, ``D = ALIGN.DELAY`` (0 to 31), so the sample that meets decision ``n`` is
the one that arrived ``D`` samples earlier: ``y[n] = rb_sample stream[n - D]``.
The alignment buffer and the decision history advance on every valid beat,
whether or not the engine is enabled and whether or not the gate is high.

With a run that starts at beat ``c0``, sample ``n`` is measured when

.. code-block:: text

   n - 4*c0 >= M,    M = max(T + 7, D)

The first bound makes sure that every decision the estimate needs
(``a[n-T-7] .. a[n]``) came inside the run. The second makes sure that the
aligned sample itself arrived inside the run, so samples that sat in the
alignment buffer when the run started are never measured. A measured sample
updates statistics. A transition at ``k`` updates coefficients when ``k`` and
``k+T-1`` are both measured in the same run. Because a run ends at its first
missing beat, the last beat of a run updates only the transitions whose window
ends inside that beat.

Clearing the enable ends the run at once for the next beat. A beat that entered
the pipeline inside a run completes all of its updates, whatever the enable does
afterwards.

Pipeline
--------

Cycle 0 is the cycle in which a beat sits in the input register. All four lanes
run the same pipeline. Edge ``E(n)`` is the rising edge of ``clk`` that starts
cycle ``n``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - IN
     - readback inputs registered at the west edge
   * - 1
     - CTX
     - aligned sample, pattern, transition, NRZ history, linear target, measured
       flag; bank read address registered and presented to port A
   * - 2
     - RD
     - port A reads the coefficient bank and both statistics banks (latched at
       ``E(2)``); read data registered at ``E(3)`` with no logic before the
       register; the previous write register copied for the next compare
   * - 3
     - MUL
     - collision and forwarding selects; each lane sends its ``s`` and ``b`` to
       the other lanes; each lane forms ``q[j] * s`` for each transition of its
       window and ``r * m`` for its own
   * - 4
     - EST
     - estimate from this beat's products and the previous beat's (held one
       cycle); error saturated and registered
   * - 5
     - ERR
     - ``e * e``; errors held for the window
   * - 6
     - COR
     - window correlation from this beat's errors and the next beat's (taken
       from the other lanes' ERR registers); statistics accumulate with
       forwarding
   * - 7
     - STEP
     - step shifts and rounding; statistics write latched by the macros at
       ``E(8)``
   * - 8
     - ACC
     - final accumulate with same-pattern forwarding: 8-bit compare with the
       newest write, select, 16-bit saturating add
   * - 9
     - WR
     - coefficient write on port B, latched by the macro at ``E(10)``

Two transfers between the bands are not registered at the far end: the
coefficient broadcast in MUL and the next beat's errors in COR. Their wire is
budgeted inside those stages (about 1 ns at slow for 2.5 mm). A register at the
far end would move the coefficient write to 12 cycles.

Timing at the banks
~~~~~~~~~~~~~~~~~~~

For a beat in the input register in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - access
     - port
     - latched at
   * - coefficient and statistics reads
     - A
     - ``E(t+2)``
   * - statistics write
     - B
     - ``E(t+8)``
   * - coefficient write
     - B
     - ``E(t+10)``

A read latched at an edge returns every write latched at that edge or before.
The macro itself returns undefined data when port A reads the address that port
B writes at the same edge, so the design compares the two addresses and returns
the write data instead (collision bypass). This covers both the estimate path
and the base that the update carries.

So a coefficient update is visible to a read of the same pattern latched 10
cycles after its decision was registered, against the limit of 11, and this
delay is exact: the reference model and the testbench use 10. A read latched
one cycle earlier (9 cycles) does not see it.

Between its read and its own write an update carries its base value, which is
replaced whenever a newer write has the same pattern. For coefficients that is
seven writes (beats ``c-7`` to ``c-1``, latched at ``E(t+3)`` to ``E(t+9)``) and
for statistics five (``c-5`` to ``c-1``, ``E(t+3)`` to ``E(t+7)``). The write of
cycle 2 is compared in cycle 3 from a registered copy, together with the
collision write and the write of cycle 3, newest first. The final stage compares
only the newest write, so the loop from the write register through compare,
select and add back to the write register is one cycle.

The estimate reads without forwarding, so it may use a coefficient up to seven
updates old. That staleness is part of the model.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.30 ns, 40 ns in scan shift
     - readback, datapath, banks, registers
   * - ``reg_clk``
     - 10.0 ns, 40 ns in scan shift
     - register port and interrupt output

The clocks are asynchronous. Every register and every bank access lives in the
``clk`` domain. The ``reg_clk`` side holds the request/acknowledge port and moves
each access across by a four-phase handshake. Request and acknowledge pass
through two-flop synchronizers. The held address, write data and read data are
stable whenever the synchronized request or acknowledge that qualifies them is
seen. The interrupt is a level, synchronized into ``reg_clk``.

Clock gating
~~~~~~~~~~~~

Each lane has one clock gate (``sg13g2_slgcp_1``) on its pipeline and its three
macros. It is enabled while the lane's pipeline holds any beat of a run
(measured or context), during a bank access to the lane and during a clear, so
the lanes idle outside the sector gate. Pipeline valid flags are cleared before
the gate closes, so a macro never sees a stale write enable when its clock
restarts. The alignment buffer is gated by the valid beat alone. The enable
register, the run tracking and the measured flags are on the ungated clock, so
that clearing the enable in mid-sector is seen at once. The gates' test enable
is ``scan_en``.

Clock tree
~~~~~~~~~~

The tree is built by script to one structure for every sink, rather than
leave the balance of gated against ungated branches to the tree builder:

* Each clock port drives a ``sg13g2_buf_16`` at its pin. It feeds the root of
  an H-tree of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` (the trunk), which the
  tree builder centres on the heads and buffers every 300 um.
* The trunk ends at the heads. The sinks of each source (a lane's gate, the
  alignment gate, the ungated ``clk``, ``reg_clk``) are cut band by band into
  groups of at most 64 sinks of nearly equal size, each along its longer side.
  A group of gated sinks hangs on a copy of its gate placed at the group's
  centroid, so that the gate stands where a leaf buffer would. A group of
  ungated sinks hangs on a ``sg13g2_buf_1``, the drive of the gate, in the same
  place. The copies share the gate's enable and test enable.
* Each macro's two clock pins form a group of their own on their lane's gate.
* Below each head the tree builder makes a local tree with at most 8 sinks a
  buffer (the kit's fanout limit holds on clocks too), two to four levels deep.
  A root that the builder leaves with more than 8 leaf buffers is split into
  copies on its own input, so that no clock driver has more than 8 loads.
* The builder buffers every level with its strongest buffer. The trunk keeps
  them, since it sets the insertion delay. Each local-tree buffer is then sized
  to its load: it starts at ``sg13g2_buf_4`` and steps up to ``sg13g2_buf_8``
  or ``sg13g2_buf_16`` while one of its loads sees more than 0.12 ns of slew at
  slow (about 80 ps at typical). In release 1.0 the local trees were all
  ``sg13g2_buf_16`` and drew 13.7 mW of the block's 29.99 mW.

Every clock pin, the reset synchronizers' included, is thus inside a tree of
the same depth, and no delay buffer balances one branch against another. A
lane has 20 to 22 gates (three of them for its macros), and the design 99 heads
on ``clk`` and 2 on ``reg_clk``.

The insertion delay at slow follows from the depth. The figures are the
global-route estimate of run 16, whose clock wires read within 0.02 ns of the
extraction at the median (run 14):

.. list-table::
   :header-rows: 1

   * - segment
     - delay at slow (ns)
   * - port buffer and feed to the trunk's root
     - 0.73
   * - trunk root and H-tree to a head
     - 0.83 to 0.96
   * - head (gate copy or buffer)
     - 0.19 to 0.30
   * - local tree to the sink, two to four levels
     - 0.37 to 0.78
   * - total, against the 3.0 ns cap
     - 2.05 to 2.53

The spread comes from the trunk's ends, the heads' loads and the groups'
extents. The ungated groups of a band are few and long, so their local trees
are the deepest and their sinks the latest, about 0.45 ns in all against the
0.7 ns skew target. The tree is judged at the clock-tree stage with the
project's clock check at slow, typical and fast in both modes
(``build/wpc/reports/clock_cts.rpt``, run 16: insertion 2.496 ns and skew
0.446 ns at slow).

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Each is asserted asynchronously and released through a two-flop synchronizer.
The flops that drive macro pins and clock-gate enables take a second copy of
the reset whose assertion is also synchronized to ``clk``, so that a reset
arriving just before an edge never splits a write between the two statistics
macros or shortens a macro clock pulse. A bank write at the macro pins when
``rst_n`` asserts is latched at the next ``clk`` edge, and no later write is
made. Bank contents are never reset. Neither are the handshake's held address,
write data and read data registers, which load only at the start of a transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles
     - registers (to their reset values), pipeline, clear engine, clk side of
       the handshake; ``irq`` falls within 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - request side of the handshake, ``reg_ack``, ``reg_err``, ``reg_rdata``,
       ``irq``

A transfer that starts while the ``reg_clk`` side sees ``rst_n`` low completes
with ``reg_err`` and no effect. One in flight when ``rst_n`` asserts also
completes with ``reg_err``, but a bank write that the ``clk`` side had already
made stays made. A request in flight when ``reg_rst_n`` asserts may or may not
take effect and is never torn. After its reset the ``reg_clk`` side waits for
the acknowledge to fall before it starts a new transfer. No port accepts a
transfer while the logic behind it is in reset. :doc:`interface` gives the
outcome at the ports.

Modes and scan
~~~~~~~~~~~~~~

The SDC modes are ``func`` and ``shift``. Scan is full, in nine chains stitched
by placement: eight on ``clk`` and one on ``reg_clk``. No chain crosses clocks or
ends on a synchronizer's first stage. ``test_mode`` is static during test and
bypasses the reset synchronizers. ``scan_en`` is the test enable of every clock
gate.

Sizing
------

``DERIV_TAPS`` sets the number of products per lane and the width of the window
correlation, and so moves the cell count most. The plan put it at 4 and allowed
3 to 5 after trial synthesis. The first full synthesis counted 47,892 cells at
4 (without synthesis buffers and ties), each tap costing about 1,550 cells per
lane, so the block is built at 3, the value nearest the planned 32,000 cells. The counts
for each value are recorded in ``runs/``. The design stays above the plan
because the forwarding storage and the multipliers are larger than the plan
assumed; nothing was added or removed to move the count.

RTL freeze and outline
----------------------

The RTL was frozen at commit 86c1967. After it, an RTL change needs a reason
from a report, a review or a failing test. Changes since:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6e1e0ee
     - lane gate enables taken from the input register, not the ports
     - sign-off run 5: the enable flops were on port paths, clocked 0.70 ns
       from the ports' mean arrival (limit 0.5 ns)
   * - a317f6b
     - each lane keeps a copy of the derivative response, erasure gain and
       step shifts, one cycle behind the registers
     - run 6: the configuration wire from band B took 4.4 ns of the worst
       setup path into a band A product
   * - 0bc1128
     - the newest same-pattern match of the coefficient and statistics
       accumulate is registered one cycle early; the estimate's sign select
       by b moves ahead of the MUL registers
     - run 7: the worst paths ran from the write address through the 8-bit
       compare into the accumulate, and from b through a select fanned over
       every product bit into the EST sum
   * - 47dd151
     - each lane's error has a second register for the other lanes
     - run 8: the error register sat toward the lanes that read it, 1.7 ns
       of wire from the lane's own statistics
   * - a589ed7
     - a read that meets a port B write loads zero into the read data
       register, and the forwarding ORs in the written word from a register
     - run 9: the worst placed paths ran from the collision flag through a
       select fanned out over 32 bits and the broadcast into the products
   * - e701e2c
     - the ID revision byte comes from a tie-high and a tie-low cell for
       each bit, behind ``wpc_revision``, kept through synthesis and tie
       repair
     - the design review of the spare plan (``doc/design_review.rst``):
       synthesis had folded the constant byte into the read logic, so the
       revision could not change without new base layers

The outline follows from the frozen
cell area (691,081 um2 after synthesis) and the twelve macros
(1,155,200 um2) at 52% utilization and 1.5:1, and is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 2307.84
     - 1538.46
     - 3,550,519
   * - die
     - 2328.00
     - 1561.14
     - 3,634,334

The corridors come out at 99.7 um each and the bands at 491.5 um. The
floorplan takes this outline from its settings. The RTL changes after freeze
raised the synthesized cell area to 708,861 um2 (run 11), so the starting
utilization reads 52.5% instead of 52%. The design is flat, so no timing across
levels is needed beyond the block's own sign-off.

Cell area and power
-------------------

Release 1.0 placed 1,021,551 um2 of standard cells on 708,861 um2
synthesized, and drew 29.99 mW at typical on the workload. Release 1.1 holds
the cells to 920,000 um2 and the power to 28.5 mW. The area comes from where
the flow added it without need (``scripts/area_by_class.py``, run 13):

* Tie cells. Every flop of the kit has a reset pin, so each of the 5,112 flops
  without reset ties its ``RESET_B`` high, and the macros tie 3,048 test and
  delay pins. Repair gave each pin a tie cell of its own (8,170 cells, 59,295
  um2). Pins within 60 um of each other now share one, up to the kit's fanout
  limit of 8, which leaves about 1,140 cells.
* Local clock trees. The tree builder buffers every level with its strongest
  buffer, so 1,611 ``sg13g2_buf_16`` (72,400 um2) clocked the groups and drew
  13.7 mW. Their buffers are now sized to their loads (Clock tree above).
* Electrical repair. Release 1.0 repaired slew 25% and capacitance 20% under
  their limits at every stage. The margins now follow the measured spread of
  the routed extraction over each estimate (run 14): 15% at placement and the
  tree, whose estimate reads within 1.15 times on 99% of the nets under
  200 um, and 25% at global route and in the closing round. Long nets are
  repeated with drive 8 at most, and the scan enable tree, timed at 40 ns
  only, with drive 2.

The estimates were fitted to the extraction at the same time (run 14), so
global route now reads setup within about 0.1 ns of the routed database and
repairs it there. Detailed routing then starts near closure. On the routed
database a closing round places the antenna diodes and repairs slew, setup and
hold, and a trim round repairs what the closing round's own routing changed;
the two replace release 1.0's antenna stage and its three rounds. Each routes
the nets that it changed or unrouted in one pass, and diodes after it.

Room for B0
-----------

B0 adds hold cells for 60 ps of hold uncertainty and repairs core transitions
to 0.9 ns on the routed A0 database, with the clock tree and macros frozen. A0
leaves the room for it. The bands are about 36% full of cells
(``reports/regions.rpt``), so delay cells fit beside the macro pins and the
flops they protect, and the hold cells of A0 take 0.80% of the cell area
against the 8% budget (run 11). The 3% limit on added cells allows about
1,960 cells on release 1.0's instances and 1,750 on release 1.1's, which
shares its tie cells. A0's global-route and closing repairs aim 30 ps over its
hold uncertainty and 25% under its 1.2 ns transition limit, so on run 11 the
B0 limits found no hold miss at any corner and mode and 4 transition pins at
0.96 ns (run 12).

Antennas at the macros
----------------------

An SRAM input is a gate of 0.20 um2 at the end of the macro's own wire, which
takes up to 41% of the antenna ratio limit of 200 before any wire of the
block joins it. Sign-off's antenna check and the flow's ``check_antennas``
see the macro only through its LEF, and the kit's ``antenna.drc`` takes a net
as protected when any diffusion joins it, even one that only a higher metal
reaches. ``make check-antenna`` (``scripts/check_antenna_strict.py``) runs a
copy of the kit's deck, written at run time, that counts a driver or diode
only from the metal that joins it, on the final GDS with the macros' own
layout; ``make check-antenna-bad`` shows it failing on a gate on a long Metal1
wire (ratio 462). On release 1.4's D0 two SRAM address inputs broke the limit
there (240 on Metal4 and 227 on Metal3), and another route would move such
faults to other nets.

So the global-route stage places an ``sg13g2_antennanp`` beside every SRAM
input that logic drives, before anything is routed (``flow/diodes.tcl``): 54
for each macro (both clocks, four enable pins, 16 address bits and 32
write-data bits), 648 in all. Each stands in one of the two rows next to the
macro's halo, under its pin or as near to it as the row allows (at most 12
um away), so that the router can join it to the pin on the pin's own metal,
and it then protects the gate from that layer up.
Those rows lie in the pin strip, whose blockage detailed placement takes as a
hard one, so the strip gives them up and the diodes are held ``FIRM``. Each
diode keeps the name of its pin, and every repair round (global route,
closing, trim and B0's ECO) puts a diode that a buffer split off its pin back
on the pin's net. The 3,048 tied inputs get none: each is on a tie cell
within 60 um, whose own diffusion joins the net on Metal1. A diode adds about
1 fF and a few um of wire to its net, which took two shared address nets of
D0 over the SRAM pins' slew limit of 0.5952 ns in run 33, so each trim round
gives a net whose SRAM input stays over that limit a drive-8 buffer at its
driver.

The diodes take 3,527 um2. At global route, A0 stood at 916,756 um2 with them,
with about 4,500 um2 of hold cells and 700 um2 of repair diodes still to
come, over the 920,000 um2 goal. A0's global route therefore steps cells
with 0.5 ns of setup slack down a drive strength, as B0's ECO does, until
4,000 um2 are won back (441 cells, 4,006 um2 in run 33). D0 stands about
13,000 um2 under the goal and wins nothing back.

The check prints every gate over 200 and fails on one over 220, the ratio up
to which a gate may stand against the copied deck's count. In run 33 every
SRAM input of A0 and D0 was under 200; one scan flop input of A0 stood at 201
on Metal3 and one clock gate input of D0 at 200 on Metal2
(runs/run33_record.rst).

Spare cells and metal fixes
---------------------------

A stepping after B0 is normally a metal-only fix, so A0 carries spare cells
that such a fix can wire up without new base layers. They go in after global
placement, so that they stand among the logic, and are then fixed in place.
The tree builder clocks the spare flops and the place stage stitches them into
the scan chains like any other flop, so a flop that a fix takes over is
already clocked and tested by scan. Spare gates and
buffers have their inputs on the shared tie cells and their outputs open, and
every repair leaves them alone (``dont_touch``). A spare flop has ``D`` tied
low and ``RESET_B`` tied high; it has no ``dont_touch``, because the tree
builder must connect its clock pin. Every spare flop hangs on the ungated
``clk``, so it loads in every cycle, as the configuration registers do.
Every stage from the grid on connects the supplies of the cells that it makes,
spares and ``dont_touch`` cells included. Each stage of A0 and D0 that makes
cells, and CI's stitch stage, stops when a supply pin of any cell is on no
net.

Each group holds what a small fix needs: a register with its load select, the
gates to decode and combine a few existing nets, the inverters that change a
polarity, and a buffer that can drive a net across a band.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - register, the design's own scan flop
   * - ``sg13g2_mux2_1``
     - 1
     - load select of that register
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decode and combine
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - gate an enable, merge a read bit
   * - ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - compare, and-or terms
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_8``
     - 1
     - a net across a band

A group is 14 cells and 196 um2. Each band is cut into 2 rows of 11 tiles,
about 210 by 246 um, and a tile with at least 200 logic cells gets one group at
the centroid of its logic. All 44 tiles qualify, so the block carries 616 spare
cells and 8,622 um2, about 0.95% of the standard-cell area of release 1.1. A
group's reach is half a tile each way from the tile's centre, 228 um, but a
group sits at its tile's logic centroid. The spares stage reports the distance
from every logic cell to its nearest group: median 103 um, 99% within 197 um
and at most 275 um (run 23), so every logic cell has a spare of each type
within 300 um. The groups cover each lane's region, the register block
and port logic (``u_regs``, ``u_cdc``, ``u_bank``), the alignment buffer and
both context generators (``reports/spares.rpt`` lists the units in each tile).

The ID register's revision byte is read from a tie-high and a tie-low cell for
each bit (``wpc_revision``). The read logic takes each bit from one of its two
cells, so a fix moves a bit from one net to the other by wiring alone. The sixteen cells are kept through synthesis and are exempt
from tie repair, which would otherwise merge them into the shared tie cells.

Derivative D0
-------------

D0 is the engine for a second SoC. It is A0's RTL at release 1.2
(``DERIV_TAPS`` 3, with the spare plan and the revision wrapper), synthesized
as for A0 and implemented afresh in a square outline, with its pins on the
edges that face the second SoC's read channel and fabric. ID and registers read
as in A0. No RTL change is part of D0, and one that a report calls for would be
entered in the change table above with that report as its reason.

D0 meets A0's clocks, modes, port budgets and throughput, and closes at the B0
margins from the start (it is timed with B0's constraints):

.. list-table::
   :header-rows: 1

   * - target
     - D0
   * - setup WNS, 220 ps uncertainty
     - at least 0
   * - hold uncertainty at slow and fast
     - 60 ps
   * - core transitions
     - at most 0.9 ns
   * - clock insertion delay, skew
     - at most 3.0 ns, at most 0.7 ns
   * - hold cells
     - under 8% of the cell area
   * - static IR drop
     - at most 3% per rail
   * - standard cells, power on the workload
     - at most 920,000 um2, at most 28.5 mW
   * - DRC, LVS, antennas, routing
     - clean
   * - equivalence of the final netlist with the synthesized one
     - a full proof

Outline
~~~~~~~

The core is square, at 60% starting utilization of the frozen synthesized cell
area (691,081 um2) with the twelve macros (1,155,200 um2): 3,077,135 um2, or
1754.2 um a side. Rounded to 3654 sites of 0.48 um and 464 rows of 3.78 um,
it is 1753.92 um a side. The die adds A0's core margin of 10 um, rounded up to
a site and a row.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 1753.92
     - 1753.92
     - 3,076,235
   * - die
     - 1774.08
     - 1776.60
     - 3,151,830

Today's synthesized netlist (708,964 um2) starts the core at 60.6%.

Macros and bands
~~~~~~~~~~~~~~~~

Three macros of 702.83 um do not fit across 1753.92 um, so the twelve banks
stand in two columns of six rows. Each lane keeps its three banks in one column
of its own half, so the core falls into quadrants: lane 0 south-west, lane 1
south-east, lane 2 north-west and lane 3 north-east. In each half there is an
outer row on the core edge, an island row, and an inner row back to back with
the other half's inner row (7.56 um back gap). The outer band between the outer
row and the island is 130 um high and holds a lane's statistics. The inner band
between the island and the inner row is 332.27 um high and holds the estimate,
the update and the forwarding, most of a lane's logic. With four equal bands of
231.14 um the first placement (run 28) spread each lane over both bands and
the passages, and the coefficient broadcast from lane 2 to lane 0 ran 1.5 mm
through the west passage and the spine, 1.98 ns short after placement repair.
The outer band of 130 um gives each lane 114,000 um2 for its statistics unit
(``u_stats``, 21,700 um2 of cells in that placement) and the logic beside the
statistics banks.

.. list-table::
   :header-rows: 1

   * - row (south to north)
     - banks
     - faces
     - orientation
   * - R0, south edge
     - ``stat0`` of lanes 0 and 1
     - band A1 (north)
     - MX
   * - R1, island
     - ``stat1`` of lanes 0 and 1
     - band A1 (south)
     - R0
   * - R2, inner
     - ``coef`` of lanes 0 and 1
     - band A2 (south)
     - R0
   * - R3, inner
     - ``coef`` of lanes 2 and 3
     - band B2 (north)
     - MX
   * - R4, island
     - ``stat1`` of lanes 2 and 3
     - band B1 (north)
     - MX
   * - R5, north edge
     - ``stat0`` of lanes 2 and 3
     - band B1 (south)
     - R0

The statistics banks of a lane face each other across its outer band, so that
the read-modify-write of a measured sample stays in that band. The island is
shifted 87.06 um toward the spine against the outer bank, so the pins of the
two banks are 87 um apart in x. The coefficient bank faces the inner band,
which holds the estimate, the update and the forwarding loop next to its pins. The outer and
inner rows stand flush with the core's sides. The columns leave a spine of
348.26 um between them, and each island stands in the middle of its
half-column, with passages of 87.06 um at the core's side and 174.13 um at the
spine, so that a lane's two bands meet on both sides of its island.

Between the halves the only passage is the spine beside R2 and R3, 348.26 um
wide and 281.5 um long. It carries what A0 carried through its two corridors
of 99.7 um: the coefficient broadcast and the cross-lane error buses between
lanes 0 and 1 and lanes 2 and 3, the bank access, and the configuration
broadcast. A0's run 2 counted about
450 wires across its corridors, 414 tracks of Metal2 and 414 of Metal4 in all.
The spine has 725 tracks on each of the two layers, 471 and 616 after the
global-route adjustments of 0.35 and 0.15. On D0's placement 418 nets cross
it, 163 on Metal2 and 255 on Metal4 (run 29). A soft blockage keeps the placer
out of the spine beside R2 and R3, and repair buffers may still be placed
there. The spine beside the outer and island rows is open to placement.

Every macro keeps A0's halo of 5 um and its 25 um strip at half density along
its pin edge for hold cells. D0 has no placement fences. Each lane is held in
its quadrant by the pins of its three banks, and the inner rows keep the
halves apart except at the spine. Fenced by half (A0's band A south, band B north), each fence was 67%
full for the global placer against 50% in A0's bands. Its routability step
then inflated the cells by 32% without reaching its target, and legalization
moved cells up to 246 um to clear the overlaps, which took placement from
-0.11 ns after repair to -2.89 ns (run 28). Without fences the inflation was
0.15%, the largest legalization move 187 um and the average 3.6 um, as in
A0.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``rb_*``
     - south
     - the spine's mouth, between the south-west and south-east banks
   * - ``clk``, ``rst_n``
     - west
     - just above R0, at the south-west corner
   * - ``reg_*``, ``irq``
     - west
     - beside band B2, where the register block sits
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``
     - east
     - beside band A2
   * - ``scan_out[0]`` to ``scan_out[7]``
     - east
     - beside band B2
   * - ``scan_in[8]``, ``scan_out[8]``
     - west
     - with the register port

The readback enters where the second SoC's read channel sits and reaches the
input register in band A1 through at most about 160 um of wire, well inside
the 2.9 ns input budget (4.18 ns of the 7.30 ns period remain after the budget
and the setup uncertainty). The register port and the interrupt face the
fabric and enter the north half next to the register block, with half of the
10 ns ``reg_clk`` period left after their 5.0 ns budgets. The clock and reset
enter beside the channel's clock generator. Scan has no functional
neighbour, so the ports of the eight ``clk`` chains take the east edge, which
the second SoC leaves free, at the two inner bands. The chains are stitched by
location as in A0, and ports in the middle of the east edge keep each chain's
first and last hop short from both halves. The ``reg_clk`` chain (chain 8)
holds the register block's flops next to the register port, so its two ports
stand there too. On the east edge they would add two hops of about 2 mm across
the spine.

Clock tree
~~~~~~~~~~

The tree is A0's designed tree (Clock tree above): the port buffer beside the
pin, the trunk's root at the centre of its H-tree, about a hundred heads at
the groups' centroids, and two-level local trees. The bands are found from the
macro rows in the same way, now four, and each macro's clock pins form a group
of their own. The clock pins of a bank lie near its middle (``A_CLK`` 366 um
from its west end). From the ``clk`` pin at (0, 153 um) the farthest clock
pin, lane 3's ``stat0`` in R5 at about (1427, 1628 um), is 2,900 um away in
Manhattan distance, against 3,700 um in A0. The tree's own path, from the pin
to the trunk's root at the centre and out to the farthest heads, is about 94%
of A0's, whose latest sink was 2.51 ns at slow (run 13). A trunk whose
branch points fell on the banks would detour round them, so the tree stage
measures each placement's tree at three corners (case 23 of the design
review). On D0's placements it read 2.33 to 2.39 ns at the latest sink at
slow (run 28), and 2.437 ns on the routed extraction (run 29).

Grid
~~~~

The grid is A0's: Metal1 rails, TopMetal1 straps of 4 um at a pitch of
75.6 um as the supply pins, and Metal5 straps over the banks joined to their
Metal4 supplies. Signals use Metal1 to Metal5, and TopMetal2 is left to the
SoC, with the TopMetal2 spacing rule measured by ``scripts/check_topmetal2.py``
as for A0.

Spares
~~~~~~

D0 carries A0's spare groups of 14 cells, placed by the same stage. The
outer bands are cut into one row of 11 tiles, about 159 by 130 um, and the
inner bands into two rows of 11, about 159 by 166 um. A tile with at least 200
logic cells gets one group at the centroid of its logic. With one row of
tiles in the inner bands a logic cell was 323 um from its nearest group
(run 28). The spares stage reports the distance from every logic cell to its
nearest group and fails above 300 um, and ``scripts/area_by_class.py``
counts the spares as a class of their own. The spine beside R0, between R2
and R3 and beside R5 belongs to no band, and the long nets between the halves
get their repair buffers there, so each of the three places gets a fixed
group in the middle of the spine.

Margins
~~~~~~~

D0 runs A0's stages with A0's repair margins, a placement target density of
0.72 against A0's 0.62 (run 28), and a second trim round as B0 has. Against
B0's constraints the margins aim 15% under 0.9 ns at placement and the tree (0.77 ns) and 25% at global
route and in the closing rounds (0.68 ns), and hold repair aims 30 ps over the
60 ps uncertainty. A0 carried 0.80% of hold cells against the 8% budget.

Run 29 signed D0 off: setup +0.002 ns, hold +0.048 ns at 60 ps, worst core
transition 0.857 ns, 905,255 um2 of standard cells, 23.33 mW on the workload,
1.56% of hold cells and 0.08% of IR drop.

Releases
--------

Release 1.0 is commit b328bdf. Run 13 ran ``make signoff`` at that commit
from a clean checkout: it built A0 and B0 to GDS, and both passed sign-off (A0
setup +0.031 ns at slow and hold +0.041 ns at fast; B0 setup +0.033 ns and
hold +0.031 ns at 60 ps), with the ECO report within its budgets and the
hand-off views of both revisions built. Of the own checks, the A0 clock check
failed in the make call on an empty extraction path, a defect of the target
fixed in 24df3ea, and passes on the same database with the path given. The
commits after b328bdf change the Makefile's ``signoff`` and ``ci`` targets,
the CI's stitch script, documents and records, and none of the RTL,
constraints, settings or stage scripts that build A0 and B0.

Release 1.1 recovers area and power against two goals added to the limits:
at most 920,000 um2 of standard cells and 28.5 mW on the workload (Cell area
and power above). Run 17 built 45959b7 from a clean checkout and met both
(899,895 um2 and 22.78 mW), but its single closing round left setup and slew
misses on the nets it rerouted. The closing round now repairs the failing
paths again on their unrouted nets and places the antenna diodes, and a trim
round follows it. Run 19 built A0 with them from a clean checkout (914f363 to
detailed routing, 4808fc7 from the closing stage) and passed every check of
sign-off at 901,407 um2 and 22.79 mW, setup +0.005 ns and hold +0.043 ns. Its
B0 missed setup by 18 ps after one trim round; B0 now has two, which keep the
wires of the nets they leave as they were, and run 21 built that B0 on run
19's A0 (b76cd7f).

Release 1.1 is commit cf6df2d. Run 22 ran ``make signoff
SIGNOFF_FLAGS=--release`` at that commit from a clean checkout in 4:12:47 at
8 threads: A0 and B0 gave SIGNOFF PASS under the release bars, every own
check passed and the views of both revisions were built. Its databases are
equal to those of runs 19 (A0) and 21 (B0): A0 setup +0.005 ns at slow, hold
+0.043 ns at fast, 901,407 um2 and 22.79 mW; B0 setup +0.031 ns, hold
+0.060 ns at 60 ps, 903,916 um2 and 22.81 mW, 122 cells added and 27 moved.
The commits after cf6df2d change records and documents only. The README
lists what stays open.

Release 1.2 adds spare cells and the revision tie cells to A0 (Spare cells
and metal fixes above), carries them unchanged into B0, and adds B1, a
metal-only change of B0 (:doc:`eco`, B1 metal fix). Run 23 built A0 with them
and missed setup by 95 ps on a drive-1 gate into a long wire, which the trim
round now buffers; run 24 signed off that A0 at 917,526 um2, 23.64 mW and
+0.014 ns. Its B0 missed the area goal by 55 um2 and the core transition
limit on one pin by 15 ps. B0's ECO now buffers, at the driver, a routed net
that its repair leaves over the slew aim, and wins back 2,000 um2 on cells
with 0.5 ns of setup slack; run 25 rebuilt B0 so on run 24's A0 (918,587 um2,
+0.037 ns) and built B1 on it from 32 spares, with every long net of the
change ending on a spare buffer and every far net of B0 that it reads tapped
by one. Run 26 built the three revisions from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` and signed off each (B0 and B1
+0.037 and +0.036 ns of setup, +0.054 ns of hold at 60 ps).

Release 1.2 is commit 352be7d. Run 27: ``make signoff SIGNOFF_FLAGS=--release NUM=8`` from
a clean checkout with the lock beside it gave SIGNOFF PASS for A0, B0 and B1
under the release bars, each equal to its run-26 row, with every own check and
the views of the three revisions, in 2:07:34. A0: setup +0.014 ns, hold
+0.057 ns, 917,526 um2, 23.64 mW; B0: +0.037 ns, +0.054 ns at 60 ps,
918,587 um2, 23.63 mW, 0.24% of cells added and 0.05% moved; B1: +0.036 ns,
+0.054 ns, 23.64 mW, 32 spares taken and no base layer changed. Of the
commits after 352be7d, ae37df1 changes records and documents only.

Release 1.3 adds D0 (Derivative D0 above). Its first commit, ee92480, turns
the band, fence, keep-out and port code of A0's stages into shared procedures
with A0's counts as settings. Rebuilt from run 26's inputs, A0's floorplan,
macro, pin, global placement, spare and tree databases kept their MD5 sums,
and the scripts of the later stages of A0, B0 and B1 differ from release
1.2 only by the new procedures in ``flow/lib.tcl``, which they do not call,
and by the fill stage's choice of its input, which gave run 26's A0 database
again. Run 29 signed D0 off in the development build folder and wrote its row
of ``runs/signoff.csv`` (fe13088).

Release 1.3 is commit f35a399. Run 30: ``make signoff SIGNOFF_FLAGS=--release
NUM=8`` from a clean checkout gave SIGNOFF PASS for A0, B0, B1 and D0, with
every own check and the views of all four. The final databases of A0, B0 and
B1 have run 26's MD5 sums, and D0's sign-off figures equal run 29's.

Release 1.4 connects the supplies of every cell in the stage that makes it
and stops each stage that makes cells, CI's stitch stage included, on a
supply pin on no net; and its shift constraints leave ``scan_en`` free, so
that sign-off times the enable tree at 40 ns to every scan enable pin, with
the window given in the views (the integration notes, Scan). Run 31 built
and signed off the four revisions with these changes and wrote their rows of
``runs/signoff.csv``.

Release 1.4 is commit 1fd96ae. Run 32: ``make signoff SIGNOFF_FLAGS=--release
NUM=8`` from a clean checkout gave SIGNOFF PASS for A0, B0, B1 and D0, with
every own check and the views of all four, in 2:04:10. The final databases of
all four have run 31's MD5 sums. A0: setup +0.010 ns, hold +0.057 ns,
917,508 um2, 23.64 mW; B0: +0.037 ns, +0.056 ns, 918,408 um2, 23.64 mW;
B1: +0.035 ns, +0.056 ns, 23.65 mW, none added or moved; D0: +0.012 ns,
+0.050 ns, 905,291 um2, 23.34 mW.

Release 1.5 puts a diode beside every SRAM input that logic drives (Antennas
at the macros above): release 1.4's D0 GDS had two SRAM address inputs over
the antenna limit, which sign-off does not see. A0's global route wins back
the diodes' area, and each trim round buffers an SRAM input net over its pin's
slew limit at its driver. ``make check-antenna`` reads each revision's final
GDS among the own checks. Run 33 built A0 and D0 with these changes in the
development build. Run 34 ran ``make signoff SIGNOFF_FLAGS=--release`` at
0688841 from a clean checkout: D0 passed, A0 failed only the comparison with
its recorded excepted endpoints (12,818 against 12,814), and B1 failed
sign-off's antenna check on a revision tie net that ran 1,100 um from the
far cell of its bit's pair, so 0688841 is not a release
(runs/run34_release.rst). B1 now moves each changed revision bit to the
nearest free tie cell of its new value (:doc:`eco`, B1 metal fix), and run
35 signed off A0, B0 and B1 with ``--record`` and wrote their rows of
``runs/signoff.csv`` (runs/run35_record.rst).

Release 1.5 is commit 5140fa7. Run 36: ``make signoff SIGNOFF_FLAGS=--release
NUM=8`` from a clean checkout gave SIGNOFF PASS for A0, B0, B1 and D0, with
every own check, ``make check-antenna`` on each GDS among them, and the views
of all four, in 3:05:42 (runs/run36_release.rst). A0: setup +0.026 ns, hold
+0.033 ns, 917,718 um2, 23.57 mW; B0: +0.040 ns, +0.059 ns, 919,415 um2,
23.57 mW; B1: +0.040 ns, +0.059 ns, 23.57 mW, none added or moved; D0:
+0.025 ns, +0.041 ns, 907,389 um2, 23.31 mW. The commits after 5140fa7
change records and documents only.
