Run 35: B1's revision bits on the nearest free tie cells, and the record of A0, B0 and B1
=========================================================================================

Development build folder, filled from run 34's clean-clone build of 0688841
(every stage stamp unchanged), at bbaf5fa. bbaf5fa changes only
``flow/wpc/b1_eco.py``: a revision bit that changes value moves to the
nearest tie cell of its new value that no bit reads after the change, in
place of its own pair's other cell (:doc:`../doc/eco`, B1 metal fix). So
only B1's change, route and later steps ran again; the final databases of A0
and B0 are run 34's (A0 MD5 ``8aeee4e51ca2c9206e95a3b1b1afdeaa``).

B1's change (``build/b1/reports/b1_eco.rpt``):

* revision bit 0: ``u_regs/_1130_/A1`` to ``u_regs/u_revision.g_bit[1].tie_low``,
  23 um away;
* revision bit 1: ``u_regs/_1123_/B1`` to ``u_regs/u_revision.g_bit[0].tie_high``,
  19 um away;
* 65 changed nets; the nets of 5 spare tie cells whose loads were all spare
  inputs that the change took are removed.

``flow/wpc/b1_route.py`` routed it in 388 s with 0 antenna violations after
the first routing pass (run 34's B1 had one, 876.7 on Metal3, that jumpers
did not mend).

Commands, each with its own output folder under ``build/signoff``, A0 and B0
side by side at 4 jobs each, then B1 at 4 jobs beside ``make check-b1
NUM=4``::

  signoff run signoff/wpc.toml -D layout=wpc --record -j 4
  signoff run signoff/wpc_b0.toml -D layout=wpc --record -j 4
  signoff run signoff/wpc_b1.toml -D layout=wpc --record -j 4

Each gave SIGNOFF PASS and wrote its rows of ``runs/signoff.csv`` (D0's rows,
from run 31, are unchanged: run 34's D0 passed its comparison with them).

.. list-table::
   :header-rows: 1

   * - 
     - A0
     - B0
     - B1
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold (ns)
     - +0.026, +0.033
     - +0.040, +0.059
     - +0.040, +0.059
   * - standard-cell area (um2)
     - 917,718
     - 919,415
     - 919,415
   * - power, typical (mW)
     - 23.57
     - 23.57
     - 23.57
   * - excepted endpoints
     - 12,818
     - 12,818
     - 12,824
   * - frozen figures
     - 
     - 186 cells added, 36 moved, 1,406 nets rerouted
     - 0 added, 5 removed, 0 moved, 119 nets rerouted
   * - ``make check-antenna``
     - (run 34)
     - (run 34)
     - passed in 775 s: one scan flop input at 201 on Metal3 stands (at
       most 220), every SRAM input under 200

``make check-b1 NUM=4`` passed all 10 own checks of B1. The sign-off logs
are ``runs/run35_signoff_a0.txt``, ``runs/run35_signoff_b0.txt`` and
``runs/run35_signoff_b1.txt``.
