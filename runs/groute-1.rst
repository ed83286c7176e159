Global-route estimate of placement 2
====================================

The detailed placement of ``place-2.rst`` was routed globally on M2 to M7 with a layer
adjustment of 0.25 (``make route-estimate``), before any clock tree or hold buffer exists. This
is the channel check that DR-8 asks for; it is repeated after the clock tree and hold repair.

.. image:: groute-1.png

The picture shades each point by the number of route guides over it (white none, red the peak of
250); the SRAMs are outlined in blue. The final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748121        261590           34.97%             0 /  0 /  0
   M3              972065        339626           34.94%             0 /  0 /  0
   M4              745755        220220           29.53%             0 /  0 /  0
   M5              808298        176438           21.83%             0 /  0 /  0
   M6              614422        150120           24.43%             0 /  0 /  0
   M7              620165         35321            5.70%             0 /  0 /  0
   Total          4508826       1183315           26.24%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 804311 um
   [INFO GRT-0014] Routed nets: 71389

No layer overflows, and the channel mouths at the SRAM pin edges (the 40.03 um channel between
RE buffer 0 and bank R, and the 58.94 um channels east of banks S and T) carry no more demand
than the centre band. Global routing took 2 minutes on 6 threads.

Not covered: the clock trees and the hold buffers on the SRAM inputs (about five for each pin),
which will add demand in the channels; detailed routing.
