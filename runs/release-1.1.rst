Release 1.1 builds
==================

Release 1.1 takes release 1.0's block through the recovery flow of ``runs/recovery-1.1.rst``:
placement repair with buffers up to BUFx8, BUFx12f register leaves, SRAM clocks one tree stage
earlier, and a threshold-voltage swap-back in the final ECO. Release 1.1 is not yet released.
The first clean build failed sign-off, and the flow fixes that followed were judged on a
candidate build that reused the first build's routed database. The clean ``make signoff`` of
the final commit and the ``--release`` run are still to be done.

First clean build
-----------------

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

Power and area
--------------

The area target (at most 8,864 um2) was met by the first build with 46 um2 to spare. The power
target was not: sign-off gave 18.48 mW of standard cells against at most 18.24 mW, 6.8% below
1.0, and the idle-power check 18.410 mW against at most 18.225 mW, 7.1% below 1.0. The
clock network lost 0.39 mW, the registers 0.26 mW and the logic 0.72 mW. What is left lies in
the register clock pins (4.5 mW in 1.0), which only clock gating can take, and in the swap-back's
last three rounds, which took back almost every swap, since all the cells of a path with 25 to
45 ps of slack were slowed at once.

Candidate build
---------------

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
---------------------------------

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

Verdicts
--------

* Area: met, 8,816.93 um2 against at most 8,864 (3.5% below 1.0).
* Power: missed. Sign-off gives 18.42 mW of standard cells against at most 18.24 (7.1% below
  1.0), and the idle-power check 18.410 mW against at most 18.225. Idle is 4.76% of the
  workload. This is the best figure of the two builds. What is left lies in the register clock
  pins (4.36 mW), which only clock gating of the frozen RTL can take, and in the swap-back's last
  three rounds, which took back almost every swap, since every cell of a path with 25 to 45 ps
  of slack was slowed at once.
* Drop-in: the means moved by 1.3 to 2.4 ps, within 5 ps. Insertion, port-register spread and
  SLVT share are met.
* Port hold: every port keeps 1.0's margin at SS and at FF, except the residual stream inputs at
  FF, with 33.63 ps against 33.7 ps, 0.07 ps short.
* Setup sits at the repair stage's floor of 10 ps, as the swap-back allows, against 20.5 ps in
  1.0.

Not run
-------

* ``make signoff`` of the final commit in a clean checkout with an empty build folder, and
  ``signoff run signoff/nice.toml --release``. Both are needed before 1.1 can be released.
* The breakdown's stage tables for the candidate count the first build's stages, since the
  candidate reused them.
