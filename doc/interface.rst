WPC engine interface
====================

The engine has three interfaces: the readback stream from the read channel on
``clk``, the firmware register port on ``reg_clk``, and the interrupt. Scan ports
are used only by test.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``rb_sample``
     - in
     - 32
     - ``clk``
     - four equalized samples, lane ``l`` in ``[8l+7:8l]``, signed
   * - ``rb_decision``
     - in
     - 4
     - ``clk``
     - four detector decisions, lane ``l`` in bit ``l``
   * - ``rb_gate``
     - in
     - 1
     - ``clk``
     - sector gate, high during measurement sectors
   * - ``rb_valid``
     - in
     - 1
     - ``clk``
     - the beat on ``rb_sample`` and ``rb_decision`` is valid
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - ``reg_clk`` domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read; held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - page in ``[11:8]``, word in ``[7:0]``; held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data; held with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle acknowledge
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - the request had no effect, valid with ``reg_ack``
   * - ``irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - 
     - static test mode, bypasses reset synchronizers; 0 in function
   * - ``scan_in``
     - in
     - 9
     - 
     - scan chain inputs, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - scan chain outputs; 0 until the chains are stitched

Readback stream
---------------

The read channel drives a beat every cycle in which ``rb_valid`` is high. There
is no back-pressure. Beats with ``rb_valid`` low are ignored except that they end
a run. ``rb_gate`` is sampled with each beat. The inputs are registered at the
first ``clk`` edge, so the channel's launch flops and the engine's input register
share the clock tree's insertion delay budget.

Register port transfers
-----------------------

Firmware raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is high for one ``reg_clk`` cycle. In that cycle
``reg_rdata`` carries the read data (0 for writes and for errors) and
``reg_err`` tells whether the request had no effect. ``reg_rdata`` and
``reg_err`` hold their values until the next acknowledge. ``reg_req`` must be
low for at least one cycle after ``reg_ack`` before the next request.

A transfer crosses to ``clk`` and back by a four-phase handshake through two-flop
synchronizers. In simulation a synchronizer passes a level at the second rising
edge of the receiving clock after the level changes. In silicon it may pass it
one edge later, so each crossing can take one more cycle of the receiving clock.
Away from resets a transfer runs on these edges:

* The port starts the transfer at the first ``reg_clk`` edge at which it is
  free and samples ``reg_req`` high.
* The ``clk`` side sees the request at the second ``clk`` edge after the start.
* It holds the response and raises its acknowledge exactly 7 ``clk`` cycles
  after that edge for an accepted bank word read or write, and exactly 1 cycle
  after it for every other transfer (registers, refused bank accesses and
  unmapped addresses).
* A register access is made at the edge that raises the acknowledge. A write
  takes effect at that edge, and a new ENABLE first applies to the beat
  registered at it. A read returns the values held just before it.
* ``reg_ack`` rises at the third ``reg_clk`` edge after the acknowledge.
* The acknowledge falls at the third ``clk`` edge after the edge that raises
  ``reg_ack``. The port is free again from the fourth ``reg_clk`` edge after
  that.

At 137 MHz and 100 MHz, ``reg_ack`` therefore rises 4 or 5 ``reg_clk`` cycles
after the start of a register transfer and 8 or 9 after the start of a bank
word, and the next transfer can start 5 or 6 cycles after ``reg_ack``. The
handshake and reset rules in this document are given for these rated clocks.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - page ``reg_addr[11:8]``
     - contents
   * - 0
     - registers
   * - ``3l + n + 1``
     - bank ``n`` of lane ``l``, one 32-bit word per pattern ``reg_addr[7:0]``;
       ``n`` = 0 coefficient, 1 statistics 0, 2 statistics 1
   * - 13 to 15
     - unmapped

Registers
---------

Word addresses are ``reg_addr[7:0]`` on page 0. Unlisted bits read 0 and ignore
writes. Firmware must write them as 0, because a later revision can give them a
function (``STEP[16]`` in B1). All reset values are 0 except ``ID``.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ``[31:16]`` 0x5750, ``[15:8]`` revision (see Revisions), ``[7:0]``
       ``DERIV_TAPS``
   * - 0x01
     - ``CTRL``
     - RW
     - ``[0]`` ENABLE
   * - 0x02
     - ``STATUS``
     - RO
     - ``[0]`` BUSY (a clear is running or the pipeline holds a beat of a run),
       ``[1]`` CLEARING, ``[2]`` RUN (the input register holds a beat of a run)
   * - 0x03
     - ``ALIGN``
     - RW
     - ``[4:0]`` DELAY, samples of delay from sample to decision
   * - 0x04
     - ``STEP``
     - RW
     - ``[3:0]`` STEP_S, ``[11:8]`` STEP_M, ``[16]`` FREEZE (B1)
   * - 0x05
     - ``LINEAR0``
     - RW
     - ``h[0]`` in ``[7:0]``, ``h[1]`` in ``[15:8]``, ``h[2]`` in ``[23:16]``,
       ``h[3]`` in ``[31:24]``
   * - 0x06
     - ``LINEAR1``
     - RW
     - ``h[4]`` in ``[7:0]``
   * - 0x07
     - ``SHIFT0``
     - RW
     - ``q[0]`` to ``q[3]`` in bytes 0 to 3; a byte ``j >= DERIV_TAPS`` reads 0
   * - 0x08
     - ``SHIFT1``
     - RW
     - ``q[4]`` in ``[7:0]`` when ``DERIV_TAPS`` is 5, else reads 0
   * - 0x09
     - ``ERASE``
     - RW
     - ``r`` in ``[7:0]``
   * - 0x0A
     - ``CLEAR``
     - WO
     - ``[3:0]`` coefficient banks of lanes 0 to 3, ``[7:4]`` statistics banks
       (both) of lanes 0 to 3; reads 0
   * - 0x0B
     - ``IRQ_STATUS``
     - RW1C
     - ``[0]`` CLEAR_DONE, ``[1]`` RUN_END, ``[2]`` COUNT_FROZEN
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
   * - 0x0D
     - ``SAMPLES``
     - RW
     - measured samples since last written, wraps at 2^32

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows that
value one ``clk`` cycle later, through a two-flop synchronizer into ``reg_clk``.
CLEAR_DONE is set when a clear finishes, RUN_END when the pipeline has finished
every beat of a run (the banks are then settled), and COUNT_FROZEN when a
statistics update brings a count to 65,535. For a beat in the input register in
cycle ``t`` (:doc:`plan`, Timing at the banks), COUNT_FROZEN is set at
``E(t+8)`` with the statistics write that freezes the count, and RUN_END at
``E(t+10)`` for the last beat of a run, the edge of its coefficient write.
CLEAR_DONE is set at the edge that latches the last write of a clear, 259
``clk`` cycles after the edge at which the ``CLEAR`` write takes effect, and
BUSY and CLEARING fall at that edge. RUN_END is set for every run, also one too
short to measure a sample. A firmware write of 65,535 into a count does not set
COUNT_FROZEN. ``SAMPLES`` counts every measured sample, also one whose
statistics entry is frozen. A ``CLEAR`` write with no bank selected runs the
same 256 cycles, writes nothing and sets CLEAR_DONE.

FREEZE holds the coefficients through a run. While it is 1 the update lanes
write no coefficient word, so every coefficient bank keeps its contents word for
word, and every estimate uses the coefficients as they stood when the run
began. The statistics banks, ``SAMPLES``, the interrupts, firmware access and
clears work as with FREEZE 0. Firmware uses
FREEZE to measure the residual error of a trained or written coefficient set.
Since ``STEP`` is written only while the engine is disabled and idle, FREEZE is
constant from the first beat of a run to the last update of its beats.

Revisions
---------

B0 is a metal and placement ECO of A0 with the same function. B1 is a
metal-only ECO of B0 that adds FREEZE. Firmware tells the revisions apart by
``ID[15:8]``. Every other register, bank and rule in this document holds for
all three.

.. list-table::
   :header-rows: 1

   * - field
     - A0
     - B0
     - B1
   * - ``ID[15:8]``, revision
     - 0x01
     - 0x01
     - 0x02
   * - ``STEP[16]``, FREEZE
     - absent
     - absent
     - read and write, reset 0

An absent field reads 0 and ignores writes. In A0 and B0 a ``STEP`` write with
bit 16 set is therefore accepted and sets only the step shifts.

Bank words
----------

.. list-table::
   :header-rows: 1

   * - bank
     - bits
     - field
   * - coefficient
     - ``[15:0]``, ``[31:16]``
     - ``s`` (Q8.8), ``m`` (Q8.8)
   * - statistics 0
     - ``[23:0]``, ``[31:24]``
     - error sum (signed), count bits 7:0
   * - statistics 1
     - ``[23:0]``, ``[31:24]``
     - squared-error sum (unsigned), count bits 15:8

Access rules
------------

.. list-table::
   :header-rows: 1

   * - request
     - accepted when
     - otherwise
   * - read of any register
     - always
     -
   * - write of ``CTRL`` with ENABLE 0
     - always
     -
   * - write of ``CTRL`` with ENABLE 1
     - not BUSY, or already enabled
     - ``reg_err``, no effect
   * - write of ``IRQ_STATUS``, ``IRQ_ENABLE``
     - always
     -
   * - write of ``ALIGN``, ``STEP``, ``LINEAR*``, ``SHIFT*``, ``ERASE``,
       ``CLEAR``, ``SAMPLES``
     - not enabled and not BUSY
     - ``reg_err``, no effect
   * - write of ``ID``, ``STATUS``
     - never
     - ``reg_err``
   * - bank read or write
     - not enabled and not BUSY
     - ``reg_err``, no effect, ``reg_rdata`` 0
   * - unmapped page or word
     - never
     - ``reg_err``, ``reg_rdata`` 0

Requests that meet
------------------

The engine serves one register transfer at a time, so only the following can
meet, and each has one outcome.

* Measurement against firmware access. Banks and configuration are written only
  while the engine is disabled and idle, so firmware never sees or makes a torn
  or half-updated entry. Clearing ENABLE ends the run at once. The beats already
  in the pipeline finish their updates, and BUSY stays high until they have.
* Enable against a clear. A clear makes the engine BUSY. Setting ENABLE during a
  clear completes with ``reg_err`` and no effect. Clearing ENABLE is always
  accepted.
* Clear against bank access. A bank access during a clear completes with
  ``reg_err``. A clear writes zero to every word of the selected banks through
  port B in 256 ``clk`` cycles, and always clears both statistics banks of a lane
  together.
* Read during write inside the engine. A port A read and a port B write of the
  same word latched at one edge return the written data (collision bypass).
  With FREEZE set the coefficient banks see no port B write, so the bypass and
  the forwarding of updates act on the statistics banks alone.
* A ``rst_n`` assertion during a transfer. The transfer completes with
  ``reg_err`` within 4 ``reg_clk`` cycles of the assertion. A bank write that
  the ``clk`` side had already made stays made. Every register returns to its
  reset value.
* A transfer that starts while the ``reg_clk`` side sees ``rst_n`` low. It
  completes with ``reg_err`` and no effect, and ``reg_ack`` rises at the edge
  that starts it. So can a request that the port samples up to the fourth
  ``reg_clk`` edge after ``rst_n`` rises. After that every request is served.
* A ``rst_n`` assertion before the ``reg_clk`` edge that raises ``reg_ack``.
  The transfer completes with ``reg_err``, even when its access was already
  made.
* An ``IRQ_STATUS`` write that clears a bit in the cycle in which its event
  sets it. The event wins and the bit stays set.
* A ``reg_rst_n`` assertion during a transfer. ``reg_ack`` stays low. The access
  may or may not take effect, and is never torn. After the reset the port waits
  for the ``clk`` side to drop its acknowledge, so the first request after a
  reset is served in full.
* A ``rst_n`` assertion while the engine writes a bank. Each write is made in
  full on both statistics banks or not at all.

FREEZE (B1) meets other requests as follows:

* FREEZE against a ``STEP`` write. A write of ``STEP`` while enabled or BUSY
  completes with ``reg_err`` and leaves FREEZE and both step shifts as they
  were, also during a clear and during the drain after a run.
* FREEZE against enable. ENABLE is set with FREEZE 1 under the usual rule of
  ``CTRL``. The run measures against the coefficients as they stand, and its
  beats update the statistics and ``SAMPLES`` and set RUN_END and COUNT_FROZEN
  as with FREEZE 0.
* FREEZE against a clear. A clear with FREEZE 1 writes zero to every selected
  bank, coefficient banks included, because FREEZE acts only on the update
  lanes.
* FREEZE against firmware bank access. With FREEZE 1 and the engine disabled
  and idle, firmware reads and writes every bank word as with FREEZE 0, and the
  next run measures against the coefficients as written.
* FREEZE at the end of a run. Clearing ENABLE or a missing beat ends the run as
  with FREEZE 0. The beats in the pipeline finish their statistics updates and
  write no coefficient, and FREEZE keeps its value. A ``STEP`` write with FREEZE
  0 once the engine is idle lets the next run adapt again.
* FREEZE against a reset. ``rst_n`` returns FREEZE to 0 with the other
  registers. ``reg_rst_n`` alone leaves it, as it leaves every register.
