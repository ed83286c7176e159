Blackthorn-NICE interface specification
=======================================

This document gives what is seen at the ports and registers of ``nice``, fully enough to verify
the block from. The function behind them is in the design specification (``doc/plan.rst``).

Ports
-----

=====================  =====  ======  =========  ==========================================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ==========================================================
``core_clk``           in     1                  core clock, 1.0 GHz
``core_rst_n``         in     1       async      core reset, active low, at least 3 core cycles
``apb_pclk``           in     1                  APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_presetn``        in     1       async      APB reset, active low, at least 3 APB cycles
``s_axis_tvalid``      in     1       core       residual beat valid
``s_axis_tready``      out    1       core       residual beat accepted
``s_axis_tdata``       in     256     core       one resource element: port p in bits 32p+31:32p, I low, Q high
``s_axis_tlast``       in     1       core       last element of an RBG
``s_axis_tuser``       in     8       core       bit 7 carrier, bits 6:0 RBG index (0 to 68)
``m_axis_tvalid``      out    1       core       whitening beat valid
``m_axis_tready``      in     1       core       whitening beat accepted
``m_axis_tdata``       out    256     core       row r of X: column j in bits 32j+31:32j, real low, imaginary high
``m_axis_tlast``       out    1       core       high on beat 7 (row 7)
``m_axis_tuser``       out    20      core       see below
``apb_psel``           in     1       APB        APB3 select
``apb_penable``        in     1       APB        APB3 enable
``apb_pwrite``         in     1       APB        APB3 write
``apb_paddr``          in     12      APB        byte address; bits 1:0 are ignored
``apb_pwdata``         in     32      APB        write data
``apb_prdata``         out    32      APB        read data
``apb_pready``         out    1       APB        transfer complete
``apb_pslverr``        out    1       APB        transfer error, valid with ``apb_pready``
``scan_en``            in     1       static     scan shift enable, 0 in functional mode
``scan_mode``          in     1       static     test mode, 0 in functional mode
``scan_in``            in     9       both       chain inputs: bits 7:0 core chains, bit 8 APB chain
``scan_out``           out    9       both       chain outputs, tied low before stitching
=====================  =====  ======  =========  ==========================================================

Output side information, ``m_axis_tuser``, is the same on all eight beats of an RBG:

=======  ===========  ================================================================
Bits     Field        Meaning
=======  ===========  ================================================================
6:0      index        RBG index
7        carrier      carrier
12:8     exponent     e, two's complement, even, -8 to 10; X is scaled by 2^(e/2)
16:13    iterations   number of updates made, 0 to 8
17       converged    the check passed before the cap was reached
18       cold         X0 was the identity (first RBG or restart)
19       restart      a warm start failed the row-sum test and was restarted
=======  ===========  ================================================================

X is in Q4.11 and approximates 2^(e/2) Rs^-1/2, where Rs is the smoothed covariance of the
residuals taken as fractions (Q0.15). The whitening matrix is therefore X x 2^(-11-e/2).

Residual stream
---------------

Each beat is one resource element. The first beat of an RBG sets its carrier and index. An RBG
with index 68 has 12 beats, every other RBG 48, and ``s_axis_tlast`` must be high on the last beat
and only there. ``stream_in`` drops an RBG and counts it in ``STATUS.dropped`` when:

==============================================  ============================================================
Fault                                           Action
==============================================  ============================================================
tlast on a beat before the last                 the RBG is dropped at that beat; the next beat starts a new RBG
no tlast on the last beat (late or missing)     the RBG is dropped; beats are discarded up to and including
                                                the next beat with tlast
index above 68                                  the RBG is dropped; beats are discarded up to and including
                                                the next beat with tlast
tuser differs from the RBG's first beat         the RBG is dropped at that beat; beats are discarded up to and
                                                including the next beat with tlast
==============================================  ============================================================

The beat with tlast that ends a discard can be the faulty beat itself. A drop makes the carrier's
next accepted RBG a first RBG. Beats discarded after a drop may belong to another RBG, which is
then lost without being counted, and its carrier sees an index gap.

``s_axis_tready`` is a register gated by the synchronized core reset, so it is low during a core
reset. Otherwise it is high while ``stream_in`` has a free RE buffer for the RBG being received, or
is discarding. It falls one beat ahead, only when the beat at the port could be the last of its RBG
and the other buffer is still full, so a well-formed RBG is always accepted whole. A faulty beat in
one of the last two positions can cause a one-cycle bubble, after that beat or after the next one.
With both RE buffers full, it stays low until the sequencer releases one, which happens when the R
formation of the older RBG ends.

Whitening stream
----------------

Each RBG that is not dropped gives exactly eight beats, in the order the RBGs were accepted, rows 0
to 7, with ``m_axis_tlast`` on row 7. The beats follow the AXI4-Stream rules: once
``m_axis_tvalid`` is high, ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until
``m_axis_tready`` is high. The output register of ``stream_out`` drives ``m_axis_*``.

While rows 0 to 6 wait, the sequencer starts no further RBG. An RBG ends when row 7 is loaded into
the output register, so while row 7 waits, the next RBG is processed up to its own first row. The X
being sent is therefore never overwritten, however long the stall. Input is accepted until both RE
buffers hold a complete RBG that cannot start.

During a core reset ``m_axis_tvalid`` is low, and a beat that was offered is withdrawn: the rest of
that RBG's output is lost.

APB registers
-------------

Every transfer except a ``STATUS`` read completes in the access phase with no wait state. A read
of ``STATUS`` waits for the core handshake (five APB cycles in all, sometimes six, at 1.0 GHz and
100 MHz) and ends with an error while the core is in reset. An RBG counts as output from the core
cycle after its eighth beat appears on ``m_axis_tdata``. Bits not listed read as zero and ignore
writes. Every configuration write flips the crossing toggle, even when the value is unchanged.

=======  ============  ======  =============  ================================================================
Offset   Register      Access  Reset          Fields
=======  ============  ======  =============  ================================================================
0x000    ``ID``        RO      0x4E494345     block identifier
0x004    ``SMOOTH``    RW      0x00000002     3:0 smoother shift s
0x008    ``LOAD``      RW      0x00000200     11:0 diagonal load, Q2.13 (0x200 is 1/16)
0x00C    ``THRESH``    RW      0x00000100     15:0 convergence threshold, Q2.13 (0x100 is 1/32)
0x010    ``CAP``       RW      0x00000003     3:0 iteration cap; a value above 8 in bits 3:0 stores 8
0x014    ``STATUS``    RO      0x00000000     15:0 RBGs output (wraps), 23:16 RBGs dropped (saturates at
                                              255), 24 busy (a complete RBG waits in an RE buffer or is
                                              being processed), 31:25 RBGs capped (saturates at 127,
                                              from release 1.2.1)
0x018    ``PARAMS``    RO      LANES          3:0 LANES, 11:8 scan chains (9)
=======  ============  ======  =============  ================================================================

A write to a read-only register or to an unmapped address has no effect and ends with
``apb_pslverr``. A read of an unmapped address returns zero with ``apb_pslverr``.

``STATUS.busy`` is clear while an RBG is partly received or discarded, and once row 7 of the last
RBG is in the output register, whether or not it has been taken. A clear busy bit therefore does
not mean that the whitening stream has drained, and a core reset at that point withdraws row 7.

``STATUS.capped`` (bits 31:25) counts the RBGs output with the ``converged`` bit of
``m_axis_tuser`` clear, that is, the RBGs that ended at the cap without passing the check. It
counts each such RBG in the same core cycle as ``STATUS`` bits 15:0 count it. With ``CAP`` at 0 no
RBG converges, so every RBG output is counted. The count stops at 127 and stays there until the
core reset clears it with the other counters. A read returns it from the same snapshot as bits
24:0. The field exists from release 1.2.1; releases 1.0 to 1.2 read it as zero.

Where requests meet
-------------------

===================================================  ==========================================================
Case                                                 Outcome
===================================================  ==========================================================
APB write to a configuration register as an RBG      The core copies all four registers together. With
starts                                               ``apb_pclk`` at 100 MHz and ``core_clk`` at least four
                                                     times faster, an RBG that starts at least 40 ns after the
                                                     write's access phase uses the new value, and one that
                                                     starts earlier uses the old one. In between the order is
                                                     free, but an RBG never sees a mix of old and new
                                                     registers. An RBG starts two core cycles after its last
                                                     beat is accepted, or two core cycles after the previous
                                                     RBG's row 7 is loaded into the output register, whichever
                                                     is later, and never in the 32 cycles after a core reset.
Configuration change during an RBG                   The RBG keeps the configuration it started with.
Two writes within one RBG                            The RBG that starts next uses the last value written.
Status read during a core reset                      Ends with ``apb_pslverr`` and ``apb_prdata`` zero, at once
                                                     once the APB side sees the reset indication, that is from
                                                     two to three APB cycles after the core reset starts; a read
                                                     started earlier waits and then ends the same way.
Core reset during a status read                      The read returns the complete snapshot taken before the
                                                     reset, or ends with ``apb_pslverr``; never partly changed
                                                     or cleared data without an error.
Status read in the first APB cycle after a core      Ends with ``apb_pslverr`` while the stretched reset
reset ends                                           indication is seen, otherwise returns the cleared counters.
APB reset during a status read                       The read does not complete; after the reset a new read
                                                     works.
APB reset during an RBG                              The RBG in flight completes with its configuration; the
                                                     next RBG that starts uses the reset values.
Core reset during an RBG                             The RBG is dropped without output and without counting;
                                                     both carriers start again with a first RBG.
Input arriving while the output is stalled           Accepted until both RE buffers hold a complete RBG that
                                                     cannot start, then ``s_axis_tready`` stays low until the
                                                     stall ends and the older buffer has been formed.
Transfer in the first core cycle after a core reset  ``s_axis_tready`` is high from the third core edge after
ends                                                 ``core_rst_n`` rises; that beat is accepted as the first
                                                     beat of an RBG. No RBG starts processing in the 32 cycles
                                                     after the reset.
APB access in the first APB cycle after an APB       Completes normally when its setup phase starts after the
reset ends                                           second APB edge after ``apb_presetn`` rises; a setup phase
                                                     in the last reset cycle gets one wait state.
Beat while the core enters reset                     Beats accepted in the three core cycles before the
                                                     synchronized reset takes effect are dropped with their RBG.
===================================================  ==========================================================

Integration notes
-----------------

* Both resets may be asserted asynchronously. Hold each low for at least three cycles of its
  clock, with the clock running.
* ``scan_en`` and ``scan_mode`` must be low in functional operation.
* ``core_clk`` must be at least four times faster than ``apb_pclk`` (tested at 1.0 GHz against
  100 MHz). Back-to-back configuration writes at a smaller ratio can leave the core with a mix of
  their values, and with the core slower than the APB clock an APB reset can overtake a pending
  toggle.
* ``apb_pclk`` may stop between transfers once one edge has followed the last write, since that
  edge flips the write's toggle.
* ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are each a register ANDed with the
  synchronized reset of its domain.
* The output delay budget assumes the combiner registers ``m_axis_*`` within 500 ps of the clock
  edge; the input budget assumes the channel estimator drives ``s_axis_*`` 400 ps after it.
