RTL freeze
==========

The RTL is frozen at LANES = 2 with the sources committed with this record. From here on a
change to the RTL needs a reason from a report, a review or a failing test, and CI runs coverage
on every landing (it has done so since the first testbench).

The outline comes from the synthesized netlist after the scan swap (``build/flow/logs/2_2_floorplan.log``)::

   standard cells 7958.6 um2, macros 9336.6 um2
   core 198.720 x 167.400 um, die 209.520 x 178.200 um

=================================  ===============
Quantity                           Value
=================================  ===============
Standard cells with scan           7,958.6 um2
Six SRAMs                          9,336.6 um2
Core area at 52% utilization       33,260 um2
Core, 1.2:1, whole rows and sites  198.72 x 167.40 um (33,266 um2)
Die, 5.4 um margin                 209.52 x 178.20 um (37,337 um2)
=================================  ===============

``flow/config.mk`` sets ``CORE_SIZE = 198.72 167.40``, and route 2 was floorplanned at it. The
floorplan is the same as before the freeze, because the synthesized area has not changed.
