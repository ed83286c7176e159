Placement 1: LANES = 4, first RTL
=================================

The first full netlist (LANES = 4, 90,439 cells at synthesis) went through scan replacement,
floorplan, pins, taps, power grid, global and detailed placement with ideal clocks. Timing was
reported at the SS corner with 5% OCV and 30 ps setup uncertainty; no timing repair was run.

.. image:: place-1.png

The core was 218.6 x 182.5 um (die 229.4 x 193.3 um). The report's summary lines::

   ss setup worst slack  -1261.9 ps  total negative slack  -149396.9 ps
   ff hold  worst slack     -0.0 ps  total negative slack       -0.0 ps
   ff setup worst slack   -385.4 ps  total negative slack    -3516.3 ps

Failing setup endpoints at SS, by unit (count, worst slack in ps)::

   u_mac_array/g_lane.u_lane     462  -1261.9
   u_smoother                    105   -285.9
   u_stream_out                   44   -263.5
   u_apb_regs                      7   -144.0
   u_sequencer                    40   -134.1
   s_axis_tready (port)            1    -96.6

The worst path runs from a lane's operand register through one 16x8 partial product to its
pipeline register: 25 cells and 2.2 ns of data path where about 0.85 ns is available. The
synthesis keeps the RTL's structure (no ABC restructuring), so the depth is the RTL's.

Cause and fix: the multiplier stage is too deep for 1.0 GHz at SS, and the smoother's variable
shift and add sit in one stage. The RTL was pipelined further (next record), and the lane count
was set to 2 from the first synthesis (``sizing.rst``), so this placement is not repeated.

Not checked in this run: hold after the clock tree, routing, and the SLVT share after repair.
