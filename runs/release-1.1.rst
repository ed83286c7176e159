Release 1.1 builds
==================

Release 1.1 takes release 1.0's block through the recovery flow of ``runs/recovery-1.1.rst``:
placement repair with buffers up to BUFx8, BUFx12f register leaves, SRAM clocks one tree stage
earlier, a threshold-voltage swap-back in the final ECO, and, since the flow alone missed the
power target, clock gates for the two row registers of the MAC array, with the clock-tree stage
changed to keep the tree's depth and mean. The build of ``052de45`` met the power and area
targets and passed sign-off, but its ``core_clk`` means moved by 7.4 to 8.5 ps and the residual
stream inputs lost hold margin. From ``f30b8fb`` on, the rerouting ECO trims the ``core_clk``
mean on the extracted tree and restores release 1.0's hold margin at every input port. The
release 1.1 build, one ``make signoff`` of commit ``7f36525`` from a clean checkout, meets every
target of 1.1 and passes every own check. It repeats the build of ``7c48a45`` to the byte, and
``--release`` passed on that build (below).

Release 1.1 build
-----------------

``make signoff`` of commit ``7f36525`` in a clean checkout, with ``build`` linked to an empty
folder and nothing else run on that folder, ended::

   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   RESET CHECK PASS
   slvt share: 1992 of 67297 logic cells are SLVT (3.0%, limit 32%); LVT 4602, RVT 60703
   pass  utilization of cells and macros 54.5% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (145 s)
   IDLE POWER PASS
   clock report: PASS
   view check: PASS
   own checks passed
   make signoff exit 0 after 19647 s

(ten of its lines). Its idle-power check measured 17.410 mW on the workload and 0.857 mW at
idle (4.92%).

Each own check also ran its bad input, and each failed as it must. The build took 327.5
minutes. Against the build of ``7c48a45`` below, its synthesised netlist, final DEF, final
netlist, the lines of both ECO stages, the seven hand-off views and the layout picture are the
same byte for byte, and its SPEF differs only in the date line. The two commits differ only in
``scripts/power_breakdown.py``, which no build stage reads, and in records and documents. Every figure of
its sign-off report equals that of the build of ``7c48a45`` (``runs/signoff.csv``) but two: the
RTL simulation's run time, and the mutant score, which moves between runs (27 of 30 caught
here, 26 of 30 there, and 16 of 20 in control in both). ``signoff run --release`` was not run
again on this build; it passed on the build of ``7c48a45``, whose results this build repeats.

Build of 7c48a45 and its ``--release`` run
------------------------------------------

``make signoff`` of commit ``7c48a45`` in a clean checkout, with ``build`` linked to an empty
folder, ended::

   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   RESET CHECK PASS
   slvt share: 1992 of 67297 logic cells are SLVT (3.0%, limit 32%); LVT 4602, RVT 60703
   pass  utilization of cells and macros 54.5% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (166 s)
   IDLE POWER FAIL
   clock report: PASS
   view check: PASS
   own checks failed: power-check
   make signoff exit 2 after 19696 s

The idle-power check failed because Verilator did not finish building its bench: while the
check ran, the power breakdown of ``runs/power-1.1.rst`` was started from another checkout on
the same build folder, and both built the bench in ``build/idle-power/sim`` at once. The
breakdown was stopped. The check has no fault in it, but this build is not one ``make signoff``
that passed every own check. ``make power-check``, run alone in the same checkout and build
folder after ``make signoff`` had ended, took 876 s and ended::

   idle power: window      from ns      to ns   cycles  cells mW  macros mW  total mW  unannotated
   idle power: load         3499.6   347689.6   344190    17.410      3.690    21.100        0.00%
   idle power: idle       347989.6   352789.6     4800     0.857      0.773     1.630        0.00%
   idle power: idle standard-cell power is 4.92% of the workload's (limit 15%)
   IDLE POWER PASS
   idle power: the busy window failed the limit, as it must

These are the figures of the build before, to the last digit. Every other own check also ran
its bad input in ``make signoff``, and each failed as it must; the idle-power check's bad input
ran in the second run. ``scripts/power_breakdown.py`` now builds its simulation in a folder of
its own, ``build/power-breakdown/sim``, and so changed it wrote ``runs/power-1.1.rst`` again from
this build's database, the same byte for byte.

``make signoff`` took 19,696 s (328.3 minutes). This machine ran the flow more than twice as
slowly as the machines of the builds before: detailed routing took 61.8 minutes against 24.1
for release 1.0, on the same 14 threads, and the rerouting ECO 76.4 minutes. A CI rehearsal ran
beside its first 32 minutes. The parts, from the stage logs: scan insertion to the clock trees
14.1 minutes, global routing and its repair 42.9, detailed routing 61.8, the rerouting ECO 76.4,
fill, parasitics, threshold-voltage ECO, GDS and views 34.1, the sign-off run 69.6, and
synthesis and the own checks together 29.4.

``signoff run signoff/nice.toml --release -j 8`` then ran in the same checkout and build folder,
with ``runs/signoff.csv`` as ``--record`` had written it and committed (``a399284``), beside the
second idle-power run and the power breakdown. It took 4,506 s and ended::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1232 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
         control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nice: 30 passed; not applicable: frozen, antenna, levels, faults

(three of its lines, with the mutant items' text from its report). Nothing is listed in
``signoff/pending``.

The build before it reran the stages from the rerouting ECO on, in a copy of the build folder
of ``052de45``, with the flow of ``f30b8fb`` (the copied ECO script differed from it in one
comment). Its sign-off run failed only ``rebuilt``, since that checkout still held the views of
``052de45``, and every own check passed. Commit ``18eec20`` holds the views that it wrote.
The release build repeated it: the same rerouting and threshold-voltage ECO lines, the views
byte for byte (the sign-off ``rebuilt`` check against the views of ``18eec20``), the same
layout picture byte for byte, and the same sign-off figures (``runs/signoff.csv``).

A clean build of ``18eec20`` came between the two. It was cut off during its sign-off run when
its machine was stopped, and its build folder was lost with the machine. Up to then its
rerouting and threshold-voltage ECO lines, its final DEF and netlist and its views equalled
those of the build before, and every sign-off check that had ended had passed. Commit
``7c48a45`` changes only ``scripts/power_breakdown.py``, which no build stage reads.

.. image:: release-1.1.png

The picture was drawn by ``scripts/layout_picture.py`` from the release build's final database.

The rerouting ECO read the routed database's extraction ahead of the constraints. The
``core_clk`` mean stood at 300.0 ps at SS and 208.4 ps at FF against release 1.0's 307.0 and
216.6 ps, and the ECO timed each pair of port buffer and root pad::

   eco: port buffer BUFx16f_ASAP7_75t_SL, root pad BUFx12f_ASAP7_75t_SL: core_clk mean 312.9 ps at SS and 216.8 ps at FF
   eco: port buffer BUFx12f_ASAP7_75t_SL, root pad BUFx12f_ASAP7_75t_SL: core_clk mean 310.8 ps at SS and 215.3 ps at FF
   eco: port buffer BUFx6f_ASAP7_75t_SL, root pad BUFx12f_ASAP7_75t_SL: core_clk mean 310.8 ps at SS and 214.3 ps at FF
   eco: port buffer BUFx4f_ASAP7_75t_SL, root pad BUFx12f_ASAP7_75t_SL: core_clk mean 314.4 ps at SS and 215.6 ps at FF
   eco: port buffer BUFx6f_ASAP7_75t_SL and root pad BUFx12f_ASAP7_75t_SL stay, core_clk mean 3.8 ps off its targets

(four of its twelve lines). Sign-off then measured 311.3, 247.4 and 215.0 ps at SS, TT and FF,
0.5 ps later at SS and 0.7 ps later at FF than the ECO's figure for the pair that it kept. No
stage added less than 12.8 ps at SS, so the SS mean lies 4.3 ps after 1.0's, within the 5 ps of
the target. The same ECO found 287 register inputs that input ports reached under 1.0's hold
margin of their interface plus 2 ps, and gave them 607 BUFx2 delay buffers in three rounds::

   eco: port hold round 0, 285 register inputs delayed, 285 buffers
   eco: port hold round 1, 258 register inputs delayed, 543 buffers
   eco: port hold round 2, 64 register inputs delayed, 607 buffers

It also split the five slow clock leaves of the build before, added 39 hold buffers and routed
the block again. The threshold-voltage ECO then ended at 10.9 ps of setup at SS with the SRAM
checks raised::

   eco: threshold 80 ps, 27008 cells slowed, 1231 taken back, setup 11.6 ps at SS
   eco: threshold 60 ps, 15085 cells slowed, 4597 taken back, setup 10.0 ps at SS
   eco: threshold 35 ps, 5370 cells slowed, 5368 taken back, setup 10.0 ps at SS
   eco: threshold 25 ps, 5559 cells slowed, 5558 taken back, setup 10.0 ps at SS
   eco: floor round 0, 1 endpoints under 10 ps, setup 10.9 ps at SS

(the 45 ps line is left out). It swapped 80,004 cells in all. The trim made the stage run for
2,554 s, against about 1,500 s before, since each of the four port buffers costs one reading of
the SPEF.

Release 1.0 against 1.1
-----------------------

The 1.1 figures are the release build's, the same in the builds of ``7f36525`` and ``7c48a45``
but for the run time, which is that of ``7f36525``. The breakdown of ``runs/power-1.1.rst`` was taken from
its final database, and the port hold figures from its ``make view-check``.

=============================================  ====================  ====================  ====================
Figure                                         Release 1.0           build of 052de45      Release 1.1 build
=============================================  ====================  ====================  ====================
placed cells                                   68,844                66,687                67,297
hold buffers                                   6,251                 4,701                 5,310
cell area (um2)                                9,138.66              8,734.94              8,779.42
utilization                                    55.5%                 54.3%                 54.5%
standard cells on the workload, sign-off (mW)  19.83                 17.50                 17.52
clock network, sequential, combinational (mW)  4.49, 6.60, 8.75      3.59, 5.86, 8.06      3.60, 5.86, 8.06
register clock pins, breakdown at TT (mW)      4.523                 3.829                 3.829
standard cells, breakdown at TT (mW)           19.773                17.444                17.457
idle-power check, workload and idle (mW)       19.810, 1.117         17.410, 0.857         17.410, 0.857
setup, SS, extracted (ps)                      +20.5                 +12.5                 +10.9
hold, FF and SS (ps)                           +5.3, +16.6           +6.9, +20.2           +8.8, +32.5
latest core_clk register, SS (ps)              373.9                 368.9                 381.0
core_clk mean arrival, SS, TT, FF (ps)         307.0, 246.7, 216.6   299.6, 238.7, 208.1   311.3, 247.4, 215.0
apb_pclk mean arrival, SS, TT, FF (ps)         122.3, 91.9, 76.2     119.4, 89.5, 74.1     119.5, 89.6, 74.2
port registers from their mean, SS (ps)        10.8                  18.0                  18.5
residual stream input hold, SS and FF (ps)     92.7, 33.7            52.5, 11.6            112.4, 39.2
clock-pin slew, TT (ps)                        46.8                  52.0                  54.1
SLVT share of cells                            22.9%                 3.0%                  3.0%
static IR drop, worse rail                     0.657%                0.758%                0.771%
make signoff, clean build (minutes)            128.5                 157.6                 327.5
=============================================  ====================  ====================  ====================

Hold at the ports, release 1.1 build against 1.0, at SS and FF without the port drivers
(``make view-check``):

=========================  ==============  ==============
Ports                      Release 1.0     Release 1.1
=========================  ==============  ==============
residual stream inputs     92.7, 33.7      112.4, 39.2
``s_axis_tready``          114.1, 46.6     122.9, 52.5
``m_axis_tready``          68.3, 15.5      104.5, 29.7
whitening stream outputs   114.2, 55.9     134.8, 64.8
APB inputs                 40.1, 14.2      72.3, 27.0
APB outputs                94.5, 44.3      116.1, 51.9
``scan_in[7:0]``           12.4, 3.4       28.0, 6.3
``scan_out[7:0]``          144.5, 73.4     172.1, 84.3
``scan_in[8]``             78.9, 39.4      103.2, 59.0
``scan_out[8]``            207.7, 107.8    290.7, 139.9
=========================  ==============  ==============

Verdicts
--------

* Power: met. Sign-off gives 17.52 mW of standard cells against at most 18.24 mW (11.7% below
  1.0), and the idle-power check 17.410 mW against at most 18.225 mW (12.1% below).
  Idle is 4.92% of the workload. Against the build of ``052de45``, the breakdown at TT
  rose by 0.013 mW: the hold buffers from 0.195 to 0.199 mW with the 607 delay buffers behind
  the input ports, and the clock tree buffers from 3.564 to 3.574 mW with the root pad.
* Area: met, 8,779.42 um2 against at most 8,864 (3.9% below 1.0). The delay buffers behind the
  input ports add 44.3 um2.
* Drop-in: met. The ``core_clk`` means lie 4.3 ps after 1.0's at SS, 0.7 ps after at TT and
  1.6 ps before at FF, and the ``apb_pclk`` means 2.0 to 2.8 ps before. The ``core_clk`` port
  buffer is now a BUFx6f, so the clock pin's capacitance in the models falls from 2.875 to
  1.731 fF at SS.
* Port hold: met. Every port keeps at least 1.0's margin at SS and FF (table above).
* Insertion 381.0 ps, port registers within 18.5 ps of their mean and SLVT share 3.0%: met.
* Setup +10.9 ps at SS, above the repair stage's floor of 10 ps. Hold +8.8 ps at FF in both
  modes.
* Sign-off: met. One ``make signoff`` of ``7f36525`` gave SIGNOFF PASS, 29 passed, and passed
  every own check. ``--release`` gave SIGNOFF PASS, 30 passed, on the build of ``7c48a45``,
  which this build repeats to the byte. In that earlier build's ``make signoff`` the idle-power
  check had failed when a second run built the same simulation folder at once; it passed when
  run again alone.

Not run
-------

* The sign-off DRC ran on 76 of the die's 378 windows, and 44,695 markers in 17 rules that
  stock blocks also break were not judged.
* Every SRAM figure is an estimate: the SRAM has a typical-only timing and power view.
* ``signoff run signoff/nice.toml --release`` was not run again on the build of ``7f36525``:
  it ran on the build of ``7c48a45``, whose results that build repeats.
* Scan reordering and gating of the sequencer's write data, two of the candidate ideas of the
  recovery, were not tried.

Earlier builds
--------------

Build of 052de45
~~~~~~~~~~~~~~~~

``make signoff`` of commit ``052de45`` in a clean checkout, with ``build`` linked to an empty
folder, ended::

   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slvt share: 2004 of 66687 logic cells are SLVT (3.0%, limit 32%); LVT 4576, RVT 60107
   pass  utilization of cells and macros 54.3% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (141 s)
   IDLE POWER PASS
   clock report: PASS
   view check: PASS
   own checks passed
   make signoff exit 0 after 9455 s

Each own check also ran its bad input, and each failed as it must. The 157.6 minutes include
the sign-off run of the build before it, which ran beside this one's first stages.

The build before it, of ``6f3939c``, ran the same flow on the same sources and ended::

   SIGNOFF FAIL nice (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   slvt share: 2004 of 66687 logic cells are SLVT (3.0%, limit 32%); LVT 4576, RVT 60107
   pass  utilization of cells and macros 54.3% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (91 s)
   IDLE POWER PASS
   clock report: PASS
   view check: PASS
   own checks passed

Its one failure was ``rebuilt``: the committed timing models were the candidate's. Commit
``052de45`` holds the models that it wrote and nothing else new, and the release build
repeated it exactly: the same rerouting and threshold-voltage ECO lines, the same final DEF and
views byte for byte, and the same sign-off figures.

.. image:: release-1.1-052de45.png

The picture was drawn by ``scripts/layout_picture.py`` from the final database of ``6f3939c``.

The rerouting ECO split five clock leaves whose extracted edges at SS were 60.1 to 88.7 ps, added
37 hold buffers and routed the block again. The threshold-voltage ECO then ended at 12.5 ps of
setup at SS with the SRAM checks raised::

   eco: threshold 80 ps, 27032 cells slowed, 1291 taken back, setup 11.5 ps at SS
   eco: threshold 60 ps, 15125 cells slowed, 4629 taken back, setup 12.5 ps at SS
   eco: threshold 45 ps, 5174 cells slowed, 5105 taken back, setup 12.5 ps at SS
   eco: threshold 35 ps, 5390 cells slowed, 5389 taken back, setup 12.5 ps at SS
   eco: threshold 25 ps, 5566 cells slowed, 5565 taken back, setup 12.5 ps at SS

Its verdicts, beside power and area (met, in the table above):

* Drop-in: missed. The ``core_clk`` means lay 7.4, 8.0 and 8.5 ps before 1.0's at SS, TT and FF.
  The clock-tree stage padded the root to a target taken from the candidate, whose mean fell by
  29.1 ps at SS from the clock-tree estimate to sign-off. This build's fell by 35.5 ps, and at FF
  it rose by 9.4 ps against the candidate's 15.7 ps, so the estimate's offset was not the
  candidate's. The cause of the difference was not found; the rerouting ECO now measures the
  mean on the extracted tree instead. The ``apb_pclk`` means moved by 2.1 to 2.9 ps.
* Port hold: missed at the residual stream inputs, 52.5 ps at SS and 11.6 ps at FF against 1.0's
  92.7 and 33.7 ps. At FF the worst of them, ``s_axis_tdata[124]``, is captured by
  ``u_stream_in/re_write_data[124]``, clocked at 214.2 ps, 21.5 ps after the register that the
  port budget counts from (192.7 ps). That branch passes ``delaybuf_12_core_clk``, a delay buffer
  of the tree builder, and the data path holds the port buffer and three hold buffers, 50.4 ps.
  266 of the 267 residual stream inputs were under 33.7 ps at FF. This record first gave 9.6 ps
  of setup at SS at these ports. Timed again on that build's final database at SS alone, with
  the port drivers, the worst of them, ``s_axis_tvalid``, has 209.8 ps, and the data inputs
  303 ps or more.
* Insertion 368.9 ps, port registers within 18.0 ps of their mean, SLVT share 3.0%, setup
  +12.5 ps at SS and hold +6.9 ps at FF: met.

The ``--release`` run was not made for it.

First clean build
~~~~~~~~~~~~~~~~~

``make signoff`` of commit ``6856c94`` in a clean checkout, with ``build`` linked to an empty
folder, ran for 9,934 s (165.6 minutes, beside other runs on the machine) and ended::

   SIGNOFF FAIL nice (not signed off): 26 passed; failed: slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
   own checks failed: view-check

Each failure and its cause:

* ``slack``: hold at FF in both modes, -19.7 ps from ``u_sequencer/bank_write_data[178]`` to the
  scan input of ``bank_write_data[184]``, four endpoints. The rerouting ECO split two
  ``u_sequencer`` leaves whose extracted edges at SS were 57.3 and 55.7 ps, over its 55 ps
  limit. A split moves half of a leaf's sinks earlier, and after the second route the shift
  paths into them missed hold by up to 29 ps, which the threshold-voltage ECO could only bring to
  -19.7 ps. Fix (``0431002``): the ECO splits a leaf only over 60 ps at SS, which bounds the
  specification's 60 ps at TT.
* ``electrical``: 24 pins at SS up to 351.9 ps against the 320 ps slew limit, at inputs fed over
  long wires by drivers that the swap-back had slowed. The swap-back checked the setup and hold
  of each swapped cell but not the edge at its loads. Fix (``3aebb8c``): a swap is taken back
  when any load sees an edge within 20 ps of the limit.
* ``rebuilt``: the committed views were still release 1.0's. The views of a changed block are
  committed after the build that makes them (``make commit-views``).
* view check: the SS model's clock-to-output on ``m_axis_tdata[19]`` differed from the block's
  by 5.44 ps, over the 5 ps allowed, after the swap-back had made the output port buffers RVT.
  Fix (``6c64640``): cells on a net with a block pin keep their flavor.

The ECO also ended at 6.7 ps of setup at SS, under the repair stage's floor of 10 ps, although
every swapped cell had kept its own pins above it. A swap also moves other paths, through the
load on its drivers and through the clock pins of the flops on a leaf. Fix (``e6f4aa7``): up to
four rounds speed up every path under the floor.

A second clean build of ``0431002`` was stopped in detailed routing when the slew failure was
found, since it carried the same ECO.

The first build's figures, for the parts that its failures leave valid:

========================================  ===================  ===================
Figure                                    Release 1.0          First 1.1 build
========================================  ===================  ===================
placed cells                              68,844               67,823
cell area (um2)                           9,138.66             8,818.19
utilization                               55.5%                54.9%
SLVT share of cells                       22.9%                4.4%
power on the workload, sign-off, TT (mW)  41.66                40.30
of which standard cells (mW)              19.83                18.48
clock network, sequential, combinational  4.49, 6.60, 8.75     4.10, 6.34, 8.03
idle-power check, workload and idle (mW)  19.810, 1.117        18.410, 0.877
core_clk mean arrival, SS, TT, FF (ps)    307.0, 246.7, 216.6  306.0, 245.8, 215.7
apb_pclk mean arrival, SS, TT, FF (ps)    122.3, 91.9, 76.2    119.8, 89.8, 74.3
port-register skew, sign-off (ps)         29.6                 29.3
clock-pin slew, TT (ps)                   46.8                 49.9
static IR drop, worse rail                0.657%               0.658%
========================================  ===================  ===================

Power and area of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area target (at most 8,864 um2) was met by the first build with 46 um2 to spare. The power
target was not: sign-off gave 18.48 mW of standard cells against at most 18.24 mW, 6.8% below
1.0, and the idle-power check 18.410 mW against at most 18.225 mW, 7.1% below 1.0. The
clock network lost 0.39 mW, the registers 0.26 mW and the logic 0.72 mW. What is left lies in
the register clock pins (4.5 mW in 1.0), which only clock gating can take, and in the swap-back's
last three rounds, which took back almost every swap, since all the cells of a path with 25 to
45 ps of slack were slowed at once.

Candidate build
~~~~~~~~~~~~~~~

The candidate reuses the first build's databases up to detailed routing, whose inputs are the same
at the fixed flow, and runs the rerouting ECO, fill, the threshold-voltage ECO, the GDS, the views
and sign-off again. Its rerouting ECO found no slow leaf, no slew miss and no hold miss, and
passed the routed database on. Its first sign-off run, at ``6047f98``, failed routing, DRC and
LVS: 676 to 4,644 corner-spacing markers per layer on M2 to M4, and five M2 wires in the database
that the GDS lacked. It was the first build whose rerouting ECO had nothing to do, and that ECO
wrote the database after extracting it, which sign-off warns drops the router's patches. The ECO
now copies the routed database unchanged (``cd5812d``). Every other check of that run passed,
the view check and every own check among them, and the candidate was built again from the
routed database at ``cd5812d``:

.. image:: release-1.1-candidate.png

The picture was drawn by ``scripts/layout_picture.py`` from the candidate's final database.

``make signoff`` at ``cd5812d`` on that build folder ran the GDS, sign-off and the own checks::

   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   slvt share: 2821 of 67811 logic cells are SLVT (4.2%, limit 32%); LVT 3791, RVT 61199
   pass  utilization of cells and macros 54.6% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (97 s)
   idle power: idle standard-cell power is 4.76% of the workload's (limit 15%)
   clock report: PASS
   view check: PASS
   own checks passed

Each own check also ran its bad input, and each failed as it must. ``make signoff`` took 2,682 s
on this folder, since every stage up to the GDS was already built.

The sign-off DRC ran on 76 of the die's 378 windows, as for 1.0, and 44,462 markers in 19 rules
that stock blocks also break were not judged.

The ECO slowed 74,980 cells by one flavor in total and then sped up the two paths left under the
setup floor::

   eco: threshold 80 ps, 25908 cells slowed, 2041 taken back, setup 10.8 ps at SS
   eco: threshold 60 ps, 14538 cells slowed, 3855 taken back, setup 5.2 ps at SS
   eco: threshold 45 ps, 4421 cells slowed, 4324 taken back, setup 5.5 ps at SS
   eco: threshold 35 ps, 4787 cells slowed, 4763 taken back, setup -2.1 ps at SS
   eco: threshold 25 ps, 5163 cells slowed, 5162 taken back, setup -2.1 ps at SS
   eco: floor round 0, 2 endpoints under 10 ps, setup 10.1 ps at SS

The setup figures in these lines include the SRAM checks raised by half.

Release 1.0 against the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ====================  ====================
Figure                                         Release 1.0           1.1 candidate
=============================================  ====================  ====================
placed cells                                   68,844                67,811
hold buffers                                   6,251                 5,251
cell area (um2)                                9,138.66              8,816.93
utilization                                    55.5%                 54.9%
standard cells on the workload, sign-off (mW)  19.83                 18.42
clock network, sequential, combinational (mW)  4.49, 6.60, 8.75      4.04, 6.34, 8.03
standard cells, breakdown at TT (mW)           19.773                18.358
idle-power check, workload and idle (mW)       19.810, 1.117         18.410, 0.877
setup, SS, extracted (ps)                      +20.5                 +10.1
hold, FF and SS (ps)                           +5.3, +16.6           +8.6, +36.3
latest core_clk register, SS (ps)              373.9                 376.5
core_clk mean arrival, SS, TT, FF (ps)         307.0, 246.7, 216.6   305.6, 245.4, 215.2
apb_pclk mean arrival, SS, TT, FF (ps)         122.3, 91.9, 76.2     119.9, 89.9, 74.4
port registers from their mean, SS (ps)        10.8                  9.2
clock-pin slew, TT (ps)                        46.8                  51.0
SLVT share of cells                            22.9%                 4.2%
static IR drop, worse rail                     0.657%                0.659%
=============================================  ====================  ====================
