Global-route estimate of placement 2
====================================

The detailed placement of ``place-2.rst`` was routed globally on M2 to M7 with a layer
adjustment of 0.25 (``make route-estimate``), before any clock tree or hold buffer exists. This
is the channel check that DR-8 asks for; it is repeated after the clock tree and hold repair.

.. image:: groute-1.png

The picture shades each point by the number of route guides over it (white none, red the peak of
250); the SRAMs are outlined in blue. The final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748148        262450           35.08%             0 /  0 /  0
   M3              972065        337784           34.75%             0 /  0 /  0
   M4              745755        219622           29.45%             0 /  0 /  0
   M5              808298        177056           21.90%             0 /  0 /  0
   M6              614422        149777           24.38%             0 /  0 /  0
   M7              620165         36328            5.86%             0 /  0 /  0
   Total          4508853       1183017           26.24%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 803947 um
   [INFO GRT-0014] Routed nets: 71246

No layer overflows, and the channel mouths at the SRAM pin edges (the 40.03 um channel between
RE buffer 0 and bank R, and the 58.94 um channels east of banks S and T) carry no more demand
than the centre band. Global routing took 3 minutes 54 seconds on 4 threads.

Not covered: the clock trees and the hold buffers on the SRAM inputs (about five for each pin),
which will add demand in the channels; detailed routing.
