Run 33: diodes at the SRAM inputs and the strict antenna check
===============================================================

Development build of A0 and D0 from release 1.4's tree databases, with the
changes of 9f40822 and 9540714: an ``sg13g2_antennanp`` beside every SRAM
input that logic drives, placed at global route and kept on its pin's net by
every repair round (``flow/diodes.tcl``); area recovery at A0's global route
(``flow/area.tcl``); the trim round's weak-driver buffers kept off clock gates
and clock nets; and ``make check-antenna`` on the final GDS
(``scripts/check_antenna_strict.py``). Machine shared with the release run
34 from 18:11 on.

Fault
-----

Release 1.4's D0 GDS, read by a copy of the kit's antenna deck that counts a
driver or diode only from the metal that joins it, had two SRAM address
inputs over the limit of 200: ``g_lane[1].u_lane/u_stat1.u_mem/B_ADDR[6]``
at 240 on Metal4 and ``g_lane[0].u_lane/u_coef.u_mem/B_ADDR[7]`` at 227 on
Metal3. Sign-off's antenna check and the flow's ``check_antennas`` read the
macro only through its LEF, and the kit's own deck takes a net as protected
when any diffusion joins it at any metal. The SRAM's own wire takes up to
41% of the limit, so every SRAM input is at risk where the route reaches its
pin from a metal above the driver's.

Diodes
------

The global-route stage placed 648 diodes in each block, 54 a macro (both
clocks, four enable pins, 16 address and 32 write-data bits), and left the
3,048 tied inputs to their tie cells. A first trial let detailed placement
legalize them: it put them 49 um from their pins at the median and up to 104 um,
since it takes the pin strip's blockage (25 um at 50% density) as a hard one
and the strip is empty. The diodes now take free sites in the two rows next
to the halo, which the strip gives up, and are held ``FIRM``: the farthest
stands 11.49 um from its pin in A0 and 9.54 um in D0. Repair split 13 of
them off their pins' nets at A0's global route and 13 in its trim round
(D0: 6 at global route, 8 and 6 in its trim rounds), and each was put back.

Area
----

At global route with the diodes, A0 stood at 916,756 um2 (area by class:
3,527 um2 of macro input diodes, 931 um2 of repair diodes, 5,993 um2 of hold
cells), with the closing rounds' hold cells and diodes still to come, over
the 920,000 um2 goal. Its global route now steps cells with 0.5 ns of setup
slack down a drive strength until 4,000 um2 are won back: 441 cells, 4,006
um2. Global route then read -0.088 ns of setup against -0.121 ns without it.

The trim round of both blocks stopped with RSZ-3003: a weak-driver buffer
was to go after a clock gate (``u_gate.u_cell_b2_g9``, ``sg13g2_slgcp_1``)
on its gated clock net, which the round now leaves alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - D0
   * - standard-cell area (``scripts/area_by_class.py``)
     - 917,718 um2 (macro input diodes 3,527, repair diodes 1,225, hold cells 8,557)
     - 907,254 um2 before 0688841 (repair diodes 789), 907,389 after
   * - setup, hold (sign-off, ``--only timing``), before 0688841
     - +0.026 ns, +0.033 ns; electrical passed
     - +0.020 ns, +0.041 ns; electrical FAILED: four SRAM address pins
       (lane 1, ``u_stat0`` and ``u_stat1``, ``B_ADDR[3]`` and ``B_ADDR[4]``)
       at 0.62 to 0.65 ns against their limit of 0.5952 ns, at slow
   * - ``make check-antenna``
     - every SRAM input under 200; one scan flop input
       (``sg13g2_sdfrbpq_2`` at 791.04, 268.38) at 201 on Metal3, which
       stands; 780 s at 4 threads beside other runs
     - every SRAM input under 200; one clock gate input (``sg13g2_slgcp_1``
       at 886.56, 260.82) at 200 on Metal2, which stands; 662 s at 3 threads

The strict count of A0's one gate over 200 (201) lies within the 220 that
may stand against the copied deck's count; 9540714 prints such a gate and
passes it, and fails over 220. A0's trim round ran at 4 threads here,
against 8 in release 1.5.

D0's four address pins are on two nets from a ``sg13g2_buf_4`` that drives
both statistics banks of lane 1, about 340 um away, and four gates. Both trim
rounds reported them over the limit and left them: ``repair_design`` judges a
routed net by its placement estimate, and the diodes added their load (about
1 fF and a few um of wire each). 0688841 gives such a net a drive-8 buffer
at its driver in every trim round; on this run's D0 trim database it
buffered the two nets and left no slew violation on the estimate. D0 was
then trimmed again from its closed database with 0688841 (3 threads): its
first trim round buffered three such nets, sign-off's timing checks passed
(setup +0.025 ns, hold +0.041 ns, electrical clean), and its final database
has the MD5 sum of release 1.5's D0 (run 34). A0's final database, trimmed
here at 4 threads, has the MD5 sum of release 1.5's A0 as well.
