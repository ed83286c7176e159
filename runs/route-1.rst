Route 1: first clock tree and routing, stopped in detailed routing
==================================================================

The committed flow ran from synthesis through the new stages: scan stitching after global
placement (nine chains, eight of 874 ``core_clk`` flops and one of 70 ``apb_pclk`` flops), detailed
placement, the clock tree with setup and hold repair at SS and FF, and global routing with a second
repair. Placement density was 0.62. Detailed routing (8 threads) was stopped in its fourth pass
because it was not converging.

.. image:: groute-2.png

Clock tree and repair
---------------------

The tree builder gave each clock gate a subtree and placed the 14 gates on a top tree of their
own. The SRAM clock pins were hung on register leaves 36 to 44 um from the pins. Insertion delay at
SS is large: the gates' clock pins sit at about 243 ps and the registers at 414 to 482 ps (mean
about 445 ps), so the arrival spread between subtrees reaches about 70 ps. Hold repair then
inserted 6,179 buffers after the tree and 152 more after global routing. Of the endpoints behind
them, 2,993 are SI pins of the scan chains and 267 are D pins, so most of the buffers serve
chain links that cross from one clock-gate subtree to another.

Timing at each stage (placement parasitics after the tree, global-route parasitics after
routing)::

   4_1_cts            ss setup worst slack     30.3 ps   ff hold worst slack     13.0 ps
   5_1_global_route   ss setup worst slack      9.0 ps   ff hold worst slack     13.8 ps

Standard cells (taps excluded) grew from 62,504 after detailed placement to 70,008 after the tree
and 70,554 after global routing, with 9,198.8 um2 of cell area.

Global routing
--------------

Global routing on M2 to M7 with a layer adjustment of 0.25 had no overflow on any layer after
seven extra passes, so the channels at the SRAM pin edges carry the tree and the hold buffers
(DR-8).

.. image:: groute-2-congestion.png

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748046        292502           39.10%             0 /  0 /  0
   M3              972065        346926           35.69%             0 /  0 /  0
   M4              745755        239675           32.14%             0 /  0 /  0
   M5              808298        193762           23.97%             0 /  0 /  0
   M6              614422        163764           26.65%             0 /  0 /  0
   M7              620165         48255            7.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 875001 um

Detailed routing
----------------

Each pass took 35 to 44 minutes, and the violation count stalled::

   pass 0   39,274 violations   34.6 min
   pass 1   12,592 violations   43.7 min
   pass 2   12,071 violations   36.5 min

Most markers were end-of-line keep-out, spacing and shorts on M2 to M4 (3,417 end-of-line
keep-out markers on M2 alone after pass 2). The layout picture shows the cause. Global placement
at a density of 0.62 packed the centre band, while the rows east of banks S and T and around the
APB corner stayed almost empty, so the pins of the densest region could not all be reached.

Fixes for route 2
-----------------

* Placement density 0.50, so that the cells spread into the free rows.
* Each chain steps through one clock net at a time within its strip, so that fewer links cross
  between clock-gate subtrees and fewer hold buffers are needed.

Not done in this run: detailed routing, fill, the GDS and the sign-off run.
