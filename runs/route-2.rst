Route 2: spread placement, chains by clock net, first routed database
====================================================================

Route 2 took the fixes of route 1 (placement density 0.50, chains ordered by clock net within
each strip) and ran the committed flow from the frozen floorplan to a routed database, the GDS
and the sign-off run. Detailed routing ran on 12 threads and stopped after its second pass, as the
first full pass allows.

.. image:: route-2.png

Placement and clock tree
------------------------

The cells now fill the rows east of banks S and T as well as the centre band. Hold repair after
the tree inserted 5,248 buffers (6,179 in route 1), and 184 more after global routing. Standard
cells (taps excluded) went from 62,645 after detailed placement to 69,328 after the tree and 69,800
after global routing, with 9,173.8 um2 of cell area.

::

   4_1_cts            ss setup worst slack      9.7 ps   ff hold worst slack      7.5 ps
   5_1_global_route   ss setup worst slack      5.6 ps   ff hold worst slack     14.9 ps

Global routing had no overflow on any layer (M2 44.3%, M3 41.7%, M4 33.5% used), with 934,711 um
of wire against 875,001 um in route 1.

.. image:: route-2-congestion.png

Detailed routing
----------------

::

   pass 0   32,018 violations   23.6 min on 12 threads
