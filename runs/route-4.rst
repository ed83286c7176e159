Route 4: reset synchronizer, timing closed before routing, new clock tree
=========================================================================

Route 4 rebuilt the block from synthesis after the reset synchronizer change and with fixes for
each class of miss that route 3 left. Each fix came from reading route 3's extracted database,
its paths and its slew violators.

.. image:: route-4.png

Diagnosis of route 3
--------------------

*Setup.* Route 3's worst path before the ECO (-32.2 ps at SS) ran from ``u_scaler/out_valid`` at
(187, 101) um through ten gates of the sequencer at about (165, 30) um to
``u_sequencer/bank_r_addr[0]``, which stood at (160.6, 164.2) um. Its last gate, an AO22x1,
drove the 134 um wire up to that register with a 316 ps edge. The register's only load is an
inverter at bank R's pin edge at x = 76 um, so the placer had set it anywhere between its logic and
the pin edge. Thirteen more registers of banks R and S (addresses, chip and write enables) stood
115 to 148 um from the gates that drive them.

*Wire estimates.* The global-route estimate of route 3 was compared with the final extraction net
by net (13,935 nets that both name alike). Resistance agreed within 7% (median ratio 0.94), but
the extracted capacitance exceeded the estimate by a median of 9% to 13% on nets over 5 fF, with a
90th percentile of 26% to 31%:

=====================  ======  ================  ==============
Estimated capacitance  Nets    Median, extracted 90th percentile
                               over estimate
=====================  ======  ================  ==============
2 to 5 fF              6,712   0.98              1.22
5 to 10 fF             3,368   1.09              1.31
10 to 15 fF            2,086   1.11              1.28
15 to 25 fF            1,397   1.12              1.31
25 fF and more         372     1.13              1.26
=====================  ======  ================  ==============

The slew violators lay in that tail. ``scale_shift[1]`` was estimated at 16.0 fF and extracted at
23.9 fF, ``scale_out_commit`` 14.5 and 21.1 fF, ``out_data[188]`` 16.4 and 23.5 fF.

*Slew.* All 93 pins over 320 ps before the ECO sat on nets driven by x1 gates of synthesis (AO21x1,
AO22x1, INVx1, NOR2x1) or by scan flops, over wires from one unit to another: the output data
from the sequencer at x = 150 um to ``stream_out`` at x = 200 um, and the scaler's
``scale_shift`` and ``scale_out_commit`` from y = 100 to 118 um down to the sequencer at y = 34 um.
None of their drivers was a repair buffer, so legalization of buffers set over an SRAM did not
cause them.

*Hold.* The one hold miss (-3.0 ps at FF, ``addr_in[0]`` of bank R) had read +10.8 ps on global
routes, so it lost 14 ps to extraction. The SRAM's hold time of 50 ps is the largest in the block.

*Clocks.* The latest register on ``core_clk`` (408.7 ps at SS) sat on the MAC array's gated branch.
Its clock gate, an RVT ICGx2, took 67 ps, and two BUFx8 stages below it took 42 and 50 ps. The 23
clock pins over 60 ps at TT sat on sparse free-running leaves (the core reset copies, the APB
synchronizers, RE buffer 0) and one ``matrix_post`` leaf, whose placement estimates had stayed
under the split threshold of 85 ps at SS.

Changes
-------

*Reset synchronizer.* A complete two-flop synchronizer feeds one pipeline flop for each unit and
each handshake mask, so all copies change on the same edge (finding LR-1). The core domain enters
and leaves reset three edges after the pin. The netlist has 7,183 flops, one more than route 3.

*Placement.* After global placement, each register that drives SRAM inputs and lies more than
50 um from the gate that drives its D pin is moved next to that gate, with the inverter it drives.
The step moved 14 registers, by 115 to 148 um.

*Wire estimates.* Every stage raises the platform's signal-layer capacitance by 12%, the median
excess above.

*Clock tree.* SLVT clock gates, only BUFx16f and BUFx12 stages, and a split of every register leaf
whose slew estimate exceeds 60 ps, in two passes, undone where it would make the leaf late without
a delay buffer to take off above it. The placement estimate put the latest ``core_clk`` register
at 364.0 ps (386.5 ps in route 3).

*Repairs on global routes.* The SRAM's setup and hold times are raised by half in the flow's
repairs (25 ps more hold at its inputs). Global routing repairs slew and capacitance with a 20%
margin. A new stage (``flow/route_repair.tcl``) then routes again and repeats slew, setup and hold
repair on the new routes until they pass, because each round's legalization and rerouting moved
wires: after the global routing stage a write data register drove 31 fF with a 398 ps edge.

*Rerouting ECO.* A new stage (``flow/eco_route.tcl``) extracts the routed database and passes it
on unchanged when no driver is more than 20 ps over the slew limit, which the threshold-voltage
ECO reaches, and no input misses hold. Otherwise it buffers slew violators, puts a buffer next to
each input with less than 5 ps of hold slack and 40 ps of setup room, legalizes only the new
cells, and routes again.

Routing the touched nets again
------------------------------

Three ways of routing an ECO's nets again were tried on route 3's routed and clean database
(137 cells added or resized, 258 nets touched), each on 4 threads:

=========================================  ==================================================
Method                                     Detailed router's first pass
=========================================  ==================================================
incremental global route, wires of the     1,129,895 markers at 30% of the pass, stopped
touched nets destroyed
the same without the incremental global    1,127,009 markers at 30% of the pass, stopped
route, on the database's own guides
incremental global route, every signal     12,687 markers at 80% of the pass (route 3's own
wire destroyed                             first pass ended at 21,149); killed by the kernel
                                           for memory at 24.8 GB, with the flow's router
                                           running beside it
=========================================  ==================================================

With only the touched nets' wires destroyed, the markers grew past a million in the first
third of the pass, which a route of 258 nets cannot explain: the router appears to route every
net again against the wires still in place. The stage therefore destroys every signal wire and routes the
whole design on the new guides, which costs a complete detailed route.

Placement, clock tree and global routing
----------------------------------------

=============================  ==========  ==========
Stage                          Route 3     Route 4
=============================  ==========  ==========
Cells after placement          61,590      61,690
Cells after the tree           64,658      65,648
Cells after routing repair     65,145      67,533
Cell area after routing (um2)  8,754.4     9,039.1
Utilization                    54.4%       55.2%
=============================  ==========  ==========

Hold repair after the tree reported 3,531 buffers inserted (2,665 in route 3), with the SRAM's
hold time raised by half; where they went was not counted. The estimate after the tree read +8.3 ps setup at SS and +5.8 ps
hold at FF, with the SRAM checks raised by half.

The global routing stage ended at -32.6 ps setup at SS with 12 slew violators on its final routes,
although its second repair had left one failing endpoint: legalization and rerouting had loaded a
write data register with hold buffers over longer wires (31 fF, 398 ps edge). The repair stage
routed again and needed two rounds::

   repair: round 0, 29 slew violations, setup -20.0 ps, hold 7.6 ps at SS and -24.3 ps at FF
   repair: round 1, 0 slew violations, setup 15.5 ps, hold 31.0 ps at SS and 7.9 ps at FF

The hold figures of these lines carry the raised SRAM hold time. Global routing had no overflow.

.. image:: route-4-congestion.png

Detailed routing
----------------

::

   pass 0   21,423 violations
   pass 1    3,886 violations
   pass 2    3,026 violations
   pass 3      139 violations
   pass 4        3 violations
   pass 5        0 violations

The router finished in 97 minutes on 10 threads with a peak of 28 GB, while other runs shared
the machine.

Routed database before any ECO
------------------------------

Extracted timing of the routed database, with the scan controls free::

   worst slack max 16.9
   worst slack min -0.5
   eco: 0 pins over the slew limit, 0 drivers more than 20 ps over it, 2 inputs missing hold

The routed database meets setup at SS by 16.9 ps before any ECO (-32.2 ps in route 3) and has no
pin over the slew limit (93 in route 3). The clock report on it passes: latest ``core_clk``
register at 390.9 ps at SS, port registers within 16.7 ps of their mean at SS and 13.1 ps at FF.
Two inputs miss hold by up to 0.5 ps, so the rerouting ECO put 30 buffers at the inputs with less
than 5 ps of hold slack, mostly scan inputs of the MAC array and the scaler, and routes the block
again.
