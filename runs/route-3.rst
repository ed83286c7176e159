Route 3: netlist for the RTL comparison, SLVT clock tree, converged routing, VT ECO
===================================================================================

Route 3 rebuilt the block from synthesis with five changes from route 2, each justified by one of
its misses, and took it through detailed routing to zero markers, a threshold-voltage ECO and two
complete sign-off runs.

.. image:: route-3.png

Changes
-------

*Synthesis.* The slang reader inferred every unpacked array as a memory, which synthesis merged
into wider words under other names (the eight 33-bit words of ``real_partial`` came out as two of
128 bits), and synthesis merged flops that hold the same value. The RTL comparison could not pair
those registers and reported 3 outputs and 1,805 next states as different. A canonicalize step
(``flow/synth_canonicalize.tcl``) now maps the arrays to flops and keeps every flop. It also
restores the kept part copies in the scaler and smoother. The netlist has 59,050 cells and 7,182
flops (60,097 and 7,069 before), and ``signoff run --only rtl`` passed 6 of 6 items on it.

*Power grid.* The M6 to M7 via arrays are spaced at 340 by 80 nm, which cleared route 2's four V6
spacing markers.

*Clock tree.* SLVT buffers, leaves of up to 30 sinks within 60 um, a BUFx16f at the ``core_clk``
port, a split of each register leaf whose slew estimate exceeds 85 ps, and removal of the delay
buffers nearest the latest register until its path has none. In the placement estimate the latest
``core_clk`` register went from 437.6 ps with the tree builder's own result to 386.5 ps::

   cts: latest core_clk register u_matrix_post/linger[0]$_SDFFE_PP0P_/CLK at 421.8 ps, delaybuf_21_core_clk removed
   ...
   cts: latest core_clk register u_mac_array/g_lane[0].u_lane/imag_partial[7][26]$_DFF_P_/CLK at 386.5 ps

Hold repair after the tree used an 8 ps margin and inserted 2,665 buffers (5,248 at 15 ps in
route 2).

*Global routing.* Adjustments of 0.55, 0.45, 0.30 and 0.15 on M2, M3, M4 and M5 to M7 in place
of a flat 0.25, and repair with a 20 ps setup margin and 10% slew and capacitance margins.

*Detailed routing* ran to convergence on 14 threads.

Placement and global routing
----------------------------

=====================  ==========  ==========
Stage                  Route 2     Route 3
=====================  ==========  ==========
Cells after placement  62,645      61,590
Cells after the tree   69,328      64,658
Cells after routing    69,800      65,145
Cell area (um2)        9,173.8     8,754.4
Global-route wire      934,711 um  913,476 um
M2 demand              331,574     202,500
M3 demand              405,328     283,881
=====================  ==========  ==========

Global routing had no overflow on any layer (M2 48.8%, M3 42.9%, M4 42.6%, M5 29.8%, M6 32.8%,
M7 11.9% of the derated resources). Its timing was +25.8 ps setup at SS and +4.0 ps hold at FF.

.. image:: route-3-congestion.png

Detailed routing
----------------

::

   pass 0   21,149 violations   18.4 min
   pass 1    3,660 violations   24.0 min
   pass 2    2,572 violations   14.0 min
   pass 3      103 violations    6.7 min
   pass 4        3 violations    1.1 min
   pass 5        0 violations

The router finished in 64 minutes on 14 threads with a peak of 29 GB. Route 2 had 32,018 markers
after its first pass and 7,802 after its second.

Final database before the ECO
-----------------------------

Extracted timing of the filled database::

   ss setup worst slack    -32.2 ps  total negative slack      -89.6 ps
   ff hold  worst slack     -3.0 ps  total negative slack       -5.5 ps

The worst setup path runs from ``u_scaler/out_valid`` through ten gates of the sequencer to
``u_sequencer/bank_r_addr[0]``. Its last gate, an AO22x1, drives 28.4 fF over a long wire with a
316 ps edge. The worst hold path runs from that same flop to ``addr_in[0]`` of bank R, whose
SRAM view asks 50 ps of hold.

The first complete sign-off run (``make signoff``, with ``--record``) on this database gave::

   SIGNOFF FAIL nice (not signed off): 21 passed; failed: routing, drc, lvs, record;
   open: slack, clocks, electrical, goals

Routing, DRC and LVS failed only on their pending rows, which nothing failed under any more:
routing found 0 violations, 0 shorts and 0 opens, LVS 0 shorts and 0 opens, and the DRC deck
judged no rule that stock blocks keep. The record check failed on its pending row too, and wrote
18 figures to ``runs/signoff.csv``. The own checks of that run were stopped during the idle-power
simulation, once the ECO below was ready, and ran again after it. The rtl check passed 6 of 6 items, and the mutant check 26 of
30 and 16 of 20. The open items were setup and hold above, slew over 320 ps at 93 pins at SS
(worst 416.7 ps), and clock-pin slew at TT of 76.4 ps on 23 of 7,182 pins (limit 60). Power on
the workload was 40.4 mW at TT and IR drop 0.50% on both rails.

Threshold-voltage ECO
---------------------

The ECO stage (``flow/eco.tcl``) swaps cells between the LVT, RVT and SLVT flavors, which share
footprint and pins, so the routed wires and the extracted parasitics stay as they are. It speeds
up the gates of each failing setup path, then the drivers of edges within 20 ps of the slew limit,
and slows one cell of each failing hold path where the setup slack at that cell allows. With 77
swaps its own timing, on the unchanged parasitics, read::

   ss setup worst slack      1.6 ps  total negative slack        0.0 ps
   ff hold  worst slack     -3.0 ps  total negative slack       -3.0 ps

The one hold miss left is the path to ``addr_in[0]`` above. It holds only its launching flop and
an RVT inverter, and the flop's own input is the setup-critical endpoint, so no swap can mend it.
The slew violators in the stage's report fell from 93 to 29 (worst 349 ps).

A first ECO stage that rebuffered and routed the changed nets again was tried on route 2's
database and stopped: the detailed router took the whole design up again and reached 2.5 million
markers and 34 GB in its first pass.

Sign-off run after the ECO
--------------------------

The flow was rebuilt from the routed database through the ECO, the GDS and the hand-off views by
``make gds views``. The two parts of ``make signoff`` then ran side by side: ``signoff run
signoff/nice.toml -j 8 --record`` on the final database and GDS, and ``make own-checks``. The
command's lines::

   PASS  lock, size, structure, design, bench, coverage, equiv, crossings, rtl, lvs, gatesim,
         parasitics, corners, power, drc, placement, mutants, grid, ir, constrained,
         exceptions, sdc, macros, routing
   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  goals        0 of 1 items passed
   SIGNOFF OPEN nice (not signed off): 24 passed; open: slack, clocks, electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =====================  ====================================
Figure                         Before the ECO         After the ECO
=============================  =====================  ====================================
Setup at SS                    -32.2 ps, 8 endpoints  +1.6 ps
Hold at FF                     -3.0 ps, 3 endpoints   -3.0 ps, 1 endpoint (miss)
Hold at SS                     +27.1 ps               +27.1 ps
Slew over 320 ps at SS         93 pins, 416.7 ps      29 pins, 349 ps (miss)
Clock-pin slew at TT           76.4 ps, 23 pins       76.4 ps, 23 pins (miss)
Mutants                        26 of 30, 16 of 20     27 of 30, 16 of 20
Power on the workload, TT      40.4 mW                40.4 mW
IR drop, VDD and VSS           0.50%, 0.50%           0.50%, 0.50%
=============================  =====================  ====================================

The record check wrote 18 figures to ``runs/signoff.csv``, which later runs are compared with.
The DRC deck ran on 76 of the die's 378 windows, as it does by default, and judged no rule beyond
those that stock blocks break. The remaining misses stand in ``signoff/pending``. The clock-pin
slew comes from leaves of up to 30 sinks within 60 um, which the tree step's split (at 85 ps in
the placement estimate) left whole, and needs smaller leaves in a new tree.

Own checks
----------

=========================  ==============================================  ======
Check                      Result                                          Fault
=========================  ==============================================  ======
Scan shift, 9 chains       887 or 888 x 8 and 73 flops, all returned       fails
                           exactly
Four-state reset           no control output unknown after reset           fails
Idle power                 0.867 mW idle, 18.510 mW load, 4.68%            fails
SLVT share                 15,646 of 65,145 cells, 24.0%                   fails
Utilization and floorplan  54.4%, pins, macros, channels and chains pass   fails
Clock report               insertion 408.7 ps at SS (miss); port           fails
                           registers within 30.7 ps of their mean and
                           44.7 ps of all registers' at SS (miss)
=========================  ==============================================  ======

The port-register spread comes from one register, ``u_core_reset/sync_first`` (298.7 ps), the
first stage of the reset synchronizer on the free-running branch, from which the tree step took
delay buffers. Its input is timed by ``set_max_delay`` without clock latency, and sign-off's own
port-skew check, which passed at 32.3 ps against 50, does not count it. Idle power rose from
3.66% in route 2, with the SLVT clock buffers.

Not run or not checked
----------------------

The hold miss and the 29 slew violators need buffers, so an ECO that routes the changed nets
again. The sign-off run's DRC covered 76 of 378 windows. The rerouting ECO that was tried on
route 2's database is not part of the flow.
