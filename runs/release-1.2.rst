Release 1.2 builds
==================

Release 1.2 is release 1.1's block with 47 spare cell groups and decap, so that a late change
can be made in the metal layers alone. The RTL, constraints, outline, pins and scan chains are
those of 1.1, and the locked testbench passes unchanged. The spare stage runs between scan
stitching and detailed placement (``flow/spares.tcl``), and the fill stage places decap before
plain filler. ``doc/plan.rst`` (Spare cells, Decap) derives the group's contents and the lattice.

The build below is of the flow at commit ``82d2755``, run in the working checkout with ``build``
linked to a new, empty folder. It gave SIGNOFF PASS with nothing pending, and every own check
passed. It took three attempts, whose stages the build folder kept where their inputs did not
change: synthesis to route repair ran once, the rerouting ECO twice and the fill stage three
times. ``signoff run signoff/nice.toml --release -j 6`` then passed on it (below). It is not yet
the release build, since one ``make signoff`` from a clean checkout has not been made.

First attempt: hold after the rerouting ECO
-------------------------------------------

The first attempt routed clean, but the final timing report of the fill stage read::

   ss setup worst slack     25.1 ps  total negative slack        0.0 ps
   ff hold  worst slack    -10.1 ps  total negative slack      -15.8 ps

Five MAC-array inputs (``g_pair[0].load_base[5]``, ``[0]``, ``[6]``, ``load_source[0]`` and
``load_column[0]``) missed hold at FF by 0.8 to 10.1 ps. Each path ran from a register on
``clknet_leaf_19_u_sequencer/seq_clk`` (arrival 190.1 ps at FF) through one inverter to a register
on an array leaf (244.7 ps). The rerouting ECO had split that sequencer leaf in two and moved its
buffer, and it then timed hold with the split leaf's wires only estimated. It buffered
``load_base[6]`` at its 5 ps margin, and left ``load_base[5]``, which read above 5 ps there and
lost 15.1 ps once routed. The threshold-voltage ECO could not help, since every cell on those
paths was already RVT and it keeps flops.

The fix gives every hold path that starts or ends on a split leaf a 20 ps margin in the rerouting
ECO, and keeps 5 ps elsewhere. The ECO then placed 145 hold buffers in place of 50, and the fill
stage read +1.1 ps of FF hold. Sign-off, with its own extraction, measured +10.5 ps.

The first attempt's fill, with LVT decap only, placed 4,534 um2 of decap and 9,263 um2 of single
filler sites. The same database filled again with decap in all three flavours took 12,871 um2 of
decap and 926 um2 of filler, and the fill stage now lists every flavour.

Second attempt: spare supply pins
---------------------------------

Sign-off of the second attempt failed one check::

   FAIL  grid         6 of 7 items passed, 62 s
           fail pins: 1786 supply pins are on no net of their kind (global_connect ties cells
           that were added late): spare_g00_inv_1/VDD, spare_g00_inv_1/VSS, ...

The 1,786 pins are those of the 893 spare cells other than flops. ``global_connect`` skips a
``dont_touch`` cell, and those spares are ``dont_touch`` from their creation, while the spare
flops were still free when detailed placement connected them. The cells sit on the rails, so
routing and LVS were not affected. The fill stage now lifts the flag of every ``dont_touch``
cell for its ``global_connect`` and sets it again (``final: supply pins of 1034 dont_touch cells
connected``). The run was stopped after the failure.

Third attempt: sign-off
-----------------------

``make signoff`` then ran the sign-off command and the own checks on the same build::

   PASS  grid         7 of 7 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1090 s
   SIGNOFF PASS nice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   RESET CHECK PASS
   slvt share: 2211 of 68407 logic cells are SLVT (3.2%, limit 32%); LVT 5573, RVT 60623
   scan shift: PASS 9 chains, 7176 flops, 1016 shifts (132 s)
   idle power: idle standard-cell power is 4.81% of the workload's (limit 15%)
   clock report: PASS
   view check: PASS

Every own check's bad input failed as it must, but for the floorplan check's new planted spare
flop on a chain, which crashed (``ODB-0370``, the flop is ``dont_touch`` on the final database)
and so failed the target. The planted fault now lifts the flop's flag, and the floorplan check and
its three bad inputs were run again on the same database, each with the verdict it must give
(below).

Release 1.1 against the 1.2 build
---------------------------------

The 1.1 figures are those of ``runs/release-1.1.rst``. Power at TT is sign-off's, less the SRAMs,
and the breakdown of ``runs/power-1.2.rst``. Port hold is from ``make view-check``, at SS and FF
without the port drivers.

=============================================  ====================  ====================
Figure                                         Release 1.1 build     1.2 build
=============================================  ====================  ====================
placed cells                                   67,297                68,407
spare cells (area)                             none                  1,034 (148.70 um2)
cell area without spares (um2)                 8,779.42              8,782.58
decap cells (area)                             none                  64,619 (12,863.4 um2)
single filler sites (area)                     all fill              63,577 (927.0 um2)
utilization                                    54.5%                 54.9%
standard cells on the workload, sign-off (mW)  17.52                 17.52
standard cells, breakdown at TT (mW)           17.457                17.457
spare cells, breakdown at TT (mW)              none                  0.003
idle-power check, workload and idle (mW)       17.410, 0.857         17.410, 0.837
setup, SS, extracted (ps)                      +10.9                 +10.1
hold, FF and SS (ps)                           +8.8, +32.5           +10.5, +37.5
latest core_clk register, SS (ps)              381.0                 371.2
core_clk mean arrival, SS, TT, FF (ps)         311.3, 247.4, 215.0   310.8, 247.4, 215.4
apb_pclk mean arrival, SS, TT, FF (ps)         119.5, 89.6, 74.2     119.4, 89.5, 74.1
port registers from their mean, SS (ps)        18.5                  18.7
clock-pin slew, TT (ps)                        54.1                  49.1
SLVT share of cells                            3.0%                  3.2%
static IR drop, worse rail                     0.771%                0.769%
=============================================  ====================  ====================

Release 1.0's means are 307.0, 246.7 and 216.6 ps for ``core_clk`` and 122.3, 91.9 and 76.2 ps
for ``apb_pclk``, so the 1.2 build's lie 3.8 ps after, 0.7 ps after and 1.2 ps before, and 2.9,
2.4 and 2.1 ps before. The SS ``core_clk`` mean has 1.2 ps left to its 5 ps bar.

=========================  ==============  ==============  ==============
Ports                      Release 1.0     Release 1.1     1.2 build
=========================  ==============  ==============  ==============
residual stream inputs     92.7, 33.7      112.4, 39.2     113.6, 38.3
``s_axis_tready``          114.1, 46.6     122.9, 52.5     124.7, 53.9
``m_axis_tready``          68.3, 15.5      104.5, 29.7     111.8, 34.1
whitening stream outputs   114.2, 55.9     134.8, 64.8     130.9, 61.6
APB inputs                 40.1, 14.2      72.3, 27.0      73.5, 27.5
APB outputs                94.5, 44.3      116.1, 51.9     116.0, 51.6
=========================  ==============  ==============  ==============

Every port keeps at least 1.0's margin. The scan inputs of chains 0 to 7, which have no 1.0
margin to keep, read 56.4 and 15.4 ps, against 6.3 ps at FF in 1.1.

Targets
-------

* SIGNOFF PASS, every own check and ``--release``: met in this build.
* Standard-cell power, spares counted: 17.52 mW against at most 18.24. The decap cells have no
  Liberty view, so they add nothing to any power figure.
* Cell area without spares: 8,782.58 um2 against at most 8,864. The spares take 148.70 um2,
  1.7% of release 1.1's cell area.
* Clock means within 5 ps of 1.0's at SS, TT and FF, and port hold at least 1.0's: met.
* Insertion 371.2 ps, port registers within 18.7 ps of their mean, SLVT share 3.2%: met.
* Spares: 47 complete groups, every one of the 1,565,248 row sites within 25 um of one
  (``runs/spares-1.2.rst``), no spare flop on a chain, and no spare in a clock tree.

The hand-off LEF is the same byte for byte as release 1.1's, and ``views/`` holds this build's
timing models.

``--release`` run
-----------------

With ``runs/signoff.csv`` as this build's ``--record`` wrote it (committed in ``de304ea``), the
release run took 1,412 s beside a CI rehearsal and ended::

   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nice: 30 passed; not applicable: frozen, antenna, levels, faults

Not run, and weaknesses
-----------------------

* The clean-checkout ``make signoff`` of release 1.2 was not run.
* Setup ends 0.1 ps above the threshold-voltage ECO's 10 ps floor, since that stage trades the
  rest for power.
* The 20 ps margin on split leaves rests on one build's 15.1 ps loss. The stage still times
  those leaves on estimated wires.
* The spare logic was off the supply nets from the spare stage to the fill stage. No stage between
  reads supply connections for timing or power, and the fill stage connects them.
* Sign-off DRC covers 76 of the die's 378 windows, and the SRAM figures are typical-only
  estimates, as in 1.1.
