Release 1.1 builds
==================

Release 1.1 takes release 1.0's block through the recovery flow of ``runs/recovery-1.1.rst``:
placement repair with buffers up to BUFx8, BUFx12f register leaves, SRAM clocks one tree stage
earlier, a threshold-voltage swap-back in the final ECO, and, since the flow alone missed the
power target, clock gates for the two row registers of the MAC array, with the clock-tree stage
changed to keep the tree's depth and mean. The release 1.1 build meets the power and area
targets and passes sign-off, but its ``core_clk`` means moved by 7.4 to 8.5 ps and the residual
stream inputs lost hold margin, so it is not a drop-in replacement for 1.0 and is not released.

Release 1.1 build
-----------------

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
views byte for byte, and the same sign-off figures. Its ``make signoff`` is the release 1.1
build.

.. image:: release-1.1.png

The picture was drawn by ``scripts/layout_picture.py`` from the final database of ``6f3939c``.

The rerouting ECO split five clock leaves whose extracted edges at SS were 60.1 to 88.7 ps, added
37 hold buffers and routed the block again. The threshold-voltage ECO then ended at 12.5 ps of
setup at SS with the SRAM checks raised::

   eco: threshold 80 ps, 27032 cells slowed, 1291 taken back, setup 11.5 ps at SS
   eco: threshold 60 ps, 15125 cells slowed, 4629 taken back, setup 12.5 ps at SS
   eco: threshold 45 ps, 5174 cells slowed, 5105 taken back, setup 12.5 ps at SS
   eco: threshold 35 ps, 5390 cells slowed, 5389 taken back, setup 12.5 ps at SS
   eco: threshold 25 ps, 5566 cells slowed, 5565 taken back, setup 12.5 ps at SS

Release 1.0 against 1.1
-----------------------

The 1.1 figures are the release build's, which equal those of ``6f3939c``. The breakdown of
``runs/power-1.1.rst`` and the own checks' port figures were taken from the database of
``6f3939c``, whose final DEF the release build repeats.

=============================================  ====================  ====================  ====================
Figure                                         Release 1.0           1.1 candidate         Release 1.1 build
=============================================  ====================  ====================  ====================
placed cells                                   68,844                67,811                66,687
hold buffers                                   6,251                 5,251                 4,701
cell area (um2)                                9,138.66              8,816.93              8,734.94
utilization                                    55.5%                 54.9%                 54.3%
standard cells on the workload, sign-off (mW)  19.83                 18.42                 17.50
clock network, sequential, combinational (mW)  4.49, 6.60, 8.75      4.04, 6.34, 8.03      3.59, 5.86, 8.06
register clock pins, breakdown at TT (mW)      4.523                 4.361                 3.829
standard cells, breakdown at TT (mW)           19.773                18.358                17.444
idle-power check, workload and idle (mW)       19.810, 1.117         18.410, 0.877         17.410, 0.857
setup, SS, extracted (ps)                      +20.5                 +10.1                 +12.5
hold, FF and SS (ps)                           +5.3, +16.6           +8.6, +36.3           +6.9, +20.2
latest core_clk register, SS (ps)              373.9                 376.5                 368.9
core_clk mean arrival, SS, TT, FF (ps)         307.0, 246.7, 216.6   305.6, 245.4, 215.2   299.6, 238.7, 208.1
apb_pclk mean arrival, SS, TT, FF (ps)         122.3, 91.9, 76.2     119.9, 89.9, 74.4     119.4, 89.5, 74.1
port registers from their mean, SS (ps)        10.8                  9.2                   18.0
residual stream input hold, SS and FF (ps)     92.7, 33.7            101.5, 33.6           52.5, 11.6
clock-pin slew, TT (ps)                        46.8                  51.0                  52.0
SLVT share of cells                            22.9%                 4.2%                  3.0%
static IR drop, worse rail                     0.657%                0.659%                0.758%
make signoff, clean build (minutes)            128.5                 none                  157.6
=============================================  ====================  ====================  ====================

The build of ``6f3939c`` took 143 minutes beside other runs on the machine.

Verdicts
--------

* Power: met. Sign-off gives 17.50 mW of standard cells against at most 18.24 mW (11.7% below
  1.0), and the idle-power check 17.410 mW against at most 18.225 mW (12.1% below). Idle is 4.92%
  of the workload. Against the candidate, the register clock pins took 0.53 mW less and the
  clock tree buffers 0.45 mW less.
* Area: met, 8,734.94 um2 against at most 8,864 (4.4% below 1.0).
* Drop-in: missed. The ``core_clk`` means lie 7.4, 8.0 and 8.5 ps before 1.0's at SS, TT and FF.
  The clock-tree stage padded the root to a target taken from the candidate, whose mean fell by
  29.1 ps at SS from the clock-tree estimate to sign-off. This build's fell by 35.5 ps, and at FF
  it rose by 9.4 ps against the candidate's 15.7 ps, so the estimate's offset was not the
  candidate's. The cause was not found. The ``apb_pclk`` means moved by 2.1 to 2.9 ps. The
  integration notes give the new means and the hold margins from them.
* Port hold: missed at the residual stream inputs, 52.5 ps at SS and 11.6 ps at FF against 1.0's
  92.7 and 33.7 ps, with 9.6 ps of setup at SS at their port budget. At FF the worst of them,
  ``s_axis_tdata[124]``, is captured by ``u_stream_in/re_write_data[124]``, clocked at
  214.2 ps, 21.5 ps after the register that the port budget counts from (192.7 ps). That
  branch passes ``delaybuf_12_core_clk``, a delay buffer of the tree builder, and the data path
  holds the port buffer and three hold buffers, 50.4 ps. Every other port keeps at least 1.0's
  margin.
* Insertion 368.9 ps, port registers within 18.0 ps of their mean and SLVT share 3.0%: met.
* Setup +12.5 ps at SS, above the repair stage's floor of 10 ps. Hold +6.9 ps at FF in both
  modes.

Not run
-------

* ``signoff run signoff/nice.toml --release``. Release 1.1 misses the drop-in and port-hold
  targets, so it is not released, and the release run was left out.
* Another attempt at the means and the residual stream inputs' hold. A fix would calibrate the
  root pads on this build, keep the port registers' leaves near the mean, and repair input hold
  to 1.0's margins where setup allows. It needs a clean build of its own.

Earlier builds
--------------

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
