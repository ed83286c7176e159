Route 5: SRAM clocks on their own buffers, hold margin before routing, leaf split in the ECO
===========================================================================================

Route 5 rebuilt the block from an empty build folder at commit ``2768fc1``, with two changes from
reading route 4's routed database and logs, and then ran the rerouting ECO with a third change,
at commit ``3804fb0``, after a sign-off clock check on the routed database found a new slow leaf.

.. image:: route-5.png

Diagnosis of route 4
--------------------

*Clock-pin slew.* Route 4's three clock pins over 60 ps at TT (63.4 ps) were read data registers
of bank R on the leaf ``clknet_leaf_3_u_bank_r/bank_clk``. The tree step had hung bank R's SRAM
clock pin on that leaf, the register leaf driven nearest to the pin, and the branch to the pin
ran about 35 um from the leaf's buffer. The SRAM pin itself saw 86.7 ps at SS. The step kept such
a leaf whole, because a split puts a buffer stage ahead of the SRAM, so the split of slow leaves
left this one alone.

*Hold after detailed routing.* Route 4's repair stage repaired hold on global routes with a margin
of 8 ps and left no input under 7.9 ps there. After detailed routing, 30 inputs read under 5 ps of
hold slack, down to -0.5 ps, so detailed routing took up to 8.4 ps from them. The two negative
inputs started the rerouting ECO, whose complete second detailed route took 98 minutes.

Changes before routing
----------------------

*Clock tree.* Each SRAM clock pin gets a BUFx16f of its own, placed beside the buffer of the
register leaf that is driven nearest to the pin and fed from the same net as that buffer. The SRAM
keeps the depth of the leaf's registers, and the leaf keeps only registers, so the split of slow
leaves now reaches it (``flow/clock_tree.tcl``).

*Hold margin.* The repair stage on global routes repairs hold with a margin of 15 ps and repeats
until every input has at least 12 ps of hold slack at SS and FF. The SRAM's hold time, which the
flow's repairs raise, is raised by 36% instead of 50%, so the SRAM keeps the 83 ps that it had
(50 x 1.5 + 8 = 50 x 1.36 + 15) (``flow/route_repair.tcl``).

*Router threads.* Detailed routing runs on 14 pinned threads instead of 10. Route 4's router
peaked at 28 GB on 10 threads, so no other router runs beside it.

Clock tree and global routing
-----------------------------

The tree step put the six SRAM clock pins on their own buffers, 34.7 to 45.0 um from the pins,
and split nine slow register leaves. Its placement estimate put the latest ``core_clk`` register
at 364.0 ps, and hold repair inserted 3,517 buffers. The estimates after each stage, with the SRAM
checks raised:

=========================  ==========  ===========  ===========
Stage                      Setup, SS   Hold, FF     Hold, SS
=========================  ==========  ===========  ===========
Clock tree                 -6.8 ps     +5.6 ps      +11.7 ps
Global routing             +19.5 ps    +8.0 ps      +31.0 ps
=========================  ==========  ===========  ===========

The repair stage routed again and needed two rounds::

   repair: round 0, 32 slew violations, setup -57.8 ps, hold 25.8 ps at SS and -8.1 ps at FF
   repair: round 1, 0 slew violations, setup 18.5 ps, hold 35.9 ps at SS and 13.1 ps at FF

Global routing had no overflow on any layer (33.9% of the resources used).

.. image:: route-5-congestion.png

Detailed routing
----------------

::

   pass 0   22,027 violations
   pass 1    3,628 violations
   pass 2    2,771 violations
   pass 3      109 violations
   pass 4        4 violations
   pass 5        0 violations

The router took 31 minutes on 14 threads with a peak of 29.8 GB. The extracted routed database
read, with the scan controls free::

   worst slack max 16.4
   worst slack min 5.2

No input missed hold and no driver was over the slew limit, so route 4's ECO conditions would
have passed the database on. The 15 ps margin left 5.2 ps after routing, where route 4's 8 ps
margin had left -0.5 ps.

Clock-pin slew on the routed database
-------------------------------------

``signoff run --only clocks`` on the final database built from it passed every item but one::

   OPEN  clocks       14 of 16 items passed, 542 s
         fail slew/func/TT: 70.429 ps (at most 60), u_sequencer/bank_write_data[100]$_DFFE_PP_/CLK;
              11 of 7183 pins over

Bank R's registers were no longer among them. The ten worst pins were write data registers of
the sequencer on one leaf, ``clknet_leaf_16_u_sequencer/seq_clk`` (30 sinks, 12.7 by 51.0 um),
and the eleventh was ``u_core_reset/copy[3]`` at 60.6 ps on a split leaf of three reset copies
spread over 88 um. At SS, the placement estimate of the tree step had put the sequencer leaf at
46.1 ps, under the split limit of 60 ps, and the routed leaf read 73.5 ps. Over the 48 register
leaves estimated over 30 ps, the median ratio of the routed edge at SS to its estimate was 1.01
and the next highest 1.22, so this leaf (1.59) was an outlier. Its wire capacitance agreed with the estimate (16.1 against
16.7 fF) and its buffer's own output edge was 31.4 ps, so the resistance of the routed wire up to
its far registers, 29 um from the buffer, made the difference. How the router came to that
topology was not traced.

Rerouting ECO with a leaf split
-------------------------------

The ECO stage (``flow/eco_route.tcl``) now also splits every register leaf whose extracted edge
at SS exceeds 55 ps, 5 ps under the specification's limit at TT, since a leaf's edge is set by its
wire and is only a few ps faster at TT. The sinks are halved along the longer side of their box.
The second half moves to a copy of the leaf's buffer fed from the same net, so no register gains
a buffer stage, and each buffer moves to the centre of its half. The stage then repairs hold as
before and routes every net again::

   eco: leaf clksplit_net_132661, 3 sinks, 73.6 ps
   eco: leaf clksplit_net_162664, 6 sinks, 55.7 ps
   eco: leaf clknet_leaf_16_u_sequencer/seq_clk, 30 sinks, 73.5 ps
   eco: 0 pins over the slew limit, 0 drivers more than 20 ps over it, 0 inputs missing hold, 3 slow clock leaves

The new clock edges moved hold under the ECO's margin of 5 ps at six scan inputs (five write data
registers of the sequencer and one reset copy) and at one write data input of bank T. The stage
put eight BUFx2 delay buffers next to them, two of them at bank T's input in two rounds. Legalization placed 14 cells. The router then ran::

   pass 0   21,267 violations
   pass 1    3,840 violations
   pass 2    2,765 violations
   pass 3      103 violations
   pass 4        3 violations
   pass 5        3 violations
   pass 6        0 violations

It took 31 minutes on 14 threads with a peak of 32.3 GB. The final stage's extracted report read::

   ss setup worst slack     20.5 ps  total negative slack        0.0 ps
   ff hold  worst slack      6.5 ps  total negative slack        0.0 ps
   ss hold  worst slack     23.4 ps  total negative slack        0.0 ps
   ff setup worst slack    296.2 ps  total negative slack        0.0 ps

and the threshold-voltage ECO made no swap. ``signoff run --only clocks`` on the new final database
then failed only on the pending row for the clock-pin slew, under which nothing failed any more,
and the row was removed.

Sign-off run
------------

``make commit-views`` copied the new abstract and timing models to ``views/``, and the two parts of
``make signoff`` then ran side by side on the final database of commit ``3804fb0``:
``signoff run signoff/nice.toml -j 8 --record`` and ``make own-checks``. The command's lines::

   PASS  lock, rebuilt, design, size, structure, bench, equiv, coverage, crossings, rtl, lvs,
         gatesim, placement, drc, mutants, grid, macros, parasitics, electrical, slack, corners,
         constrained, clocks, exceptions, sdc, power, routing, ir, goals
   PASS  clocks       16 of 16 items passed
         slew/func/TT: 46.83 ps (at most 60), u_sequencer/bank_write_data[89]$_DFFE_PP_/CLK;
         0 of 7183 pins over
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.02051 ns, u_sequencer/start_steps[0]$_SDFFE_PP0P_/QN to
         u_sequencer/bank_write_data[208]$_DFFE_PP_/D
         hold/func/FF: 0.005321 ns, scan_in[1] to u_re_buffer_1/ce_delayed$_SDFF_PP0_/SI
   PASS  mutants      27 of 30 caught, 16 of 20 control mutants caught
   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 36 minutes beside the own checks and wrote its figures to ``runs/signoff.csv``
with ``--record``. Nothing is left in ``signoff/pending``.

=============================  ==========================  ==========================
Figure                         Route 4                     Route 5
=============================  ==========================  ==========================
Clock-pin slew at TT           63.4 ps, 3 pins (miss)      46.8 ps, no pin over 60
Setup at SS, routed, no ECO    +16.9 ps                    +16.4 ps
Hold, routed, no ECO           -0.5 ps, 2 inputs           +5.2 ps
Setup at SS, signed off        +22.8 ps                    +20.5 ps
Hold at FF, signed off         +4.5 ps                     +5.3 ps
Hold at SS, signed off         +29.1 ps                    +16.6 ps
Slew over 320 ps               0 pins                      0 pins
Latest core_clk register, SS   388.8 ps                    373.9 ps
Port-register skew, SS         28.5 ps (sign-off)          29.6 ps (sign-off)
Power on the workload, TT      41.6 mW                     41.7 mW
IR drop, worse rail            0.66%                       0.66% (VSS)
Cells                          67,563                      68,844
Verdict                        SIGNOFF FAIL                SIGNOFF PASS
=============================  ==========================  ==========================

Hold at SS fell from 29.1 to 16.6 ps at a scan input (``scan_in[1]`` into
``u_re_buffer_1/ce_delayed``, the first flop of chain 1). Why its path lost hold against route 4
was not traced. The scan inputs of chains 0
to 7 now leave 3.4 ps of hold at FF at a port budget of 0 ps without the port driver (26.7 ps in
route 4), which the integration notes give. Setup at SS is set by the sequencer's write data
registers, now on the split leaf.

Own checks
----------

=========================  ==============================================  ======
Check                      Result                                          Fault
=========================  ==============================================  ======
Scan shift, 9 chains       887, 888 x 7 and 73 flops, all returned         fails
                           exactly
Four-state reset           no control output unknown after reset           fails
Idle power                 1.117 mW idle, 19.810 mW load, 5.64%            fails
SLVT share                 15,784 of 68,844 cells, 22.9%                   fails
Utilization and floorplan  55.5%, pins, macros, channels and chains pass   fails
Clock report               latest core_clk register 373.9 ps at SS; port   fails
                           registers within 10.8 ps of their mean and
                           15.3 ps of all registers' at SS
View check                 every arc and insertion within 0.5 ps,          fails
                           clock-to-output within 3.79 ps at SS
=========================  ==============================================  ======

Not run or not checked
----------------------

The sign-off run's DRC covered 76 of the die's 378 windows. The run was made on a build that was
brought from commit ``2768fc1`` to ``3804fb0`` by redoing the stages from the rerouting ECO on,
and not from one ``make signoff`` in an empty build folder, so it is not release 1.0.

A second build, ``make gds views`` in a clean checkout of ``3804fb0`` with an empty build folder,
took 112 minutes. It repeated every router pass count and every line of the ECO stage above, its
abstract, timing models and netlist equalled route 5's byte for byte, and ``signoff run --only
rebuilt`` on it passed 3 of 3 items. The sign-off run and the own checks were not repeated on it. The SRAM
clock pins, which the clock-pin check does not count, saw 59.6 to 86.9 ps at TT on their own nets
on the routed database before the ECO, which left those nets alone. Each pin loads 25 fF, and
the SRAM's view allows 227 ps, but it is typical only. Why the router gave the
sequencer leaf its resistive topology was not traced.
