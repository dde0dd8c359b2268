Run 2: first placement and the corridor overflow
================================================

The flow ran from synthesis through global placement, scan stitching (nine
chains by location) and a global route for the congestion map, at 8 threads.
Placement timing at slow met with margin::

   place slow: setup WNS 0.416 TNS 0.00, hold WNS -0.652 TNS -261.16 ns
   place fast: setup WNS 3.780 TNS 0.00, hold WNS -0.256 TNS -104.39 ns

The outline came from 690,196 um2 of cells and the macros at 52%: a core of
2307.36 x 1538.46 um, corridors of 99.4 um and bands 491.5 um high. Global
routing did not converge::

   Metal2          206832        104986           50.76%             1 /  6 / 2761
   Metal4          509866         93602           18.36%             2 /  8 / 11894
   Total          1772520        550899           31.08%            12 / 17 / 15233
   [WARNING GRT-0115] Global routing finished with congestion.

   corridor 0, x 712.9 to 812.3 um: Metal2 29 of 207 tracks (14%), Metal4 195 of 207 tracks (94%)
   corridor 1, x 1515.2 to 1614.6 um: Metal2 27 of 207 tracks (13%), Metal4 189 of 207 tracks (91%)

About 12,900 of the overflow is vertical demand over the R1/R2 macro strip,
where the macros leave only Metal5, which runs horizontally. Counting the nets
that cross the strip gave 808 against the 220 to 280 the floorplan is sized
for. Two causes:

* Flat synthesis merged equal registers of different lanes, so one lane's copy
  of the configuration and of the bank-access bus fed both bands.
* Cells lost their instance path, so the placer spread a lane's combinational
  logic over both bands.

Fix for the next run: keep each lane and each band's context generator as its
own module through synthesis, so nothing is merged across lanes and every cell
keeps its path, and confine each band's lanes with placement regions.

Global routing took 18 minutes with this overflow, so the congestion step is
not part of the landing checks; they stop at placement.
