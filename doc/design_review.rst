Design review findings
======================

The plan was reviewed from the requirements alone before design work, and the specification was
read again later against the requirements. Each finding below names its failing case, its
severity, the fix or the reason for none, and the test or run that covers it. The state column says
whether that test or run exists and passes on the current design (bench runs at LANES = 2, as
committed). Bench runs are named by their ``+test`` argument in ``design.json``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Idle block with every unit gate closed; a core reset pulse never reaches the warm-start and
       smoother valid flags, so the next RBG smooths into stale state. An APB reset with
       ``apb_psel`` low leaves the configuration unchanged.
     - high
     - Each domain's synchronized reset is ORed into every gate enable of that domain; the
       synchronizers and the enable logic run on the free-running clocks.
     - bench ``reset_idle``; four-state reset simulation (``scripts/reset_xcheck.py``)
     - passes
   * - DR-2
     - A strong interferer gives an eigenvalue ratio of R' near 64; an error of a warm start that
       does not commute with R' grows by 3.5 at each update.
     - high
     - None to the function, which the requirements prescribe. The specification states the
       stability condition and the role of the load; the block stops at the cap with the
       converged flag clear, as the model does.
     - bench ``interferer``; model test of the boundary
     - passes
   * - DR-3
     - The smoothed trace crosses a band edge, e changes by 2 and the unscaled warm start is off
       by a factor of 2 (R' X0^2 near 0.25 or 3.8).
     - high
     - e (as h) is stored with each carrier's X, and X0 is shifted by (h - h_prev)/2 bits.
     - bench ``noise_step``
     - passes
   * - DR-4
     - RBG 68 has 12 elements; a 48-element rule drops it or merges the next RBG into it.
     - medium
     - RBG 68 carries 12 elements and R is weighted by 48/n before smoothing.
     - bench ``workload`` (RBG 68 of both carriers) and ``malformed``
     - passes
   * - DR-5
     - A carrier whose RBG 0 is missing smooths into and warm-starts from a stale RBG.
     - medium
     - First-RBG rule: index 0, index gap, first since core reset, or after a dropped RBG.
     - bench ``index_gap``
     - passes
   * - DR-6
     - The core samples the configuration while the APB domain resets and captures a mix of old
       and reset bits (cap 11).
     - medium
     - While the core sees the synchronized APB reset, it loads its shadows with the reset
       constants and samples nothing.
     - bench ``apb_reset_rbg``
     - passes
   * - DR-7
     - A toggle handshake completes with stale or cleared data when only the core resets.
     - medium
     - Four-phase request and acknowledge levels; acknowledge only after a fresh copy; reset
       indication stretched to 32 core cycles.
     - bench ``status_reset``
     - passes
   * - DR-8
     - Two facing SRAM pin edges (1,042 nets) in one 20 um channel exceed its tracks.
     - medium
     - Each pin edge gets its own channel of at least 20 um, facing edges share at least 40 um;
       south banks mirrored; hold buffers on the band side.
     - global route with no overflow, congestion map in the run record
     - passes at global route before the tree (``runs/groute-1.rst``) and after the tree and
       hold repair (no overflow on M2 to M7, ``runs/route-1.rst``); route 3 also routed in
       detail with no marker (``runs/route-3.rst``)
   * - DR-9
     - With one row per lane group, lane counts other than four do not scale.
     - medium
     - Flat lists over the lanes with two row registers.
     - bench ``workload`` figure ``rbg_cycles``, which must equal the model's cycle formula plus one
       idle cycle per RBG; model test of the formula for LANES 2 to 6
     - passes
   * - DR-10
     - At 0.13 um2 a cell, the first outline would sit near 57% utilization.
     - medium
     - Outline set from the synthesized area at RTL freeze; scripts take the core size by query.
     - first synthesis count and area in ``runs/sizing.rst``; outline frozen from the scan
       netlist's area (``runs/freeze.rst``); utilization by ``scripts/check_floorplan.py`` on the
       final database (54.4%, ``runs/route-3.rst``)
     - passes

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SR-1
     - A white RBG (X = cI) followed by an interferer equal on all ports: R' X0^2 has an
       eigenvalue of 8, the first update multiplies it by -2.5 and X saturates; the bad X is then
       reused as the warm start up to the carrier's next RBG 0, and the model agrees bit for bit.
     - high
     - On the first check of a warm start, a largest absolute row sum of P of 3 or more restarts
       the RBG from the identity, in the model and the RTL. R' eigenvalues stay below 2.5 (load
       below 0.5). The stability paragraph of the specification states the condition on R' X0^2.
     - bench ``interferer``; model test of the restart
     - passes
   * - SR-2
     - A long output stall lets the next RBG of the carrier overwrite the X still being sent.
     - high
     - Output is the last step of an RBG's schedule: the sequencer starts nothing else until row 7
       is loaded into the output register, which holds it with its side fields, so no X row,
       exponent or side field can change under a stall.
     - bench ``backpressure`` (stall of 8,000 cycles, longer than two capped RBGs at LANES = 2)
     - passes
   * - SR-3
     - A core reset lands between the APB side seeing the acknowledge and seeing the reset
       indication; the read completes with cleared hold data and no error.
     - medium
     - The status hold register has no reset, and after a core reset the core ignores the request
       until it has seen it low, so the register cannot change under a completing read.
     - bench ``status_reset`` (reset swept across the handshake)
     - passes
   * - SR-4
     - At LANES = 2 and cap 3, an interferer whose direction alternates from one index to the
       next restarts every warm start. A restarted RBG takes 3,888 cycles, and the slot of 138
       RBGs takes 534,320 cycles, above its 500,000.
     - high
     - None in the design. Fitting every slot needs at least 253 cycles off each restart, a
       change to the sequencer's schedule and a new layout. The miss is listed in
       ``signoff/pending``, and the specification states that a slot fits while at most 72 of
       its RBGs restart.
     - ``make slot-check`` (``runs/slot-1.rst``)
     - fails: 534,320 cycles; a slot with 58 restarts passes at 492,122

Layout review
-------------

The routed database of route 3 and its sign-off run were read against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - LR-1
     - ``core_rst_n`` rises near a ``core_clk`` edge and ``sync_first`` resolves late. The eleven
       second-stage copies, spread across the die, capture different values, so the
       ``RESET_TREADY`` copy releases one cycle before the ``RESET_STREAM_IN`` copy and
       ``s_axis_tready`` rises while ``stream_in`` is still in reset. The crossing was listed as
       ``other`` and so was not verified.
     - high
     - A complete two-flop synchronizer in one place, whose second stage feeds one pipeline flop for
       each unit and handshake mask, so every copy changes on the same edge. The core domain now
       enters and leaves reset three edges after the pin. The crossing is listed under the
       ``reset`` scheme, whose structure sign-off verifies.
     - sign-off ``crossings``; bench ``reset_traffic`` (with eleven minimum-length resets during
       iterations), ``reset_idle`` and ``status_reset``
     - bench passes 16 of 16 items; the crossings check passed 8 of 8 items, the core reset
       among them under the ``reset`` scheme, in route 5's sign-off run (``runs/route-5.rst``)
   * - LR-2
     - Setup at SS met only after threshold-voltage swaps on the routed database (-32.2 ps
       before them). The worst path drove a 134 um wire from an AO22x1 into a bank R address
       register that the placer had put 135 um from its logic.
     - medium
     - SRAM input registers are moved next to their logic after global placement; wire
       capacitance estimates are raised by 12% to match extraction; slew repair at global route
       keeps a 20% margin.
     - extracted setup of the routed database before any ECO (``runs/route-4.rst``,
       ``runs/route-5.rst``)
     - passes: +16.4 ps at SS on route 5's routed database before any ECO, +20.5 ps signed off
       with no threshold-voltage swap
   * - LR-3
     - The mutant check was not binding in CI, because its count moved between 25 and 27 of 30
       with whether time-limited proofs finished.
     - medium
     - CI fails on the mutant check again. Each survivor that is not a clock-gate or chip enable
       was simulated beside the design on every bench run; the README gives the reason no port
       shows it.
     - CI (``make ci``)
     - CI fails below the bar; 25 to 27 of 30 measured (27 in route 5's sign-off run), so CI can
       still fail when two set-aside proofs both run over their CPU limit (README, Tests)
   * - LR-4
     - The README's figures did not name the commit they came from.
     - low
     - The target table names the commit of the run that made its figures.
     - README
     - passes

Release 1.1 review
------------------

The power and area recovery of release 1.1 was read against release 1.0's margins and the
top's use of the block's clock means.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - PR-1
     - An LVT or smaller clock tree is slower at SS than the SLVT tree, by about 6 ps per LVT
       stage, and drifts between the corners, so the latest register passes 400 ps at SS or a
       branch loses FF hold.
     - high
     - Only the register leaves change, all at once and from BUFx16f to BUFx12f SLVT, which has
       the same input load and, up to about 50 fF, the same delay at every corner. The trunk,
       the clock gates and the root pads stay SLVT, and a slow leaf gets its BUFx16f back or is
       divided at its own depth. The tree is judged on the extracted figures at SS and FF of the
       release build.
     - own clock check and the sign-off command's hold and clock checks in the release 1.1 run
       (``runs/release-1.1.rst``)
     - release 1.1 build passes the clock checks and hold at FF (+8.8 ps), latest register 381.0 ps at SS, clock-pin slew 54.1 ps
   * - PR-2
     - The threshold-voltage swap-back catches clock cells or judges swaps on stale slack.
       Swapping the two BUFx8 split stages above ``u_re_buffer_1/ce_delayed`` moves FF hold from
       +5.3 to about -0.5 ps. A swap also drops the parasitics of the cell's nets, after which
       the session reads the swapped paths as faster than they are.
     - high
     - The ECO finds the clock network in the database by walking up from every register and
       SRAM clock pin and leaves it out of every round. It swaps in rounds above a falling slack
       threshold with the SRAM checks raised, reads the SPEF again after each batch, and takes
       back each swap that leaves its output, or a flop's own input, under 10 ps of setup or
       5 ps of hold.
     - trial on the 1.0 routed database timed afresh (``runs/recovery-1.1.rst``); the sign-off
       command's setup and hold in both modes in the release 1.1 run
     - release 1.1 build passes setup (+10.9 ps) and hold in both modes with no clock cell swapped; the first 1.1 build's failures are recorded
   * - PR-3
     - A top balanced to 1.0's mean clock arrivals meets a block whose mean has moved. A
       uniform 26 ps shift at SS takes ``scan_in`` hold from 3.4 to about -15 ps.
     - medium
     - The tree keeps 1.0's buffer flavors and trunk, and the clock-tree stage pads the
       ``core_clk`` root on its estimate. The rerouting ECO then times every pair of port buffer
       size and root pad on the extracted tree and keeps the pair closest to 1.0's means at SS
       and FF. Each clock's mean at SS, TT and FF is compared with 1.0's.
     - mean arrivals of the release 1.1 run against ``doc/integration.rst`` of 1.0
       (``runs/release-1.1.rst``)
     - passes: ``core_clk`` 311.3, 247.4 and 215.0 ps against 307.0, 246.7 and 216.6 (+4.3,
       +0.7 and -1.6 ps), ``apb_pclk`` within 2.8 ps; the build of ``052de45``, with the
       clock-tree pads alone, missed by 7.4 to 8.5 ps
   * - PR-4
     - The area target lies below what the margins allow. Route 3 reached 8,754 um2 only with
       weaker hold margins and no raised SRAM hold check.
     - medium
     - The 3% comes from placement repair buffers (594 um2 in 1.0, 374 um2 of it BUFx16f) and
       SRAM-input hold buffers (134 um2), with every margin of 1.0 kept.
     - breakdown of 1.0 (``runs/power-1.0.rst``, ``runs/recovery-1.1.rst``) and the release 1.1
       run
     - area met by the release 1.1 build, 8,779.42 um2 against at most 8,864; power met, 17.52 mW against at most 18.24
   * - PR-5
     - Power figures at the kit's corners are read as a worst case, or the SRAM's typical-only
       power as a signed-off figure. The kit's FF corner is at 0 C, so no corner bounds leakage.
     - medium
     - The integration notes give standard-cell power at SS, TT and FF with each corner's supply
       and temperature, name no worst case, give the SRAM at TT only and mark its FF figure as a
       voltage-scaled estimate.
     - ``doc/integration.rst``, Power
     - passes for the release 1.1 build and for 1.0 (``doc/integration.rst``, Power)
   * - PR-6
     - A clock gate on registers without a reset carries the domain's reset in its enable, as
       the unit gates do. The MAC row registers then load during reset, and the mutant check's
       proofs that set aside bank S's held-on chip enable and clock gate run past their CPU
       limit, which left 25 of 30 mutants caught.
     - medium
     - The row gates' enables carry no reset term, and the plan states the exception.
     - the mutant check in CI and in the sign-off runs
     - passes, 27 of 30 and 16 of 20 in control, the draw and verdicts of 1.0
   * - PR-7
     - New clock gates change the tree builder's balance, so the ``core_clk`` mean moves. With
       the row gates it came out 23 ps early at SS at the clock-tree stage, and root pads alone
       would have put the latest register near 400 ps, because the split stages under the
       gated branches' slow leaves were 20 ps deep.
     - high
     - Slow leaves are divided at their own depth, root pads restore the mean against a target
       from the candidate, and the rerouting ECO trims it on the extracted tree (see PR-3).
     - own clock check and the sign-off means of the release 1.1 build
     - passes: latest register 381.0 ps at SS, means within 5 ps of 1.0's (see PR-3)
   * - PR-8
     - A port's hold margin depends on where its registers' leaves sit against the mean, which
       no flow step holds to 1.0's figure. The residual stream inputs kept 52.5 and 11.6 ps at
       SS and FF in the build of ``052de45``, against 92.7 and 33.7 ps in 1.0.
     - medium
     - The rerouting ECO times the data ports without their drivers, as the view check does,
       and delays each register input that a port reaches under 1.0's margin for its interface
       (plus 2 ps), where setup keeps 40 ps. It reads the extracted parasitics ahead of the
       constraints, because the register that the port budgets count from is picked when they
       are read, and on bare pins it picked one with a late arrival of 350.0 ps at SS against
       a mean of 299.6 ps.
     - ``make view-check`` of the release 1.1 build
     - passes: residual stream inputs 112.4 and 39.2 ps at SS and FF against 92.7 and 33.7, with
       607 delay buffers; every other port at or above 1.0's margin

Releases 1.2 and 1.2.1 review
-----------------------------

The plan for the spare cells of release 1.2 and the capped-RBG ECO of release 1.2.1 was read
against the sign-off configuration, the testbench limits and the release 1.1 margins.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - ER-1
     - An ECO configuration that reads the base ``design.json`` checks the 1.2 RTL and bench:
       ``rtl`` fails on ``apb_prdata[31:25]``, gate simulation of the ECO netlist fails in
       ``limits`` at the STATUS read after the CAP = 0 and CAP = 8 groups, and the CI line
       proves nothing about the patch.
     - high
     - ``nice-eco1`` names the patched copy's own design JSON (``build/eco1/src/design.json``),
       with the patched RTL, bench, cases and model.
     - ``make eco-function`` in CI; the patched bench run once on the unpatched RTL
     - passes: 12 of 12 runs on the patched copy; on the unpatched RTL 0 of 12 pass
       (``limits`` reads ``00000014`` for ``1c000014``)
   * - ER-2
     - New cases in runs of their own would take the bench past its twelve runs, and the
       design check of ``nice-eco1`` fails.
     - high
     - The new stimulus is appended to ``limits``, ``status_reset`` and ``registers``, and every
       run keeps its stimulus at its start.
     - ``make eco-cases-check`` and its planted faults; the design check of ``nice-eco1``
     - passes: 12 files, only STATUS expectations change, in bits 31:25; 7 of 7 planted faults
       fail
   * - ER-3
     - Spare scan flops with tied pins fail the floorplan and scan check ("every SE pin on
       scan_en", "N of M scan flops on a chain"), and spares made before stitching stop the
       stitcher with "no clock port behind net".
     - medium
     - Spares are made after stitching under the ``spare_`` prefix, and the check counts free
       spare flops apart from the design's flops.
     - ``scripts/check_floorplan.py`` on the placed and final databases, and its planted spare
       flop on a chain
     - passes on the placed and final databases of the 1.2 build of ``82d2755``, with the
       planted spare flop on a chain failing as it must
   * - ER-4
     - "Nearest chain" can put a ``core_clk`` flop on chain 8 near the APB pins, or an
       ``apb_pclk`` flop on a core chain. Shift-mode timing removes hold across the clocks, so
       only the scan check fails.
     - medium
     - The ECO stitches each new flop within its own clock's chains, next to a chain flop on
       the same leaf, and times shift-mode hold at FF on the new links.
     - the ECO stage's stitch report; scan shift and floorplan checks on the ECO database
     - open: the ECO stage is not built yet
   * - ER-5
     - The base's sign-off run beside the ECO shares ``build/idle-power``, ``build/scan-shift``,
       ``final.odb`` and the ``1_synth.v`` stamp. The 7c48a45 build already failed its
       idle-power check in that way, and a changed synthesis stamp makes a resumed run rebuild
       1.2 from synthesis.
     - medium
     - The ECO works in ``build/eco1`` with its own results, stamps, synthesis and simulation
       folders, and the two idle-power checks run one after the other.
     - the release 1.2.1 build
     - open: the ECO stage is not built yet
   * - LR-10
     - The README's main target table and picture still show route 5.
     - low
     - The table and picture show the newest release's run and name its commit, and each
       earlier release keeps a line with its commit and how to build it.
     - the README of each release
     - passes for the 1.2 build of ``82d2755``; the release builds of 1.2 and 1.2.1 are open
   * - LR-11
     - Setup ends 0.9 ps above the repair floor and the ``core_clk`` SS mean 0.7 ps under its
       5 ps bar, so spares near the tree or new loads on leaves can push either over.
     - medium
     - Spare flops are tied off the clock trees, and the ECO hangs new flops on existing
       leaves only, with the clock report and sign-off run on both databases.
     - the clock reports and sign-off runs of releases 1.2 and 1.2.1
     - 1.2 build: setup +10.1 ps, ``core_clk`` SS mean 3.8 ps after 1.0's, sign-off and clock
       report pass; 1.2.1 open
