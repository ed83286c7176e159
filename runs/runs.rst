Run table
=========

One row for each run of the flow that decided something. WNS and TNS are setup figures at the
SS corner, hold is the worst hold slack at the FF corner, overflow is the global-route overflow
and area is the standard-cell area of the stage's database (macros excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing, LANES 2, 3 and 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,501 (LANES 2)
     - ``sizing.rst``
   * - placement 1, LANES 4, first RTL
     - detailed placement
     - -1,262
     - -149.4
     - 0 (FF)
     - not run
     - not run
     - not measured
     - ``place-1.rst``
   * - placement 2, LANES 2, pipelined RTL
     - detailed placement
     - +48.1
     - 0
     - -6.3 (FF, before the tree)
     - not run
     - not run
     - 8,455
     - ``place-2.rst``
   * - global-route estimate of placement 2
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 8,455
     - ``groute-1.rst``
   * - route 1, density 0.62, first clock tree
     - detailed route, stopped in its fourth pass
     - +9.0 (global route)
     - 0
     - +13.8 (global route)
     - 0
     - 12,071 router markers after pass 2
     - 9,199
     - ``route-1.rst``
   * - RTL freeze
     - outline set
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,959 with scan, before placement
     - ``freeze.rst``
   * - route 2, density 0.50, chains by clock net
     - GDS and full sign-off run
     - -51.0 (extracted)
     - -0.198
     - +4.2 (FF), -0.06 (SS)
     - 0
     - 7,802 router markers after pass 1
     - 9,174
     - ``route-2.rst``
   * - route 3, canonicalized netlist, SLVT tree, VT ECO
     - GDS and full sign-off run, SIGNOFF OPEN
     - +1.6 (extracted, after the ECO)
     - 0
     - -3.0 (FF, one endpoint)
     - 0
     - 0 router markers after pass 5
     - 8,754
     - ``route-3.rst``
   * - route 4, reset synchronizer, repairs on routes, new tree
     - detailed routing (+16.9 ps setup, -0.5 ps hold on two scan inputs, before any ECO)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers after pass 5
     - 9,039
     - ``route-4.rst``
   * - route 4, rerouting ECO (30 hold buffers, full reroute)
     - GDS and full sign-off run, SIGNOFF FAIL (crossings entry name, stale pending rows)
     - +22.8 (extracted, no VT swap)
     - 0
     - +4.5 (FF, both modes)
     - 0
     - 0 router markers after pass 5; DRC passes
     - 9,041
     - ``route-4.rst``
   * - route 5, own SRAM clock buffers, 15 ps hold margin
     - detailed routing (+16.4 ps setup, +5.2 ps hold before any ECO; clock-pin slew 70.4 ps at TT on 11 pins)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers after pass 5
     - 9,137
     - ``route-5.rst``
   * - route 5, rerouting ECO (3 clock leaves split, 8 hold buffers, full reroute)
     - GDS and full sign-off run, SIGNOFF PASS
     - +20.5 (extracted, no VT swap)
     - 0
     - +5.3 (FF, both modes)
     - 0
     - 0 router markers after pass 6; DRC passes
     - 9,139
     - ``route-5.rst``
   * - release 1.0, one ``make signoff`` of ``31720aa`` from an empty build folder
     - GDS, views, full sign-off run and own checks, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +20.5 (extracted, no VT swap)
     - 0
     - +5.3 (FF, both modes)
     - 0
     - 0 router markers after pass 6; DRC passes
     - 9,139
     - ``release-1.0.rst``
   * - release 1.0 breakdown, the 1.0 database with the workload's activity
     - report (``make power-breakdown``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,139
     - ``power-1.0.rst``, ``recovery-1.1.rst``
   * - release 1.1, first clean build of ``6856c94`` (recovery flow)
     - GDS, views, full sign-off run and own checks, SIGNOFF FAIL (slack, electrical, rebuilt)
     - +6.7 (extracted, after the swap-back)
     - 0
     - -19.7 (FF, both modes, after an ECO leaf split)
     - 0
     - 0 router markers; DRC passes
     - 8,818
     - ``release-1.1.rst``
   * - release 1.1 candidate, ``cd5812d`` on the first build's routed database
     - GDS, views, full sign-off run and own checks, SIGNOFF PASS (not a clean build)
     - +10.1 (extracted, after the swap-back)
     - 0
     - +8.6 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,817
     - ``release-1.1.rst``
   * - release 1.1, first row-gate build of ``a5ff017``
     - global routing, stopped: ``core_clk`` mean 23 ps early at the clock-tree stage
     - +7.5 (clock-tree stage)
     - 0
     - +5.2 (clock-tree stage)
     - 0
     - not run
     - not measured
     - ``recovery-1.1.rst``
   * - release 1.1, clean build of ``6f3939c`` (row gates, divided leaves, root pads)
     - GDS, views, full sign-off run and own checks, SIGNOFF FAIL (rebuilt, the committed views were the candidate's)
     - +12.5 (extracted, after the swap-back)
     - 0
     - +6.9 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,735
     - ``release-1.1.rst``
   * - release 1.1, clean build of ``052de45``
     - GDS, views, full sign-off run and own checks, SIGNOFF PASS; repeats ``6f3939c`` exactly; means and residual input hold missed
     - +12.5 (extracted, after the swap-back)
     - 0
     - +6.9 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,735
     - ``release-1.1.rst``
   * - release 1.1, ``f30b8fb``'s ECOs on the routed database of ``052de45`` (mean trim, input port hold)
     - rerouting ECO to views, sign-off run and own checks; SIGNOFF FAIL (rebuilt only, old views in that checkout)
     - +10.9 (extracted, after the swap-back)
     - 0
     - +8.8 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,779
     - ``release-1.1.rst``
   * - release 1.1 build, clean build of ``7c48a45``
     - GDS, views, full sign-off run and own checks, SIGNOFF PASS; idle-power check failed by a collision with a second run on the build folder, passed alone; ``--release`` SIGNOFF PASS; repeats the ECOs of ``f30b8fb`` exactly
     - +10.9 (extracted, after the swap-back)
     - 0
     - +8.8 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,779
     - ``release-1.1.rst``, ``power-1.1.rst``
   * - release 1.1 build, clean build of ``7f36525``
     - GDS, views, full sign-off run and own checks in one ``make signoff``, SIGNOFF PASS, every own check passed; repeats the build of ``7c48a45`` byte for byte
     - +10.9 (extracted, after the swap-back)
     - 0
     - +8.8 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,779
     - ``release-1.1.rst``
   * - 1.2 build, first attempt (spares, LVT decap)
     - fill stage; FF hold -10.1 ps on five MAC-array inputs behind a split sequencer leaf
     - +25.1 (fill stage, before the swap-back)
     - 0
     - -10.1 (FF)
     - 0
     - 0 router markers
     - not measured
     - ``release-1.2.rst``
   * - 1.2 build, second attempt (20 ps hold margin on split leaves, decap in every flavour)
     - GDS and views; sign-off stopped after grid failed on 1,786 spare supply pins
     - +26.9 (fill stage, before the swap-back)
     - 0
     - +1.1 (FF, fill stage)
     - 0
     - 0 router markers
     - 8,931 with spares
     - ``release-1.2.rst``
   * - 1.2 build of ``82d2755`` (spare supply pins connected at fill)
     - GDS, views, full sign-off run and own checks, SIGNOFF PASS, every own check passed; ``--release`` SIGNOFF PASS
     - +10.1 (extracted, after the swap-back)
     - 0
     - +10.5 (FF, both modes)
     - 0
     - 0 router markers; DRC passes
     - 8,931 (8,783 without spares)
     - ``release-1.2.rst``, ``power-1.2.rst``, ``spares-1.2.rst``
   * - slot check 1, LANES 2, one slot with 58 and one with 136 restarts
     - RTL simulation; 492,122 and 534,320 cycles against 500,000, the second missed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - ``slot-1.rst``
