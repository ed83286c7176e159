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

Left out
--------

* Clock gating of register groups that load rarely. It would change the frozen RTL, and no
  report of the groups' enable activity on the workload was made.
* Scan chain order. The 2,291 hold buffers on shift paths (167.0 um2) stay. A new order would be
  set after the clock tree, where the leaves are known, and the scan check and the chain
  description would follow it. It was not tried.
* LVT or smaller clock buffers. An LVT stage is about 6 ps slower at SS and 3 ps at FF, and the
  drop-in rule leaves 5 ps for the means.
