Run 15: compare points of the RTL check that rest on random cycles
==================================================================

Sign-off's ``rtl`` check (final netlist against the RTL) passed on run 13
with a note::

   not a full proof: 425 of 20176 compare points rest on 20000 random cycles
   (g_context[0].u_context.ctx_linear[10], g_context[1].u_context.ctx_linear[10],
   g_context[1].u_context.ctx_linear[15] and 422 more)

so 5062 of 5487 registers' next states were proved and the rest were
simulated. The ``equiv`` check (final netlist against the synthesized one) is
a full proof in both revisions, so B0 is proved equal to the netlist it was
made from. What is open is the step from the RTL to the synthesized netlist.

``signoff run signoff/wpc.toml --only rtl`` ran on databases made from
synthesized netlists alone (read, link, write), which repeats run 13's result
on its own netlist (426 of 20140 points), and on synthesis variants.

Unproved points
---------------

.. list-table::
   :header-rows: 1

   * - registers
     - logic
     - points
   * - ``u_estimate.g_tap[0..2].product_est``
     - 16 x 8 products, 4 lanes, 3 taps, bits 6 to 23
     - 216
   * - ``u_estimate.erasure_est``
     - 16 x 8 product, bits 6 to 23
     - 72
   * - ``u_update.correlation_step``
     - sum of three 8 x 8 products, bits 3 to 17
     - 60
   * - ``u_update.erasure_step``
     - 8 x 8 product, bits 6 to 14
     - 33
   * - ``err``, ``err_own``
     - estimate sum and saturation
     - 36
   * - ``u_stats.square_cor[1]``
     - bit 1 of the squared error, always 0
     - 4
   * - ``u_context.ctx_linear``
     - linear target sum
     - 4

Cause
-----

Synthesis maps the 36 multipliers with Booth encoding (``synth -booth``,
"Mapped 36 multipliers"), and the check reads the RTL into plain
partial-product arrays. The two share no internal signals, so the SAT sweep
finds no equivalences to build on within its conflict limit (3000). A sweep
of the leftover logic at 50,000 conflicts had not finished after 15 minutes.
Without Booth encoding every product proves, and 96 points remain. Those come
from multi-operand sums whose adder trees Yosys builds in another order in
the two reads: the correlation sum starts from a zero that synthesis drops,
synthesis merges the erasure and tap-0 sign selects into one term, and the
context sum keeps its count of negative bits apart in one read only.

.. list-table::
   :header-rows: 1

   * - synthesis
     - points on random cycles
     - cells (without buffers and ties)
     - standard-cell area (um2)
   * - as run 13 (Booth)
     - 425 of 20176
     - 47,310
     - 682,023
   * - without Booth
     - 96 of 20128
     -
     - 742,405
   * - without Booth, three sums rewritten
     - 32 of 20080
     -
     - 740,453
   * - without Booth, sums rewritten, estimate sum as a carry-save chain
     - 0 (5455 of 5455 registers proved)
     - 53,918
     - 739,967

The last row completes the proof, with the bench passing at 547.95 Msample/s
and the synthesized slack slightly better on the product and error registers.
It costs 58,000 um2 (8.5% of the synthesized cell area, 6,653 cells), all in
the four lanes' multipliers. The release 1.1 goal of 920,000 um2 of placed
cells is about 100,000 um2 under release 1.0, so this change would take more
than half of what the area work recovers. Booth encoding stays, and the 425
points stay open: they are listed with this cause in the README and in
``doc/eco.rst``. A Brent-Kung adder map in place of Kogge-Stone saved 24,000
um2 on the variant without Booth; its effect on the forwarding loop was not
measured.

Not run: Booth written in the RTL, which may keep the area and complete the
proof, and any variant past synthesis (flow, ``equiv``, gate-level simulation,
mutants, coverage).
