Run 14: estimates against extraction, and the local clock trees
===============================================================

No build. Run 13's databases (release 1.0) were read to find where the flow's
estimates part from the routed extraction, and the clock tree's buffer sizes
were tried on run 13's placement. The results set the wire RC of ``set_parasitics``
(``flow/lib.tcl``), the repair margins and the tree's sizing step
(``flow/wpc/setup.tcl``, ``flow/wpc/clock.tcl``).

Layer RC
--------

Per-layer resistance and capacitance were fitted by least squares over 31,117
routed nets of 20 um or more of run 13's ``antenna.odb``, with layer lengths
and via counts from the wires and totals from its nominal extraction. Nets
that run 90% on one layer and over 100 um confirm the capacitance fit.

.. list-table::
   :header-rows: 1

   * - layer
     - R extracted (ohm/um)
     - R, platform table
     - C fitted (fF/um)
     - C, single-layer nets
     - C, platform table
   * - Metal2
     - 0.438
     - 2.535
     - 0.153
     - 0.147
     - 0.169
   * - Metal3
     - 0.441
     - 1.543
     - 0.155
     - 0.151
     - 0.183
   * - Metal4
     - 0.439
     - 0.631
     - 0.163
     - 0.127
     - 0.166
   * - Metal5
     - 0.440
     - 0.684
     - 0.167
     - 0.161
     - 0.086
   * - Via1 to Via4
     - 20.1 per cut
     - 2.0 per cut
     -
     -
     -

The resistance fit is within 0.1% (median) and the capacitance fit within
12%. Coupling is 34 to 54% of the capacitance.

Global route
------------

``antenna.odb`` still carries its guides, so ``estimate_parasitics
-global_routing`` ran on the routed database itself. It repeated run 13's
global-route figure (-1.000 ns, TNS -187.2 ns) against -0.412 ns (TNS -3.54)
on the extraction. On the 126 worst paths with the same pins in both, the
data path reads 0.597 ns slower under the estimate: +0.604 ns in the driving
cells and -0.007 ns in the wires, so resistance is not the cause. The excess
sits on short nets (+0.063 ns under 10 um, +0.142 ns at 10 to 20 um, +0.282
ns at 20 to 50 um). The estimate adds a Metal2 stub of about 3.7 um from each
pin to its gcell centre, 0.69 fF a pin against about 0.1 fF extracted, and
the router never builds it. Guides and routes agree on layers (12, 13, 20 and
56% on Metal2 to Metal5 for nets over 500 um), so layer assignment is not the
cause.

With the fitted layers and two thirds of the Metal2 capacitance for this
estimate only, the same database reads -0.554 ns (TNS -6.98) at global route,
and the slack of the top 200 endpoints agrees with the extraction within
+0.022 ns at the median. The worst endpoint still reads 0.14 ns pessimistic.

Placement estimate
------------------

Against the placement estimate (flow values, slow corner), routed pin slew
and driver load read:

.. list-table::
   :header-rows: 1

   * - nets
     - pin slew, extracted / estimated: median, 90th, 99th percentile
     - driver load: median, 90th, 99th percentile
   * - under 50 um
     - 0.98, 1.05, 1.10 to 1.12
     - 0.97, 1.07, 1.17
   * - 50 to 200 um
     - 0.97, 1.05, 1.12
     - 0.95, 1.07, 1.16 to 1.27
   * - 200 to 500 um
     - 0.94, 1.06, 1.25
     - 0.92, 1.11, 1.31
   * - over 500 um
     - 0.90, 1.37, 2.51
     - 0.97, 1.56, 3.32

The long tail is the repeater nets that detour about 1,400 um round the SRAM
strips. The signal estimate keeps the platform's Steiner values (2.04 ohm/um,
0.176 fF/um): at the fitted 0.153 fF/um the data paths read 0.18 to 0.23 ns
fast. The clock estimate takes 1.2 ohm/um for the 10 to 60 vias of a clock
net, which the placement estimate leaves out: at 0.66 ohm/um the tree read
0.194 ns early, at 1.2 the median clock pin is within +0.015 ns.

So placement and the clock-tree stage repair slew at 15% (the 99th
percentile under 200 um) and capacitance at 15% (under 500 um), and global
route, where near-limit pins still read up to 1.37 times, at 25%. No driver
came near its capacitance limit after routing at any margin.

SRAM read data
--------------

The 384 ``A_DOUT`` nets drive a ``nor2b`` of the forwarding logic, at up to
263 um from the pin (66 um on average). Run 13's fix stage buffered those that
loaded their pin over 51 fF after routing. Placement now buffers each output
whose estimate exceeds 64 fF / 1.31 = 49 fF at the pin.

Local clock trees
-----------------

The tree builder buffers every level with its characterization buffer, the
strongest of the list, so run 13's tree held 1,611 ``sg13g2_buf_16``
(72,400 um2 with the gates), which drew 13.7 mW of the block's 29.99 mW on the
workload (``power/instances.tsv`` of run 13's sign-off). Its
``-sink_clustering_buffer`` and a second call for the head nets did not help:
the first was ignored, the second stopped with CTS-0065. The builder's
trunks stay, and each local-tree buffer is sized after it, from the smallest size up,
until its loads see at most a given slew at slow (placement estimate, run 13's
``place.odb``, flow values of run 13; clock check at slow):

.. list-table::
   :header-rows: 1

   * - sizes, slew target
     - insertion (ns)
     - skew (ns)
     - tree area (um2)
   * - all sizes, run 13 (stage figures)
     - 2.16
     - 0.32
     - 72,400
   * - drive 2 up, 0.16 ns, trunks sized too
     - 2.85
     - 1.34 (report_clock_skew)
     - 19,500
   * - drive 2 up, 0.16 ns
     - 2.50
     - 0.70
     -
   * - drive 4 up, 0.16 ns
     - 2.46
     - 0.61
     -
   * - drive 2 up, 0.12 ns
     - 2.37
     - 0.61
     -
   * - drive 4 up, 0.10 ns
     - 2.26
     - 0.50
     -
   * - drive 4 up, 0.12 ns
     - 2.30
     - 0.49
     - 28,500
   * - drive 4 up, 0.12 ns, groups cut at 300 um
     - 2.40
     - 0.67
     -

Weak buffers make each local tree's delay follow its load, and the skew grows.
Drive 4 and up at 0.12 ns keeps the skew of drive 4 at 0.10 ns for less area.
Cutting the scattered ungated groups at 300 um added heads to the trunk and
widened the spread, so groups are cut by count alone as before. On the
placement estimate at typical, with the same activity for both, the clock
group of ``report_power`` at the tool's default activity fell from 37.2 to 17.3 mW (run 13's tree against drive
4 up at 0.12 ns).

Not checked here: the fast corner's hold with the new RC values, and how the
new margins change buffer count and runtime. Run 15 builds with them.
