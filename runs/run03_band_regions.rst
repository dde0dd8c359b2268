Run 3: lanes kept apart by band
================================

The lanes and the two band context generators now stay separate modules
through synthesis, so registers of different lanes are no longer merged and
every cell keeps its instance path. A placement region per band holds lanes 0
and 1, the alignment buffer, the input registers and the band A context
between R0 and R1, and lanes 2 and 3, the band B context and the register
logic between R2 and R3. This run is the landing check's own placement
(``make ci`` on a clean checkout of ad1a9fd, 10 minutes in all)::

   synth cells 48892, without buffers and ties 45858 (buffers 3019, ties 15, macros 12)
   core 2307.84 x 1538.46 um (1.500:1), die 2328.00 x 1561.14 um
   utilization 52.0% (target 52%)
   place slow: setup WNS 0.301 TNS 0.00, hold WNS -0.652 TNS -273.85 ns
   place fast: setup WNS 3.756 TNS 0.00, hold WNS -0.256 TNS -110.12 ns

Keeping the lanes apart costs about 2,000 cells, the register copies that flat
synthesis had shared between lanes. Placed setup at slow is met with 0.30 ns
to spare, inside the 5% (0.37 ns) that the trial netlist allows. Hold is
repaired after the clock tree. The picture (``runs/place.png``) shows band A
in blue and band B in orange.

Not yet run on this database: the corridor congestion map.
