Blackthorn-NICE integration notes
=================================

``nice`` is a hard block of 209.52 x 178.20 um that the baseband top places eight times. Each
copy holds six ``fakeram7_64x256`` SRAMs, a core domain on ``core_clk`` (1.0 GHz) and an APB
domain on ``apb_pclk`` (100 MHz, asynchronous to the core), nine scan chains and its own power
mesh up to M9. You place it as one macro, connect its two streams, its APB slave, its clocks,
resets and scan ports and its two supplies, and time it at the top with its timing models.

One copy takes the 138 RBGs that its two carriers bring in a 0.5 ms slot only while at most 72 of
them restart their warm start. A slot in which every warm start restarts, as with an interferer
that changes direction from one RBG to the next, takes 534,320 core cycles, and the residual
stream then backs up into the channel estimator (``doc/plan.rst``, Cycle counts;
``runs/slot-1.rst``). This target is missed and listed in ``signoff/pending``.

Each table below names the run that gave its figures. Release 1.0 (commit ``31720aa``) is the
signed-off block, built by one ``make signoff`` from an empty build folder
(``runs/release-1.0.rst``), and its views are those of that commit. The views now under
``views/`` are those of the release 1.2 build of commit ``82d2755``, which adds spare cells and
decap to release 1.1 (commit ``7f36525``) with the same outline, pins and scan. Its abstract is
the same byte for byte as 1.1's, and its timing models differ from 1.1's only in their figures.
Release 1.1 recovers power and area against 1.0. Both keep their clock means within 5 ps of
1.0's and every port at or above 1.0's hold margin, so each replaces 1.0 at a top balanced to
1.0 (``runs/release-1.1.rst``, ``runs/release-1.2.rst``). The tables below give 1.1's figures
where they name it. The 1.2 build's means and port margins are in ``runs/release-1.2.rst``.
Where the two differ for the top, both are given. Where an open item touches the top, it is
given below.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow/views``, and
``make gds`` writes the layout. The abstract and both timing models are also kept in the
repository under ``views/``, and sign-off checks that they equal the ones just built.

=======================  ===================================================================
File                     Contents
=======================  ===================================================================
``nice.lef``             abstract: pins, supply straps and obstructions
``nice_ss.lib``          timing model at SS (0.63 V, 100 C)
``nice_ff.lib``          timing model at FF
``nice.v``               gate netlist, without taps and fill
``nice_func.sdc``        functional-mode constraints, as the block was built
``nice_shift.sdc``       scan-shift constraints, as the block was built
``nice_nominal.spef``    parasitics of the final database, for every corner
``final.gds``            layout, in ``build/flow/results``
=======================  ===================================================================

ASAP7 has one set of RC rules, which sign-off uses at SS, TT and FF alike, so one SPEF serves
every corner. The two SDC files are written by the timer from the constraint sources
(``constraints/func.sdc`` and ``constraints/shift.sdc``) on the final database, with the
reference pins of the port budgets resolved. They carry no comments, so read the reason for each
exception in the sources.

The abstract obstructs every layer from M1 to M9 over the whole outline, so no top-level signal
can cross the block. The routed database, with its SPEF, netlist, DEF and scan chain order, lies
in ``build/flow/results`` (``final.odb``, ``final.spef``, ``final.v``, ``final.def`` and
``scan_chains.json``).

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only its own corner loaded, from the functional
constraints without port driving cells and port loads. A model holds the block's nominal timing
at its corner on the extracted parasitics. It has no OCV derate and no clock uncertainty, so you
apply your own at the top, as for any other cell. Each clock pin carries its insertion delay as
a minimum and a maximum clock tree path. Setup and hold arcs are single values, taken at an ideal
edge at the port. Clock-to-output is a table over the load on your net.

No port path passes through an SRAM, so the models do not rest on the SRAM's typical-only view.

Two limits of the models matter at the top:

* A clock-to-output table varies only the output driver's delay with load. It leaves out what
  your load adds on the wire from the driver to the port, so the model is early against the
  block's own timing, by the figure in the table below at the budget loads.
* A model holds one clock-to-output, the latest. A hold check at the top against it takes the
  output as changing later than it can. Use the earliest clock-to-output in the table under
  Hold margins instead.

``make view-check`` compares both models with the block's own extracted timing, one corner for
each session. Setup, hold and insertion delay must agree within 0.5 ps and clock-to-output within
5 ps.

.. list-table:: Models against the block (route 5, largest difference over all ports, ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup and hold arcs
     - 0.00
     - 0.00
   * - clock insertion delay
     - 0.00
     - 0.00
   * - clock-to-output, model early by
     - 3.79
     - 2.39

Pins
----

Signal pins are 0.024 by 0.084 um and are placed four tracks (0.192 um) apart, grouped by
interface in the order below. Coordinates are pin centres from the lower-left corner of the block.

.. list-table:: Pin map (route 5)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Span along the edge (um)
     - Order
   * - residual stream
     - west
     - M4
     - y = 63.71 to 114.78
     - from south: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0]`` to
       ``[7]``, ``s_axis_tdata[0]`` to ``[255]``
   * - whitening stream
     - east
     - M4
     - y = 62.36 to 115.74
     - from south: ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[0]`` to
       ``[19]``, ``m_axis_tdata[0]`` to ``[255]``
   * - clocks, resets and APB
     - north
     - M5
     - x = 171.61 to 187.74
     - from west: ``core_clk``, ``core_rst_n``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr[0]`` to
       ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``
   * - scan
     - south
     - M5
     - x = 165.28 to 168.92
     - from west: ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``
   * - supplies
     - whole area
     - M9
     - see Supplies
     -

Clocks
------

``core_clk`` and ``apb_pclk`` enter on the north edge, and each drives its own tree inside the
block. The insertion delay runs from the clock port to the register clock pins, and your timer
reads it from the clock tree paths of the models. Balance your tree so that the block's
registers see each clock edge when the registers at the other end of its interfaces do. The port
budgets count from the mean clock arrival at the block's registers, which includes the driving
cell that the constraints put on the clock port (BUFx4 on ``core_clk``, BUFx2 on ``apb_pclk``)
and the 5% OCV of sign-off.

.. list-table:: Clock arrival at the block's registers (route 5, ps)
   :header-rows: 1

   * - Clock
     - Insertion at SS, nominal, min to max
     - Insertion at FF, nominal, min to max
     - Mean arrival at SS, TT, FF
   * - ``core_clk``
     - 238.7 to 345.5
     - 170.6 to 255.9
     - 307.0, 246.7, 216.6
   * - ``apb_pclk``
     - 88.5 to 98.0
     - 59.3 to 66.4
     - 122.3, 91.9, 76.2

.. list-table:: Clock arrival at the block's registers (release 1.1 build, ps)
   :header-rows: 1

   * - Clock
     - Insertion at SS, nominal, min to max
     - Insertion at FF, nominal, min to max
     - Mean arrival at SS, TT, FF
   * - ``core_clk``
     - 270.3 to 355.6
     - 185.2 to 263.6
     - 311.3, 247.4, 215.0
   * - ``apb_pclk``
     - 86.4 to 96.0
     - 57.6 to 65.0
     - 119.5, 89.6, 74.2

The release 1.1 build moves the ``core_clk`` mean 4.3 ps later at SS, 0.7 ps later at TT and
1.6 ps earlier at FF, and the ``apb_pclk`` means 2.0 to 2.8 ps earlier, within the 5 ps that a
top balanced to release 1.0 takes without a change. Its port hold margins, which count from its
own means, are given below. The latest ``core_clk`` register arrives at 381.0 ps at SS. The
``core_clk`` port now drives a BUFx6f in place of a BUFx16f, so the clock pin's capacitance in
the SS model falls from 2.875 to 1.731 fF, a lighter load on your clock driver.

The insertion delays are the rising-edge values of the models' clock tree paths, which
``make view-check`` finds equal to the block's own register clock pins. The mean arrivals are
those of the sign-off runs of route 5 and of the release 1.1 build. The specification holds the latest ``core_clk`` register arrival
at SS to 400 ps, with the port driver and OCV, so that you can balance the block with a short
trunk. Route 5 meets it at 373.9 ps (``make clock-check``).


The block was closed to these port budgets, with 30 ps of setup and 10 ps of hold uncertainty on
both clocks:

=======================  ==========  ===================  ===================  =================
Interface                Clock       Input delay          Output delay         Driver, load
=======================  ==========  ===================  ===================  =================
residual stream          core_clk    400 ps max, 0 min    400 ps max, 0 min    BUFx2, 3 fF
whitening stream         core_clk    500 ps max, 0 min    500 ps max, 0 min    BUFx2, 10 fF
APB                      apb_pclk    4.5 ns max, 0 min    4.5 ns max, 0 min    BUFx2, 5 fF
scan chains 0 to 7       core_clk    500 ps max, 0 min    500 ps max, 0 min    BUFx4, 5 fF
scan chain 8             apb_pclk    5 ns max, 0 min      5 ns max, 0 min      BUFx4, 5 fF
=======================  ==========  ===================  ===================  =================

In shift mode every scan port has 5 ns each way, at 100 MHz on both clocks.

Hold margins
~~~~~~~~~~~~

The table gives the worst hold slack at each port budget of 0 ps minimum delay, which counts
from the mean clock arrival at the block's registers. It includes OCV and the 10 ps of hold
uncertainty, and leaves out the port driver, which only delays your data. For an input, it is how
much earlier than that mean your data may change. For an output, it is how much later than that
mean the output changes at the earliest, which your capture register's hold time and clock skew
may use. The earliest clock-to-output is nominal and counts from the clock edge at the port.

.. list-table:: Hold at the ports (route 5, ``make view-check``, ps)
   :header-rows: 1

   * - Ports
     - Hold slack at SS
     - Hold slack at FF
     - Earliest clock-to-output at SS
     - Earliest clock-to-output at FF
   * - residual stream inputs
     - 92.7
     - 33.7
     -
     -
   * - ``s_axis_tready``
     - 114.1
     - 46.6
     - 420.5
     - 266.4
   * - ``m_axis_tready``
     - 68.3
     - 15.5
     -
     -
   * - whitening stream outputs
     - 114.2
     - 55.9
     - 420.5
     - 276.3
   * - APB inputs
     - 40.1
     - 14.2
     -
     -
   * - APB outputs
     - 94.5
     - 44.3
     - 200.0
     - 118.2
   * - ``scan_in[7:0]``
     - 12.4
     - 3.4
     -
     -
   * - ``scan_out[7:0]``
     - 144.5
     - 73.4
     - 452.4
     - 294.6
   * - ``scan_in[8]``
     - 78.9
     - 39.4
     -
     -
   * - ``scan_out[8]``
     - 207.7
     - 107.8
     - 319.2
     - 185.0

The scan inputs of chains 0 to 7 leave only 3.4 ps at FF in route 5 (26.7 ps in route 4), so
drive them from a scan source whose data changes no earlier than the mean clock arrival at the
block. The 3.4 ps is set by ``scan_in[1]``: the first flop of chain 1,
``u_re_buffer_1/ce_delayed``, sits on a leaf that the tree step split twice, and its clock
arrives 35.9 ps after the mean of the port registers at FF, while the path from the port to its
scan input takes 50.6 ps. The first flops of the other seven core chains keep 14.0 to 48.3 ps
(release 1.0, ``runs/release-1.0.rst``). On route 3 the output figures of this check equalled the output hold slack of that route's
sign-off run (36.8 ps and 84.5 ps on ``m_axis_tdata``). Route 5's were not compared with its
sign-off run.

Resets
------

Both resets are active low. Each may be asserted and released at any time, with its clock
running, and passes a two-flop synchronizer inside its own domain. In the core domain, the
synchronizer's second stage feeds one pipeline flop for each unit, which adds one edge.

==========  ===============  ============  ==========================  ==========================
Domain      Pin              Clock         Enters reset, after fall    Leaves reset, after rise
==========  ===============  ============  ==========================  ==========================
core        ``core_rst_n``   ``core_clk``  third edge                  third edge
APB         ``apb_presetn``  ``apb_pclk``  second edge                 second edge
==========  ===============  ============  ==========================  ==========================

Hold each reset low for at least three cycles of its own clock. The two resets are independent.
A reset of one domain leaves the other running, and you may release them in either order.

* While the core domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low. An RBG in
  flight is dropped. After the release, the first beat is accepted from the third ``core_clk``
  edge, no RBG starts processing for 32 cycles, and an APB status read ends with
  ``apb_pslverr`` until the APB side stops seeing the stretched reset indication.
* While the APB domain is in reset, ``apb_pready`` is low and the configuration returns to its
  reset values. An access whose setup phase starts after the second ``apb_pclk`` edge after the
  release completes normally.

At power-up, assert both resets, run both clocks for at least three cycles of each and release
both. An RBG takes the configuration that the core holds when it starts, so write the registers
before you send the first one.

Both reset pins are timed as asynchronous inputs, bounded to one ``core_clk`` period (1 ns) of
wire without clock latency and with no hold check. Bound your reset nets the same way. The
models carry only a setup arc on each reset, that of the first synchronizer stage. In shift mode
``scan_mode`` holds every synchronizer output inactive, so no flop is reset while shifting.

Scan
----

The block has nine scan chains. Each starts at ``scan_in[k]`` and ends at ``scan_out[k]`` on the
south edge.

.. list-table:: Scan chains (route 5)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0
     - ``core_clk``
     - 887
     - inverted
   * - 1 to 7
     - ``core_clk``
     - 888 each
     - as shifted in
   * - 8
     - ``apb_pclk``
     - 73
     - inverted

Every scan flop (SDFH) has only an inverting output, so a chain of odd length returns its input
inverted. The stitch stage writes the order of every chain to ``scan_chains.json`` beside the
database.

In shift mode, hold ``scan_en`` and ``scan_mode`` high and run both clocks at up to 100 MHz.
``scan_en`` opens every clock gate. No chain crosses between the clocks inside the block, so keep
chain 8 on the ``apb_pclk`` side of your scan network, or join it to a ``core_clk`` chain only
through a lock-up latch. You may join the chains of the eight copies end to end or bring them to
separate top-level pins. In functional mode, hold ``scan_en`` and ``scan_mode`` low.

The release 1.1 build's hold margins count from its own means. Every port keeps at least
release 1.0's margin at SS and FF. The rerouting ECO delays each register input that an input
port reaches under 1.0's margin for its interface, so the residual stream inputs keep 112.4 ps at
SS and 39.2 ps at FF against 1.0's 92.7 and 33.7 ps.

.. list-table:: Hold at the ports (release 1.1 build, ``make view-check``, ps)
   :header-rows: 1

   * - Ports
     - Hold slack at SS
     - Hold slack at FF
     - Earliest clock-to-output at SS
     - Earliest clock-to-output at FF
   * - residual stream inputs
     - 112.4
     - 39.2
     -
     -
   * - ``s_axis_tready``
     - 122.9
     - 52.5
     - 436.4
     - 272.8
   * - ``m_axis_tready``
     - 104.5
     - 29.7
     -
     -
   * - whitening stream outputs
     - 134.8
     - 64.8
     - 448.9
     - 285.8
   * - APB inputs
     - 72.3
     - 27.0
     -
     -
   * - APB outputs
     - 116.1
     - 51.9
     - 221.1
     - 125.0
   * - ``scan_in[7:0]``
     - 28.0
     - 6.3
     -
     -
   * - ``scan_out[7:0]``
     - 172.1
     - 84.3
     - 488.1
     - 306.4
   * - ``scan_in[8]``
     - 103.2
     - 59.0
     -
     -
   * - ``scan_out[8]``
     - 290.7
     - 139.9
     - 404.9
     - 217.6

Supplies
--------

The block has its own grid: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.88 um, and
horizontal M8 and vertical M9 straps, 1.6 um wide at a 20 um pitch. Its supply pins are the twenty
M9 straps, which run from y = 5.39 um to 172.81 um. Connect your grid to every one of them. The
block has no supply pin on any other layer.

=======  ==================================================  ===========
Net      Strap centres (x, um)                                Straps
=======  ==================================================  ===========
VSS      7.4, 27.4, 47.4, and so on every 20 um to 187.4      10
VDD      9.4, 29.4, 49.4, and so on every 20 um to 189.4      10
=======  ==================================================  ===========

The static IR drop limit of 2% applies to each rail over all levels, and the drops of the levels
add. The block uses part of it and leaves the rest to the top.

.. list-table:: Static IR drop (route 5 sign-off run, ideal supplies at the M9 straps, 3 mW for each SRAM)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Left for the top
   * - VDD
     - 0.64% (4.47 mV)
     - 1.36%
   * - VSS
     - 0.66% (4.60 mV)
     - 1.34%

Power
-----

Power is measured on the testbench's sustained workload, over its load window (cycles 3,500 to
347,690), with the activity of a simulation of the final netlist and the extracted parasitics.
The sign-off command and the idle-power check give it at TT.

.. list-table:: Power at TT
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 build
     - Run
   * - total on the sustained workload
     - 41.66 mW
     - 39.35 mW
     - sign-off runs
   * - of which the six SRAMs
     - 21.83 mW
     - 21.83 mW
     - sign-off runs
   * - standard cells on the sustained workload
     - 19.810 mW
     - 17.410 mW
     - idle-power checks
   * - standard cells at idle
     - 1.117 mW (5.64%)
     - 0.857 mW (4.92%)
     - idle-power checks
   * - eight copies on the sustained workload
     - 333.3 mW
     - 314.8 mW
     - eight times the total

Idle means ``s_axis_tvalid`` low and the APB quiet, with no RBG pending. The idle-power check
reads the standard cells from a power table of three significant digits, so its figures are good
to about 0.05 mW.

The next table gives the standard cells at each corner of the kit, with the same activity and
parasitics, each corner timed in a session of its own (``make power-breakdown``,
``runs/power-1.0.rst`` and ``runs/power-1.1.rst``). The supply and temperature are those of the
cell libraries. The kit's FF corner is at 0 C, colder than TT, so its leakage is lower than at TT,
and no corner here bounds the leakage of a hot fast die. None of these figures is a worst case.
Budget the top's power from your own corners and activity.

.. list-table:: Standard-cell power on the workload by corner (mW)
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Release 1.0
     - of which leakage
     - Release 1.1 build
     - of which leakage
   * - SS
     - 0.63 V, 100 C
     - 17.748
     - 1.415
     - 14.369
     - 0.423
   * - TT
     - 0.70 V, 25 C
     - 19.773
     - 0.213
     - 17.457
     - 0.056
   * - FF
     - 0.77 V, 0 C
     - 26.074
     - 0.135
     - 22.878
     - 0.035

The SRAM has a typical view only (0.70 V, 25 C). Its Liberty power on the workload is 3.693 mW at
TT. At FF the dynamic part scaled by the square of the supply ratio gives an estimate of
4.306 mW, with the leakage kept at its typical figure. There is no SS figure for the SRAM. The
sign-off command adds 3 mW for each SRAM to its Liberty power, which gives the SRAM share in the
first table.

Estimates
---------

The SRAM has only a typical view, with no layout. These figures rest on it and are estimates:

* the block's own setup and hold at the SRAM pins, for which the constraints derate the SRAM's
  delays by 10%, early and late;
* the SRAMs' power, and with it the total power and the IR drop;
* the layout of the SRAM, whose cell is empty in the GDS.

The timing models do not rest on the SRAM, since no port path passes through one.
