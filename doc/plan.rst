Blackthorn-NICE design specification
=====================================

Blackthorn-NICE estimates, for each resource-block group (RBG) of two uplink carriers, the 8x8
noise and interference covariance of eight receive ports and returns its inverse square root, the
whitening matrix X. It is hardened as one flat ASAP7 block, ``nice``, clocked at 1.0 GHz. Residual
elements arrive on a 256-bit AXI4-Stream on the west edge, whitening matrices leave on a 256-bit
AXI4-Stream on the east edge, and an APB3 slave on the north edge sets the smoother, the diagonal
load, the convergence threshold and the iteration cap.

This document is the specification. The reference model in ``model/nice_model.py`` implements
every formula given here with integer arithmetic, and the testbench compares the RTL with it bit
for bit. Ports and registers are listed in the interface specification (``doc/interface.rst``).

Data flow
---------

One RBG is processed in seven steps. A carrier's RBGs 0 to 67 hold 48 resource elements (four
PRBs) and RBG 68 holds 12 (the 273rd PRB of a 100 MHz carrier at 30 kHz).

1. ``stream_in`` writes the n elements of an RBG into one of the two RE buffers, one element per
   word, and hands the full buffer to the sequencer.
2. R formation. The ``mac_array`` forms the 36 upper-triangle entries of the covariance R over the
   n elements and ``matrix_post`` writes them to bank R in wide format.
3. Smoothing. The ``smoother`` combines R with the carrier's smoothed covariance Rs from bank S and
   writes the new Rs back. The trace of Rs is summed on the way.
4. Scaling. The ``scaler`` picks the even exponent e from the trace and writes the eight rows of
   R' = 2^-e Rs + load I to bank R as 16-bit entries.
5. Start. The sequencer writes the start X0 into the iterate region: the identity at a first RBG,
   otherwise the carrier's previous X rescaled to the new exponent.
6. Iteration. The sequencer runs the Newton-Schulz iteration on the MAC array until the check
   passes or the cap is reached.
7. Output. The eight rows of the final X are read, sent on the east port by ``stream_out`` and
   stored as the carrier's warm start. The step ends when row 7 is loaded into the output register
   of ``stream_out``.

The RE buffer is released to ``stream_in`` after step 2, so the next RBG arrives while steps 3 to
7 run. Steps 2 to 7 of one RBG never overlap those of another.

Number formats
--------------

Every quantity is a two's-complement integer. A format Qm.f has one sign bit, m integer bits and f
fractional bits. Complex entries are stored as two such integers, real part in the low half of the
field and imaginary part in the high half.

========================  ===========  =======================  ===========================================
Quantity                  Format       Width                    Range in normal operation
========================  ===========  =======================  ===========================================
Residual element y        Q0.15        16 + 16 bits             [-1, 1)
Lane accumulator          Q9.30        40 + 40 bits             below 2^37 in magnitude
R and Rs, wide format     Q9.22        32 + 32 bits             below 96 (diagonal), never saturates
Trace of Rs               unsigned     32 bits                  at most 3 x 2^30 counts
R'                        Q2.13        16 + 16 bits             trace in [0.5, 2) before the load
load                      Q2.13        12 bits, unsigned        [0, 0.5)
X, X0 and warm start      Q4.11        16 + 16 bits             [-16, 16)
X^2 (square)              Q5.10        16 + 16 bits             [-32, 32)
P = R' X^2                Q2.13        16 + 16 bits             [-4, 4)
M = (3I - P)/2            Q2.13        16 + 16 bits             [-4, 4)
threshold                 Q2.13        16 bits, unsigned        [0, 8)
exponent e                integer      5 bits, signed           even values from -8 to 10
========================  ===========  =======================  ===========================================

Round half up means adding half of the dropped weight and then shifting right arithmetically, so
``round(v, k) = (v + 2^(k-1)) >> k`` with ``>>`` the arithmetic shift. Saturation clamps to
[-32768, 32767] for a 16-bit part. Every rounding and saturation below is applied to the real and
the imaginary part separately.

R formation
~~~~~~~~~~~

The 36 entries (i, j) with i <= j are numbered in row-major order of the upper triangle, so entry
(i, j) has the flat index ``f(i, j) = 8i - i(i-1)/2 + (j - i)``. The diagonal entries are 0, 8, 15,
21, 26, 30, 33 and 35. For each entry the accumulator sums ``y_i conj(y_j)`` over the n elements:

* real part: ``sum(yi_re * yj_re + yi_im * yj_im)``
* imaginary part: ``sum(yi_im * yj_re - yi_re * yj_im)``

The wide entry is ``round(acc, 8)`` for n = 48 and ``round(4 acc, 8)`` for n = 12, so that RBG 68
has the same weight as a 48-element RBG. Neither can exceed 32 bits (the largest diagonal is
48 x 2^31 / 2^8 = 3 x 2^27). The imaginary part of a diagonal entry is zero.

Smoothing
~~~~~~~~~

At a carrier's first RBG, Rs = R. Otherwise, with the smoother shift s from 1 to 15, each wide
part becomes ``Rs + round(R - Rs, s)``, where the difference is formed with 33 bits. With s = 0,
Rs = R at every RBG. The result lies between the old Rs and R, so it never overflows. The trace
is the sum of the real parts of the eight new diagonal entries, as a 32-bit unsigned number.

Scaling and load
~~~~~~~~~~~~~~~~

Let b be the position of the highest set bit of the trace. The right shift h is b - 12 when that
is odd, otherwise b - 13, and at least 1 (also for a zero trace). Then the trace of ``Rs >> h``
lies in [2^12, 2^14) counts of Q2.13 whenever the trace is at least 2^13. The exponent reported
with X is ``e = h - 9``, the even power of two by which R' is scaled from the real-valued Rs.

The entries of R' are, for row i and column j:

* upper entry (j >= i): ``round(Rs[i][j], h)``, both parts;
* lower entry (j < i): the conjugate of the rounded upper entry (j, i), that is the same real part
  and the negated imaginary part;
* diagonal entry: the load is added to the rounded real part.

None of these can overflow 16 bits. Because the trace before the load is below 2 and the load is
below 0.5, every eigenvalue of R' is below 2.5.

Newton-Schulz iteration
~~~~~~~~~~~~~~~~~~~~~~~

A matrix product C = A B accumulates, for each of the 64 entries of C and for k = 0 to 7,
``A[i][k] * B[k][j]`` (real part ``ar*br - ai*bi``, imaginary part ``ai*br + ar*bi``) and then
rounds and saturates to 16 bits with a shift that depends on the product:

============  ===========  ===========  ==========  =======
Product       A            B            Result      Shift
============  ===========  ===========  ==========  =======
square        X (Q4.11)    X (Q4.11)    T (Q5.10)   12
check         R' (Q2.13)   T (Q5.10)    P (Q2.13)   10
update        X (Q4.11)    M (Q2.13)    X (Q4.11)   13
============  ===========  ===========  ==========  =======

The check product does not store P. For each entry, ``matrix_post`` forms in one pass:

* the deviation ``max(|d_re|, |d_im|)`` with ``d = I - P`` (I is 8192 counts on the diagonal),
  and its largest value over the 64 entries;
* the entry of M = (3I - P)/2 as ``round(3I - P, 1)``, with 3I = 24576 counts on the diagonal;
* for each row, the sum of ``|P_re| + |P_im|`` over its eight entries, and whether the largest row
  sum reaches 24576 (3.0).

The start X0 is the identity (2048 counts on the diagonal) at a first RBG. Otherwise it is the
carrier's stored X shifted by ``d = (h - h_prev)/2`` bits, where h_prev was stored with that X: a
left shift with saturation when d > 0, ``round(x, -d)`` when d < 0. This keeps the stored X the
same whitening matrix in the new scale, since X scales with 2^(e/2).

With the cap c, the threshold t and the update count u starting at 0, the sequencer runs:

1. If u equals c, stop with the converged flag clear.
2. Compute T (square) and P with its deviation, M and row sums (check).
3. If X0 was a warm start, this is the first check of the RBG and the largest row sum reaches 3,
   write the identity into the iterate, set the restart flag and go to step 2. The restart is not
   counted as an update.
4. If the largest deviation is below t, stop with the converged flag set.
5. Compute the new X (update), add 1 to u and go to step 1.

A cap of 0 therefore outputs X0 with no product at all. A threshold of 0 never converges, and a
threshold above 40960 always converges at the first check.

Stability
~~~~~~~~~

Started from the identity, or from any X0 that commutes with R', the iteration converges when
every eigenvalue of R' X0^2 lies in (0, 3). From the identity this holds, because the eigenvalues
of R' are below 2.5, and the error of each eigen-component is squared, roughly, at each update.

A warm start has two further failure modes. First, its R' X0^2 can have an eigenvalue of 3 or
more when the covariance changes between RBGs: a white covariance followed by one interferer equal
on all ports (eigenvalues 8 and 1) gives 8, which the update multiplies by (3 - 8)/2 and drives into
saturation. The largest absolute row sum of P bounds every eigenvalue of P, so the row-sum test of
step 3 restarts such an RBG from the identity. The test is conservative and can also restart a
start that would have converged.

Second, an error component E_ij of X0 that does not commute with R' is multiplied at each update
by about (1 - sqrt(lambda_i/lambda_j))/2 in the eigenbasis of R'. It grows wherever the eigenvalue
ratio of R' exceeds 9. The diagonal load bounds the ratio: with a load of at least one eighth of
the largest eigenvalue of 2^-e Rs, the ratio stays below 9 and a warm start converges. With a
smaller load and a strong interferer, the block stops at the cap with the converged flag clear,
and the reference model gives the same X bit for bit. This is the behaviour the requirements
prescribe, so it is not corrected in hardware. ``model/test_nice_model.py`` shows both sides of the
boundary.

One eighth is the edge of stability, not a margin: near a ratio of 9 an error neither grows nor
shrinks, and in the model a load of one eighth converged within cap 3 in 124 of 200 warm RBGs with
a 9 dB interferer, against 200 of 200 at one quarter. Use a load of about one quarter of the
largest eigenvalue where convergence within the cap matters. The rounding errors of a start from
the identity do not commute with R' either, so with a very small load (0x040 or less) and a strong
interferer even a first RBG stops unconverged.

The load is added after scaling and does not follow the exponent. When e changes by 2 between
RBGs of a carrier, the rescaled warm start sees R' X0^2 moved by up to (lambda + 4 load)/(lambda +
load) on a rise. At the reset load (1/16), a fourfold power step starts near 2 and may need more
than three updates; a load of 0x080 starts near 1.5 and converges.

The check follows an update only when the cap has not been reached, so the X of the last allowed
update goes out unchecked and its converged flag is clear even where that X is good. The next
warm start of the carrier then checks it first.

First RBG rule
~~~~~~~~~~~~~~

An RBG is a first RBG of its carrier, with Rs = R and X0 = I, when any of these holds:

* its index is 0;
* its index is not the carrier's previous accepted index plus one;
* it is the carrier's first RBG since a core reset;
* ``stream_in`` dropped an RBG of that carrier since the carrier's previous accepted RBG.

An RBG that is not first is warm-started.

Memories
--------

Each memory is a ``fakeram7_64x256`` (64 words of 256 bits, one port, no write mask) behind the
wrapper ``sram_64x256``, whose read data is registered beside the macro, so data read in cycle t is
usable in cycle t + 2. A bank is read or written at most once per cycle.

Wide entries occupy 64 bits (real part in bits 31:0, imaginary in 63:32) and the wide entry with
flat index f lies in word f/4 at bit 64(f mod 4). A matrix row of 16-bit entries occupies one word
with column j in bits 32j+31:32j (real part low). RE buffer words use the input beat's packing.

======  =========  ========================================================
Bank    Words      Contents
======  =========  ========================================================
RE 0/1  0 to 47    elements of one RBG, element k in word k
R       0 to 8     R, wide format
R       16 to 23   R' rows 0 to 7
S       0 to 8     Rs of carrier 0, wide format
S       16 to 24   Rs of carrier 1, wide format
S       32 to 39   M rows 0 to 7
X       0 to 7     warm-start X of carrier 0
X       8 to 15    warm-start X of carrier 1
X       16 to 23   iterate (odd updates)
X       24 to 31   square (when the iterate is in bank T)
T       0 to 7     square (when the iterate is in bank X)
T       8 to 15    iterate (X0 and even updates)
======  =========  ========================================================

X0 goes to the iterate region of bank T. Each update reads the iterate from one bank and writes
the new iterate to the other, and the square always goes to the bank that does not hold the
iterate, so no product reads the bank it writes. The check product reads R' from bank R and the
square, and writes M to bank S. A restart writes the identity into the iterate region in use. The
warm start h_prev and the valid flag of each carrier are held in sequencer registers.

Schedule
--------

The MAC array has LANES lanes. Each lane multiplies two complex 16-bit operands (four real 16x16
products) and adds the complex result into a pair of 40-bit accumulators. A read issued in cycle c
gives data in c + 2, which the operand registers of each lane pair take. The lane then has five
stages, so the accumulators hold the pass's sum at the end of c + 7:

=================  ==============================================================================
Stage              Logic
=================  ==============================================================================
operand select     picks the two operands, recodes both parts of the second into radix-4 Booth
                   digits and registers the first with its negation
partial products   forms the 16 Booth rows of each complex part and reduces them to 8 with 4:2
                   compressors
reduction          two more levels of 4:2 compressors leave a sum and a carry row per part
complex part       one 33-bit adder per part
accumulate         one 2:1 multiplexer and one 40-bit adder
=================  ==============================================================================

Each complex part is the sum of two real products, so both products share one compressor tree. A
subtracted product (ai bi in a product, ar bi in R formation, which multiplies by the conjugate)
takes its Booth digits with the signs swapped, so the complex combine needs no adder of its own.
Each row carries its sign bit inverted, and the constant that this leaves (0x2AAB x 2^18 modulo
2^33) is placed in free bits above the first rows, so no column grows. Both parts fit 33 bits, and
the tree works modulo 2^33.

The accumulator update ``acc <= (first ? 2^(k-1) : acc) + p`` closes in one cycle. Seeding the first
product with half the weight of the rounding shift k gives exactly the round half up of the
specification, so ``matrix_post`` only shifts and saturates.

Entries are dealt to the lanes as a flat list. In pass q, lane l computes entry qL + l of the list
(L = LANES), and lanes whose entry lies past the end of the list are idle.

* R formation: the list is the 36 upper-triangle entries. Each pass reads RE words 0 to n-1, one
  per cycle, and every lane picks its two ports from the broadcast word. It takes ceil(36/L) x n
  cycles.
* Products: the list is the 64 entries of C in row-major order. Each pass reads B rows 0 to 7, one
  per cycle, and each lane takes B[k][j] for its column j and A[i][k] for its row i. A pass spans
  at most two rows of C, so two row registers hold those rows of A. For the square, A and B are the
  same matrix in the same bank, so a pass reads its B rows in an order that ends with the A row
  that the next pass needs, and the row register takes that word as it passes. No product stalls
  for a row load, and a product takes ceil(64/L) x 8 cycles of issue.

The two A row registers are held once, centrally. Each lane pair registers its own copy of the
broadcast RE word and of the two A entries of the current column, so no operand net drives more
than two lanes. ``matrix_post`` captures the L results of a pass in one cycle and rounds one entry
per cycle while the next pass accumulates, which is possible because a pass lasts at least eight
cycles and L is at most six.

The next product starts issuing right after the previous one and waits only for the rows it needs.
The update is issued before the check's result is known and is abandoned when the check passes or
restarts the RBG. The output reads X after the last update has written all eight rows, one row
every two cycles at most, and reads a row again if ``stream_out`` is still full.

Cycle counts
~~~~~~~~~~~~

With PR = ceil(36/L), P = ceil(64/L), pR = 35 - L(PR - 1), p = 63 - L(P - 1) and s = 1 for L of 5
or more (else 0), each step takes the cycles below, counted from its first issue cycle to the next
step's. The model's ``cycles`` function gives the same sum, and the sustained workload of the
testbench fails when the measured span differs from that sum plus one idle cycle per RBG.

The smoother returns each word five cycles after its read is issued, and a write of bank S takes
the place of a read of Rs in the same cycle. A warm smoothing step therefore issues five reads,
waits for five writes and issues the last four reads.

=============================================  ========================  =============
Step                                           Cycles                    LANES = 4
=============================================  ========================  =============
R formation                                    PR x n                    432
R drain (RE buffer released in its 4th cycle)  12 + pR                   15
smoothing                                      9 first, 14 warm          14
trace drain                                    7                         7
scaling                                        40                        40
scaling drain                                  6                         6
start (X0)                                     8 identity, 19 warm       19
first square, after start or restart           8P                        128
check                                          8P + 4 + p                135
update that continues                          8P + 7 + p                138
update abandoned (converged or restart)        15 + p                    18
square after an update                         8P + 4 + p + s            135
restart                                        8                         8
output after start or an abandoned update      18                        18
output after an update that hit the cap        18 + 2 ceil((11 + p)/2)   32
finish                                         1                         1
=============================================  ========================  =============

A warm RBG of 48 elements that reaches cap 3 without converging therefore takes 3,347, 2,332,
1,783, 1,518 and 1,283 cycles at LANES = 2, 3, 4, 5 and 6. A first RBG is 16 cycles shorter. A
restart adds the abandoned square, check and update and the restart itself, so a restarted RBG
that reaches cap 3 takes 3,888 cycles at LANES = 2. Back-to-back RBGs add one idle cycle between
them.

A 0.5 ms slot of 500,000 cycles must take the 138 RBGs of both carriers. At LANES = 2 and cap 3,
a slot without restarts takes 460,744 cycles from its first beat to the eighth beat of its last
RBG, and each restart adds 541, so one instance covers a slot only while at most 72 of its RBGs
restart. A slot in which every warm start restarts takes 534,320 cycles and misses the
requirement (``scripts/slot_check.py``, ``runs/slot-1.rst``). The goal is a mean of at most
6,800/LANES cycles (3,400 at LANES = 2) per 48-element RBG on the sustained workload (cap 3,
warm-started, both carriers).

Clocks, resets and crossings
----------------------------

``core_clk`` (1.0 GHz) clocks everything except the APB slave and its configuration registers,
which run on ``apb_pclk`` (100 MHz). The two clocks are asynchronous.

Each reset input is active low and may be asserted asynchronously. It passes a two-flop
``reset_synchronizer`` in its own domain. The APB domain takes its reset from the second stage, so
it enters reset two ``apb_pclk`` edges after ``apb_presetn`` falls and leaves it two edges after the
pin rises. The core synchronizer's second stage feeds one pipeline flop for each unit and one for
each of the masks of ``s_axis_tready`` and ``m_axis_tvalid``, so that every reset tree starts near
its loads. The copies sample the settled second stage, never the first stage, so they all change
on the same edge, and the core domain enters reset three ``core_clk`` edges after ``core_rst_n``
falls and leaves it three edges after the pin rises. A reset must be held for at least three cycles
of its domain's clock. All other flops reset synchronously, because no ASAP7 scan flop has an
asynchronous reset.

===============================  ======================================================================
Crossing                         Scheme
===============================  ======================================================================
configuration, APB to core       The registers stay in the APB domain. One APB cycle after a write
                                 changes them, a toggle flips. The core synchronizes the toggle and,
                                 on each change, copies all four registers into its shadow registers.
                                 The sequencer copies the shadows at an RBG start only.
configuration during APB reset   While the core sees the synchronized APB reset, it loads the shadows
                                 with the reset values and samples nothing from the APB domain.
configuration after core reset   The core copies the registers once after its reset ends, and starts
                                 no RBG in the 32 cycles after the reset, so that a write that met the
                                 copy is followed by its toggle first.
status read, core to APB         Four-phase request and acknowledge levels through bit synchronizers.
                                 On a rising request the core copies its status into a hold register
                                 and then raises the acknowledge; it lowers the acknowledge after the
                                 request falls. The hold register has no reset.
status during a core reset       The core's reset indication is stretched to 32 core cycles after the
                                 reset ends and synchronized into the APB domain. A status read that
                                 sees it ends at once with an error. After a core reset the core
                                 ignores the request until it has seen it low.
===============================  ======================================================================

Because the hold register keeps its value through a core reset and the core does not copy into it
again until the request has fallen, a status read that has already seen the acknowledge returns the
complete snapshot even if a core reset lands during its last APB cycles. A read that sees the reset
indication first ends with ``apb_pslverr``.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domain running.

Core reset alone: ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third core edge after
``core_rst_n`` falls until the third edge after it rises. An RBG being received or processed is
dropped and an output transfer in progress is abandoned. The smoother state and warm start of
both carriers become invalid, so each carrier's next RBG is a first RBG. The status counters clear.
APB writes complete normally, and the core copies the configuration after its reset ends. APB
status reads end with ``apb_pslverr`` while the stretched reset indication is seen.

APB reset alone: ``apb_pready`` stays low and no APB transfer completes. The configuration
registers return to their reset values, and the core loads the same values into its shadows while
it sees the reset, so the next RBG that starts uses them. An RBG in flight keeps the configuration
it started with. The streams continue.

Clock gating and idle
---------------------

Each unit is clocked through its own ``clock_gate`` (ICG cell, test enable on ``scan_en``). The
domain's synchronized reset is ORed into every unit enable of that domain, because the flops reset
synchronously and need clock edges while reset is asserted. The two row registers of the MAC array
have a gate each, which opens only when that register loads. They have no reset, so their enables
carry no reset term. Synchronizers and the enable logic run on the free-running clocks.

==============  ===================================================================
Unit            Gate opens when
==============  ===================================================================
stream_in       ``s_axis_tvalid`` is high or a buffer is handed over or released
mac_array       R formation or a product is in progress
matrix_post     results of R formation or a product are in its pipeline
smoother        smoothing is in progress
scaler          scaling is in progress
sequencer       an RBG is waiting or in progress, or a status or configuration copy
stream_out      an output beat is loaded or held
apb_regs        ``apb_psel`` is high or a crossing is pending
matrix banks    the bank is read or written, and the cycle after
==============  ===================================================================

The SRAM chip enables are low when no access is made. Idle means ``s_axis_tvalid`` low and the APB
quiet, with no RBG pending. Idle standard-cell power must be at most 15% of the sustained
workload's.

Scan
----

Every flop but the first stage of each synchronizer is a scan flop on one of nine chains: chains 0
to 7 hold the ``core_clk`` flops and chain 8 the ``apb_pclk`` flops, with ``scan_in[k]`` and
``scan_out[k]`` as ends. No chain ends on a synchronizer's first stage. The RTL declares the scan
ports and ties ``scan_out`` low. The flow swaps flops for SDFH cells after synthesis and stitches
the chains after global placement, when every flop has a location.

The ``core_clk`` flops (7,102 at LANES = 2) are sorted from west to east and cut into eight strips
of 887 or 888 flops each. Within a strip, the chain takes the flops of one clock net (one clock gate's
output or the free-running clock) at a time, from west to east, so that few links cross between
the subtrees of different gates, where the arrival difference would call for hold buffers. Through
the flops of each clock net the chain runs north along the western half and back south along the
eastern half, so that it starts and ends near the south edge, where the scan ports are placed. The 73 ``apb_pclk`` flops form chain 8 in the same way. A chain may pass between
units, and so between clock gates of one clock, because ``scan_en`` opens every gate and the tree
balances the gated branches. The stitch stage writes the order of every chain to
``scan_chains.json`` beside the database, which the shift simulation reads.

The requirements give the scan ports no budget. They are constrained like the whitening stream in
functional mode (500 ps each way for chains 0 to 7, 5 ns for chain 8 on ``apb_pclk``) and with
half the period (5 ns) while shifting.

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 100 MHz. ``scan_en``
opens every clock gate, and ``scan_mode`` holds the outputs of the reset synchronizers inactive,
so no flop is reset while shifting. SDFH has only an inverting output, so each chain inverts the
data at every stage.

Clock trees
-----------

Both trees are built after detailed placement from SLVT buffers, BUFx16f at the root and BUFx16f
or BUFx12 below, with clock wires estimated on M5, whose resistance is about a third of the
default estimate. Leaves hold up to 30 sinks within 60 um. Each clock gate roots a subtree of its
own, and the tree builder balances the gated and free-running branches with chains of delay
buffers. The clock gates are swapped to their SLVT flavor before the tree is built, because every
gated branch passes one. The SLVT buffers and gates add a few hundred cells to the SLVT share,
which stays well under its limit.

Four corrections follow the tree builder. A register leaf whose slowest sink sees more than
60 ps of slew at SS in the placement estimate first gets a BUFx16f back if it has a BUFx12f. If it
is still slow, its sinks are divided along the longer side of their box between the leaf buffer
and a copy of it on the same input net, each at the centre of its half, and a half that is still
slow is divided once more. No register gains a buffer stage. The sparse free-running registers
(the core reset copies among them) spread over whole leaves, and the limit lies well under the
60 ps at TT that the clock pins must meet, because extraction slows the leaves. A BUFx16f is
placed at the ``core_clk`` port, which lies far from the root of the tree. Then the delay buffer
nearest the latest register on its clock path is taken off, one at a time, until that path has
none, because the builder balances the gated branches on its own delay model and pads some of
them past the deepest one. Last, BUFx12f pads go behind the port buffer until the ``core_clk``
register mean at SS in the placement estimate is within half a stage of a target. The estimate's
offset from the extracted mean differed by about 6 ps between two trees, so the rerouting ECO
trims the mean again on the extracted tree (below).

The SRAM clock pins are taken off their nets before the tree is built. Each is then driven by a
BUFx16f of its own, placed beside the buffer of the register leaf of the same gated clock that is
driven nearest to the pin and fed from the same net, so the SRAM is clocked at the depth of the
registers that capture its read data and drive its inputs. Left on their nets, the SRAMs would get
a macro tree of their own and be clocked well ahead of those registers. Hung on the leaf itself,
the pin's long branch slows the leaf's registers.

The placement estimate does not bound every routed leaf. After detailed routing, the rerouting
ECO stage splits each register leaf whose extracted edge at SS exceeds 60 ps in two halves, the
second driven by a copy of the leaf's buffer fed from the same net, so no register gains a buffer
stage.

The same stage holds the ``core_clk`` mean to the figures that the top balances against (release
1.0's means at SS and FF, within 2 ps). It reads the routed design's extracted parasitics ahead of
the constraints, and when the mean is off it times every pair of a port buffer size (BUFx16f,
BUFx12f, BUFx6f, BUFx4f) and a root pad (BUFx12f, BUFx6f, BUFx16f, one stage, inserted on the
shortest net of the root chain) and keeps the pair closest to both targets. A root stage moves
every register and SRAM clock pin alike, so no path inside the block or at a port budget moves.
A buffer stage adds about 1.5 times as much at SS as at FF, and no stage adds less than about
12.8 ps at SS. A smaller port buffer loads the port's driver less and takes about 2 ps off at every
corner. Flavor swaps of the root buffers move SS far more than FF, and are not used.

The stage also times the data ports without their driving cells, as the integration notes' hold
margins count, and gives each register input that a port reaches under release 1.0's hold margin
for its interface a delay buffer per round, up to eight rounds, where setup at the input keeps
40 ps.

The constraints pick the register that the port budgets count from, the one nearest the mean
clock arrival, when they are read. The stages up to detailed routing read them on bare pins. Read
so on the release 1.1 build's final database, they picked a register with a late arrival of
350.0 ps at SS against a mean of 299.6 ps, so those stages see the port paths shifted against
sign-off. The rerouting and threshold-voltage
ECOs read the extracted parasitics first and see the ports as sign-off does.

The latest register clock arrival of ``core_clk`` at SS must stay at or below 400 ps, 40% of the
period, so that the top can balance the block against its own registers with a short trunk. The
clock report (``scripts/clock_report.py``) measures it, with the spread of the port registers'
arrivals, which must stay within 30 ps of their mean.

After the tree the constraints are read again with the clocks propagated, so that the port
budgets count from the mean clock arrival at the registers. Setup is repaired at SS with a margin
of 5 ps, then hold at SS and FF together with a margin of 8 ps. The scan controls are left free in
these repairs, so that the shift paths from QN to SI also get hold buffers. In every repair of the
flow the SRAM's setup and hold times are raised by half, which gives its inputs 25 ps more hold
margin, because the SRAM's 50 ps hold time is the largest in the block and its inputs lost up to
14 ps between global routing and extraction.

Every stage estimates signal wires with the platform's per-layer resistance and 1.12 times its
capacitance, the median ratio of extracted to estimated capacitance on the nets of over 5 fF of an
earlier routed database. On global-route parasitics, slew and capacitance are repaired with a
margin of 20% and setup with a margin of 20 ps, then hold. The design is then routed globally
again and the three repairs are repeated on the new routes, with a hold margin of 15 ps, until
slew passes, setup keeps 10 ps and every input keeps 12 ps of hold, because each round's
legalization and rerouting moves wires and detailed routing took up to 8.4 ps of hold from inputs
repaired to 8 ps. In these rounds the SRAM's hold time is raised by 36%, which keeps its 83 ps.

Floorplan
---------

The core is a rectangle of 1.2:1, width to height, sized for 52% utilization (standard cells with
scan, plus macros). At RTL freeze the outline is set from the synthesized area. The six SRAMs
(33.25 x 46.8 um, all 521 signal pins on the left edge on M4) stand in two rows along the north and
south core edges, flush with them, with their pin edges facing the logic they serve and ``rd_out``
toward the centre band:

==========  ====================  ===========  ==========================
Macro       Position              Orientation  Pin edge faces
==========  ====================  ===========  ==========================
RE 0        north-west corner     MY           east
RE 1        south-west corner     R180         east
bank R      north, after RE 0     R0           west, toward RE 0
bank S      north, after bank R   MY           east
bank X      south, after RE 1     MX           west, toward RE 1
bank T      south, after bank X   R180         east
==========  ====================  ===========  ==========================

The floorplan stage sizes the core from the scan-replaced netlist. At LANES = 2 the standard cells
take 7,958.6 um2 and the six SRAMs 9,336.6 um2, so 52% utilization needs 33,260 um2. An aspect of
1.2 gives 199.8 x 166.5 um, which rounds to whole rows (0.27 um) and a row count that is a multiple
of four: 198.72 x 167.40 um, with a 5.4 um margin to a die of 209.52 x 178.20 um (37,337 um2).
This outline is frozen with the RTL, and the flow takes it as ``CORE_SIZE``. The SRAMs take
2 x 46.8 um of the height, which leaves a centre band of 73.8 um for the datapath. Across the
width, RE buffer 0 (33.25 um), its 40 um shared channel, banks R and S (66.5 um) and a 20 um
channel leave about 39 um at the east end for ``stream_out`` and ``apb_regs``.

Each pin edge has its own channel of at least 20 um, and two pin edges that face each other share
one of at least 40 um. The hold buffers of the SRAM inputs (about five for each pin) go on the band
side of the channels. The MAC lanes, their operand registers and ``matrix_post`` occupy the centre
band, ``stream_in`` the west end and ``stream_out`` and ``apb_regs`` the east end.

Cells are placed for wire length at a density of 50%. A register that drives SRAM inputs has a
whole cycle from its clock to the SRAM pin, while its D pin ends a path of up to ten gates, so
after global placement each such register that lies more than 50 um from the gate driving its D
pin is moved next to that gate, with the inverter it drives. Repair then buffers the long wire on
the register's output side.

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which reaches the M1 rails through
M2 followpins and straps on the layers between, and the SRAMs' M4 supply pins through M5 straps
over them. The static IR drop must be at most 2% per rail, with 3 mW for each SRAM.

Pins are placed by interface: ``s_axis_*`` on the west edge, ``m_axis_*`` on the east edge,
``apb_*``, both clocks and both resets on the north edge, and ``scan_*`` on the south edge.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a late change can be made in the metal
layers alone. The changes that a block like this one takes late are small: a fix in a control
decode or an enable, a new counter or status field, a mux on a data bit, and a hold or slew fix
found at sign-off. A group of spares is sized for one such change in its neighbourhood:

=========================  ======  =================================================================
Cell                       Count   Used for
=========================  ======  =================================================================
``SDFHx1`` (LVT)           3       register bits, the design's own scan flop
``ICGx2`` (SLVT)           1       a new enable on a register group, the project's clock gate
``NAND2x1``, ``NOR2x1``    2 each  control decode
``INVx1``                  2       polarity
``BUFx2``, ``HB1xp67``     1 each  slew and hold fixes
``AOI21x1``, ``OAI21x1``   1 each  enables and set or clear terms
``AOI22x1``, ``OAI22x1``   1 each  a two-way mux on a data bit
``XOR2x1``, ``XNOR2x1``    1 each  counter and compare bits
``HAxp5``, ``MAJx2``       1 each  increment and carry
``TIEHIx1``, ``TIELOx1``   1 each  constants, and the TIELO ties every input of the group
=========================  ======  =================================================================

A status field of seven bits that crosses into the APB hold register needs 14 to 17 flops, so a
group has three and such a change draws on its five or six nearest groups. Logic cells are LVT,
which meets 1 GHz at SS across 25 um of wire and does not count against the SLVT share. The clock
gate is SLVT like every gate in the trees. A group takes 22 cells and 3.16 um2.

Every row site must lie within 25 um (Manhattan distance) of a complete group. The groups are
centred on a diamond lattice, with points 40 um apart along each line and lines 20 um apart,
offset by half a step, which reaches every point within 20 um. Points that fall on a macro move to
the nearest row, and a group is added wherever a row site is still more than 22 um from every
centre, which leaves 3 um for the group's own extent and for legalization. At the frozen outline
this gives 47 groups, 1,034 cells and 148.7 um2, 1.7% of release 1.1's 8,779.4 um2 of standard
cells.

The spare stage runs after scan stitching and before detailed placement, so the stitcher never
sees a spare flop and every spare is legalized with the design. Every input is tied low and every
output is left open. Cells are named ``spare_gNN_<kind>_<n>``, and every later stage that swaps or
resizes cells skips that prefix. The combinational spares and the tie cells are ``dont_touch``
from the start. The spare flops are left free until the clock trees are built, because the tree
builder stops on a ``dont_touch`` flop, and are ``dont_touch`` after that. A spare flop's clock is
tied low, so it belongs to no clock tree and no chain. The floorplan check counts spare flops
apart from the design's flops and fails on a free spare flop in a chain or a row site beyond
reach. ``make spare-report`` lists each group's place and contents, used or free.

Decap
-----

The fill stage places the kit's decap cells (``DECAPx10`` down to ``DECAPx1``, in each of the three
flavours) in every gap of the rows that one fits, and plain filler in the gaps of one to three
sites that remain. The decap cells have no
Liberty view, so they add nothing to the power figures.
