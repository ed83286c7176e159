Power and area recovery for release 1.1
=======================================

Release 1.0 closed timing with large repair buffers, SLVT clock leaves, SLVT logic on paths that
kept tens of picoseconds of slack, and chains of hold buffers. Release 1.1 must take at least 8%
off the standard-cell power on the sustained workload at TT (1.58 mW of 1.0's 19.77 mW) and 3%
off the cell area (275 um2 of 9,138.66 um2), with the same margins, ports, outline and scan.
``runs/power-1.0.rst`` gives 1.0's breakdown by group, flavor, corner and stage. This record
reads it, gives the changes that followed and the trials behind them, and names what was left.
The flow change is commit ``6856c94``. The breakdown report was finished on the rebuilt 1.0
database after that change had been judged at the clock-tree and global-route stages from the
same figures taken by hand.

Where the power and area are
----------------------------

=================================  ==========  ==========  =======================================
Group in 1.0                       Power (mW)  Area (um2)  Lever
=================================  ==========  ==========  =======================================
clock tree buffers                 4.465       133.0       366 BUFx16f SLVT, 263 of them leaves
register clock pins                4.523                   7,183 LVT flops
registers (data)                   2.015                   LVT flops
combinational logic                7.901       5,284.7     3.916 mW of it SLVT
repair buffers                     0.505       594.3       1,166 BUFx16f RVT (374.0 um2)
hold buffers                       0.332       455.6       1,840 at SRAM inputs, 2,291 on shift
                                                           paths, 2,120 between registers
=================================  ==========  ==========  =======================================

The area lies mostly in the repair buffers. Detailed placement's repair put a BUFx16f on 1,113
nets of median fanout 2 and 72 um, and a BUFx24 on 50 nets of fanout 56. Run on the same placed
database with buffers of up to BUFx8 allowed, it inserted 2,018 buffers instead of 2,024 and
297.8 um2 instead of 523.6 um2, with the same setup at placement (-42.1 ps, TNS -137.8 ps) and
no slew or capacitance violation. The next largest share is the hold buffers at the SRAM inputs.
Each SRAM clock pin hung on the net one stage above its leaf, which put it 21 to 38 ps after the
mean of its clock's registers at SS at the clock-tree stage, so each of its 264 inputs needed a
chain of hold buffers. Its inputs have at least 321 ps of setup room and its outputs 193 ps of
hold at that stage.

The power lies in the clock network and in the flavors. BUFx12f has the input capacitance of
BUFx16f (2.34 fF at SS), its delay up to about 50 fF at every corner (32.5 against 32.1 ps at SS
and 40 fF), and 23 to 30% less internal energy per cycle. Only the SLVT cells and the LVT flops
can be swapped to a slower flavor, and 1.0 kept 20.5 ps of setup.

Changes
-------

* Placement repair may use buffers up to BUFx8.
* The register leaves of both trees are swapped from BUFx16f to BUFx12f after the tree is built,
  263 buffers. The trunk keeps BUFx16f.
* Each SRAM clock buffer hangs one tree stage higher.
* The threshold-voltage ECO slows cells with setup room to the next slower flavor in rounds at
  80, 60, 45, 35 and 25 ps of slack, with the SRAM checks raised by half as in repair, and takes
  back every swap whose output, or a flop's own input, then falls under 10 ps of setup (the
  repair stage's floor) or 5 ps of hold. The clock network keeps its flavors in every round.

The clock-tree stage on the same placement as 1.0 and the same tree topology, with placement
parasitics:

=====================================  ===============  ===============
Clock-tree stage                       1.0 flow         1.1 flow
=====================================  ===============  ===============
core_clk mean arrival, SS / FF (ps)    352.3 / 264.9    351.2 / 263.9
apb_pclk mean arrival, SS / FF (ps)    126.4 / 78.4     124.4 / 76.9
latest core_clk register, SS (ps)      364.0            362.2
SRAM pins after the register mean, SS  +21 to +38 ps    +1 to +15 ps
hold buffers inserted                  3,517            3,017
setup, SS (ps)                         -6.8             -9.3
=====================================  ===============  ===============

Global routing and repair, with global-route parasitics:

=====================================  ===============  ===============
After route repair                     1.0 flow         1.1 flow
=====================================  ===============  ===============
cell area (um2)                        9,137.40         8,816.93
cells                                  68,833           67,811
setup, SS (ps)                         +18.5            +16.0
hold, SS / FF (ps)                     +35.9 / +13.1    +39.7 / +13.6
=====================================  ===============  ===============

Trials that were not taken
--------------------------

``repair_timing -recover_power 100`` after global routing of the 1.0 flow took 130 um2 off, but
it sized repair buffers from BUFx16f and BUFx6f down to BUFx2, and the slew violations rose from
32 to 240. With ``-match_cell_footprint`` on the 1.1 route-repair database it took 83 um2 off and
the slew violations rose from 27 to 323. Neither was used.

The first swap-back trial, on the 1.0 clock-tree database with placement parasitics, reported
+15.1 ps of setup in its own session, while the database it wrote timed at -556 ps in a new
session. A swapped cell loses the parasitics of its nets, which then time as bare pins: one
BUFx2 on the worst path read 605.2 ps at its output, 621.0 ps as RVT, and 593.3 ps when swapped
back to SLVT. The same trial also swapped clock leaves, because it looked the clock network up by
timer names, in which a gated branch's leaf carries an escaped slash. The ECO now reads the SPEF
again after every batch and finds the clock network in the database.

With these fixes, a trial of the swap-back with a 15 ps setup floor and four rounds on the 1.0
routed database, timed afresh with extracted parasitics, gave:

=====================================  =========  ===============
1.0 routed database                    as routed  after swap-back
=====================================  =========  ===============
setup, SS, functional mode (ps)        +20.5      +15.8
hold, FF, functional mode (ps)         +6.5       +11.0
hold, FF, shift mode (ps)              -4.7       +2.9
standard cells on the workload (mW)    19.81      18.91
registers (mW)                         6.54       6.28
combinational (mW)                     8.75       8.17
clock network cells (mW)               4.49       4.47
=====================================  =========  ===============

These hold figures come from a plain session with the constraints of each mode and no port
driver, so they are not the sign-off command's. They compare the two databases only.

Clock gates for the MAC row registers
-------------------------------------

The flow changes above missed the power target by 0.18 mW (``runs/release-1.1.rst``), and what
they left lay mostly in the register clock pins, 4.36 mW. ``make enable-activity`` ran the RTL
on the workload's load window and counted, for each register group that loads on an enable, the
cycles in which its gate is open and those in which it loads (``runs/enable-activity.rst``):

=============================================  ====  =========  =======  ==========
register group                                 bits  clocked %  loads %  idle edges
=============================================  ====  =========  =======  ==========
mac_array row_even                             256   95.4       1.0      241.8
mac_array row_odd                              256   95.4       0.9      241.9
sequencer bank_write_data                      256   100.0      19.2     206.8
matrix_post hold_real hold_imag                160   66.2       24.5     66.8
every other group                                                        under 6
=============================================  ====  =========  =======  ==========

The two row registers of the MAC array took 484 of the idle clock edges per cycle, over half of
them. Each now has a clock gate of its own on the free-running clock, whose enable is the AND of
two registers, ``row_write`` and its parity, and the load multiplexers are gone. ``row_write`` is
low whenever the array gate is closed, so every load edge of release 1.0 still reaches the
registers. The locked testbench passes unchanged, and the four-state reset check passes. The
sequencer's write data was not gated. Its enable is decoded from the sequencer's state in the
cycle in which it acts, and a gate would need it a subtree earlier than the registers do. That
path was not timed.

The first version ORed the core reset into the row gates' enables, as every unit gate does. The
row registers have no reset, so the term only let them load during reset, and the mutant check
then caught 25 of 30 mutants: the proofs that set aside bank S's held-on chip enable and clock
gate ran past their CPU limit. Without the term the draw and the verdicts are those of release
1.0, 27 of 30 and 16 of 20 in control.

The clock tree for the gated rows
---------------------------------

With the row gates the tree builder balanced the ``core_clk`` tree with fewer delay buffers. At
the clock-tree stage of the first build, with placement parasitics, the register mean stood at
311.5 ps at SS against 334.7 ps for the candidate on 1.0's placement, 23 ps early, and the FF mean
15 ps early. Two BUFx12f stages behind the port buffer would restore the means, but the latest
register would then sit near 385 ps in that estimate, where the candidate's 362.2 ps became
376.5 ps after extraction. The latest registers were on gated branches of ``matrix_post`` and
``sequencer`` whose slow leaves had been split, which adds a BUFx8 stage of about 20 ps under
the leaf.

The clock-tree stage now gives a slow BUFx12f leaf its BUFx16f back first, and otherwise divides
its sinks between the leaf buffer and a copy of it on the same input net, as the rerouting ECO
already did, so no register gains a stage. It then adds BUFx12f pads behind the port buffer
until the SS mean is within half a stage of 336.1 ps. The candidate's 334.7 ps became 305.6 ps
after extraction, 1.4 ps before 1.0's 307.0 ps. The clock-tree stage was run on the placement of the first row-gate build
(``a5ff017``) with the leaves split as before and with them divided:

===========================================  ===========  =============  ==============
Clock-tree stage, placement estimate         candidate    split leaves   divided leaves
===========================================  ===========  =============  ==============
root pads                                    none         two            two
latest core_clk register before the pads     362.2        359.5          332.1
core_clk mean at SS, late (ps)               334.7        339.8          339.3
core_clk mean at FF, early (ps)              199.5        201.2          201.0
latest core_clk register after the pads      362.2        not printed    360.9
===========================================  ===========  =============  ==============

Left out
--------

* Clock gates for the other register groups. After the row registers, the sequencer's write data
  takes the most idle clock edges, and its enable is decoded in the cycle in which it acts.
* Scan chain order. The 2,291 hold buffers on shift paths (167.0 um2) stay. A new order would be
  set after the clock tree, where the leaves are known, and the scan check and the chain
  description would follow it. It was not tried.
* LVT or smaller clock buffers. An LVT stage is about 6 ps slower at SS and 3 ps at FF, and the
  drop-in rule leaves 5 ps for the means.
