Placement 2: LANES = 2, pipelined RTL
=====================================

After placement 1 each lane's complex part was rebuilt as radix-4 Booth rows reduced by 4:2
compressors over two stages, with the complex combine folded into the rows' signs, the smoother's
shift and add were given their own stages, and the output, sequencer and APB paths were shortened
(RTL changes in this commit; the specification's schedule section gives the lane stages). LANES was set to 2 from the first
synthesis. The same flow then ran from synthesis to detailed placement, with ideal clocks and no
timing repair beyond ``repair_design``.

.. image:: place-2.png

Synthesis gave 60,097 cells (16,548 um2 with the six SRAMs), 28.4% of them SLVT. The core is
198.7 x 167.4 um (die 209.5 x 178.2 um), from 52% utilization at an aspect of 1.2. The report's
summary lines::

   ss setup worst slack     48.1 ps  total negative slack        0.0 ps
   ff hold  worst slack     -6.3 ps  total negative slack       -9.4 ps
   ss hold  worst slack     14.0 ps  total negative slack        0.0 ps
   ff setup worst slack    361.0 ps  total negative slack        0.0 ps

The worst setup path now runs inside the smoother, from a registered input word through a
buffered fan-out of 10 to a difference register, with 48 ps to spare. Placed setup at SS therefore
meets the period with scan flops and clock gates in, against -1,262 ps in placement 1.

The detailed placement stage releases the case analysis on ``scan_en`` and ``scan_mode`` before
buffering, so that repair builds a buffer tree for the 7,078 scan-enable pins; the timing report
holds them at 0 again. Placed cell area is 8,454.7 um2. The floorplan check
(``scripts/check_floorplan.py``) passed on this database: utilization of
cells and macros 53.5%, every macro in its drawn orientation and flush with its core edge, pin
edge channels of 40.03 um where two face each other and 58.94 um elsewhere.

Not yet done: the clock tree, hold repair (FF hold is -6.3 ps before the tree), routing and the
global-route congestion map that DR-8 asks for.
