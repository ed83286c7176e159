Release 1.0
===========

Release 1.0 is commit ``31720aa``. It was built by one ``make signoff`` in a clean checkout of
that commit, with ``build`` linked to an empty folder, and then judged once more by
``signoff run signoff/nice.toml --release``. Both gave SIGNOFF PASS, and every own check passed.

.. image:: release-1.0.png

The picture was drawn by ``scripts/layout_picture.py`` from the release's final database. It is
the same file, byte for byte, as route 5's picture.

Verdicts
--------

``make signoff`` ran ``signoff run signoff/nice.toml -j 8 --record`` and then ``make
own-checks``, one after the other. The command's last line::

   SIGNOFF PASS nice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The checkout for this run lay in a folder with no locked limits beside it, so the lock check had
nothing to compare (``N/A lock``). The checkout was then moved, unchanged and with the same build
folder, to a folder that has the locked limits beside it, where the release run compared them.
Its lines, with the mutant items' text from its report::

   signoff run signoff/nice.toml --release -j 8
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 645 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 3 set aside)
         control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nice: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is listed in ``signoff/pending``. The release run wrote no figures (no ``--record``) and
compared its figures with ``runs/signoff.csv``, which ``make signoff`` had just written.

The own checks, from the same ``make signoff``::

   RESET CHECK PASS
   slvt share: 15784 of 68844 logic cells are SLVT (22.9%, limit 32%); LVT 11175, RVT 41885
   pass  utilization of cells and macros 55.5% (target 52% at freeze, placement buffers allowed)
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (73 s)
   idle power: idle standard-cell power is 5.64% of the workload's (limit 15%)
   clock report: PASS
   view check: PASS
   own checks passed

Each own check also ran its bad input, and each of those failed as it must: a lost reset in
``stream_out``, an all-SLVT netlist, a broken link in chain 1, a busy window judged as idle,
six buffers ahead of one port register at SS and one at FF, and an FF model written with both
corners loaded.

Duration
--------

``make signoff`` took 7,712 s (128.5 minutes) with nothing else running on the machine but a CI
rehearsal during its first 18 minutes:

==========================================================  ===========
Part                                                        Minutes
==========================================================  ===========
Synthesis to detailed placement                             3.5
Clock trees                                                 3.6
Global routing and its repair                               21.4
Detailed routing, 14 threads, 29.2 GB peak                  24.1
Rerouting ECO with full second route, 32.8 GB peak          25.1
Fill, parasitics, threshold-voltage ECO, GDS and views      6.8
``signoff run -j 8 --record``                               30.7
Own checks                                                  13.3
Total                                                       128.5
==========================================================  ===========

The release run took 1,765 s (29.4 minutes) on its own, after ``make signoff`` had ended.

Figures
-------

The release repeated route 5. ``runs/signoff.csv`` as rewritten by ``--record`` equals the
committed one, the repair stage's first round, the three split leaves of the ECO, the ECO
router's seven passes (21,267, 3,840, 2,765, 103, 3, 3 and 0 violations) and the final-stage
timing report read the same as in route 5's record, and the rebuilt abstract and
both timing models equal the committed ones byte for byte. The sign-off command's figures:

==============================  ====================================================
Figure                          Release 1.0
==============================  ====================================================
Setup, SS, extracted            +20.5 ps, no threshold-voltage swap
Hold, FF                        +5.3 ps (``scan_in[1]`` to the first flop of chain 1)
Hold, SS                        +16.6 ps
Clock-pin slew, TT              46.8 ps, no pin over 60 ps
Port-register skew              29.6 ps
Power on the workload, TT       41.66 mW, of which SRAM 21.83 mW (estimate)
Static IR drop, worse rail      0.657% (4.60 mV)
Mutants                         27 of 30, 16 of 20 control
Lines and branches              99.8%, 99.6%
Cycles per RBG                  2,540 (goal at most 3,400)
Die                             37,336.5 um2 (goal at most 37,337)
Cells                           68,844 placed
Router markers                  0
==============================  ====================================================

The own checks' figures: latest ``core_clk`` register at 373.9 ps at SS; port registers within
10.8 ps of their mean at SS and 10.2 ps at FF; idle standard-cell power 1.117 mW against
19.810 mW on the workload; SLVT 22.9%; utilization 55.5%; every timing-model arc and insertion
within 0.5 ps of the block, and clock-to-output within 3.79 ps at SS and 2.39 ps at FF.

Scan-input hold at the port budget
----------------------------------

The view check reports, for information, 3.4 ps of hold at FF on the scan inputs of chains 0 to
7 at their port budget of 0 ps without the port driver. The path, traced on the release's
final database at FF with the functional constraints less their port drivers and loads, runs
from ``scan_in[1]`` through one hold buffer and the input buffer to the scan input of
``u_re_buffer_1/ce_delayed``, the first flop of chain 1, in 50.6 ps. The port budget is
referenced to the register whose clock arrives at the mean of the port registers, 196.5 ps at
FF. The flop's own clock arrives at 232.4 ps, 35.9 ps later, because its leaf was split twice by
the tree step's split of slow leaves (``clksplit_42662`` and ``clksplit_142672``, two BUFx8
stages). The first flops of the other seven core chains keep 14.0 to 48.3 ps. The flow's hold
repair and the sign-off command time the port with its driver, with which this path keeps
5.3 ps and passes. The integration notes give the 3.4 ps to the top, and it is listed as a
weakness, not a miss.

Not run or not checked
----------------------

- The sign-off DRC ran on 76 of the die's 378 windows, as the command draws them; 44,359 markers
  in 18 rules that stock blocks also break were not judged by the command.
- Every figure that touches the SRAM is an estimate: its timing and power views are typical
  only, and the constraints derate its timing by 10%. Power and IR drop count only the power
  that its Liberty and the sign-off configuration state for it.
- The command's LVS traced the GDS's metal and vias to the cells' pins and extracted no device,
  since the kit has no LVS deck; the SRAMs are black boxes there. The flow's own ``make lvs`` was
  not run.
- Antenna rules: none in the kit. Levels and faults: not applicable to this configuration.
- The power check's activity comes from a run without cell delays, so glitch power is left out.
