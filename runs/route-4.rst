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
Two inputs miss hold by up to 0.5 ps, so the rerouting ECO stage ran.

Rerouting ECO
-------------

The stage put 30 buffers (BUFx2) next to the inputs with less than 5 ps of hold slack and 40 ps
of setup room, mostly scan inputs in the MAC array and the scaler and one ``matrix_post`` data
input. Legalization moved no other cell (largest move 3.6 um). With every signal wire destroyed,
the router ran on the new guides::

   pass 0   21,351 violations
   pass 1    3,809 violations
   pass 2    2,833 violations
   pass 3      123 violations
   pass 4        9 violations
   pass 5        0 violations

It took 98 minutes on 10 threads with a peak of 30 GB. Fill, extraction and the timing report of
the final stage then read:

::

   ss setup worst slack     22.8 ps  total negative slack        0.0 ps
   ff hold  worst slack      4.5 ps  total negative slack        0.0 ps
   ss hold  worst slack     29.1 ps  total negative slack        0.0 ps
   ff setup worst slack    274.5 ps  total negative slack        0.0 ps

with no slew, capacitance or fanout violator. The threshold-voltage ECO that follows found nothing
to do and made no swap.

=============================  ======================  ======================
Figure, extracted              Routed, before the ECO  After the rerouting ECO
=============================  ======================  ======================
Setup at SS                    +16.9 ps                +22.8 ps
Hold, scan controls free       -0.5 ps, 2 inputs       not measured
Hold at FF, functional         not measured            +4.5 ps
Hold at SS, functional         not measured            +29.1 ps
Slew over 320 ps               0 pins                  0 pins
Cells                          67,533                  67,563
Router markers                 0                       0
=============================  ======================  ======================

The stage's own reading before the ECO timed the scan controls free, as the flow's repairs do,
while the final report times functional mode. Sign-off judges both modes below.

Sign-off run
------------

``make gds views commit-views`` built the GDS and the hand-off views, and the two parts of ``make
signoff`` then ran side by side: ``signoff run signoff/nice.toml -j 8 --record`` and ``make
own-checks``. The command's lines::

   PASS  lock, rebuilt, design, size, structure, bench, coverage, equiv, rtl, placement,
         gatesim, grid, mutants, macros, power, parasitics, corners, lvs, drc, ir,
         exceptions, constrained, sdc, routing, goals
   FAIL  crossings    6 of 8 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_reset.copy (apb_pclk)
              to u_apb_regs.u_apb_reset_synchronizer.sync_first (core_clk)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row nice:electrical: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row nice:slack: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 63.366 ps (at most 60), u_bank_r/u_sram/rdata[247]$_DFF_P_/CLK;
              3 of 7183 pins over
   SIGNOFF FAIL nice (not signed off): 25 passed; failed: crossings, slack, electrical;
   open: clocks; not applicable: frozen, antenna, levels, faults, record

The run took 72 minutes beside the own checks and other runs. It wrote 18 figures to
``runs/signoff.csv`` with ``--record``. The crossings check failed on one configuration entry. With one reset copy, the APB reset
synchronizer's output is now the net ``copy``, and the entry still named ``u_apb_reset.sync_last``,
so the crossing into the core domain came out as unlisted. The entry now names
``u_apb_reset.copy``, and ``signoff run --only crossings`` on the same database then passed 8 of 8
items, the core reset among them under the ``reset`` scheme. Slack and electrical failed only on
their pending rows from route 3, which nothing failed under any more, and the rows are removed.
The routing check re-examined two tiles at smaller sizes and passed 6 of 6 items. The three clock
pins over 60 ps at TT are read data registers of bank R on the one leaf that also carries the
bank's SRAM clock pin (31 sinks, 7.5 by 22.2 um); the tree step keeps such a leaf whole, since a
split there delays the SRAM.

=============================  ==========================  ==========================
Figure                         Route 3 after its VT ECO    Route 4, no VT swap
=============================  ==========================  ==========================
Setup at SS                    +1.6 ps                     +22.8 ps
Hold at FF                     -3.0 ps, 1 endpoint         +4.5 ps (both modes)
Slew over 320 ps at SS         29 pins, 349 ps             0 pins
Clock-pin slew at TT           76.4 ps, 23 pins            63.4 ps, 3 pins (miss)
Latest core_clk register, SS   408.7 ps                    388.8 ps
Power on the workload, TT      40.4 mW                     41.6 mW
IR drop, VDD and VSS           0.50%, 0.50%                0.66% worst rail
=============================  ==========================  ==========================

Own checks
----------

=========================  ==============================================  ======
Check                      Result                                          Fault
=========================  ==============================================  ======
Scan shift, 9 chains       887 or 888 x 8 and 73 flops, all returned       fails
                           exactly
Four-state reset           no control output unknown after reset           fails
Idle power                 1.087 mW idle, 19.710 mW load, 5.51%            fails
SLVT share                 15,748 of 67,563 cells, 23.3%                   fails
Utilization and floorplan  55.2%, pins, macros, channels and chains pass   fails
Clock report               latest core_clk register 388.8 ps at SS; port   fails
                           registers within 16.4 ps of their mean and
                           16.9 ps of all registers' at SS
View check                 every arc within 0.5 ps, clock-to-output        fails
                           within 4.35 ps at SS, insertion exact
=========================  ==============================================  ======

The clock report no longer counts the registers of ``core_rst_n`` and ``apb_presetn`` as port
registers: design.json declares both resets asynchronous, the constraints bound them with
``set_max_delay -ignore_clock_latency``, and only a synchronizer's first stage samples them, so
that stage's clock arrival moves no port budget. On route 3's database the corrected report read
18.4 ps and 26.4 ps at SS where the old one read 30.7 and 44.7 ps. Its fault run, six buffers
ahead of one port register, fails as before.

Not run or not checked
----------------------

The sign-off run's DRC covered 76 of the die's 378 windows. The full run was not repeated after the
crossings entry was corrected, so the block has no SIGNOFF PASS from one run yet. Release 1.0,
which needs one ``make signoff`` from an empty build folder, was not cut.
