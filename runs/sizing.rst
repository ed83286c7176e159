Sizing: the lane count from the first synthesis
===============================================

The whole block was synthesized with the flow's synthesis settings (``flow/config.mk``: ASAP7
``CORNER = WC``, LVT, RVT and SLVT libraries, no ABC, no adder map, hierarchical) at three lane
counts, from the same RTL. Counts include every standard cell of ``1_synth.v`` before scan
replacement, and the six SRAMs. The area is the standard-cell area from Yosys's ``stat``; each
SRAM adds 1,556 um2.

=====  ==========  ================  ===================  ==========================
LANES  Cells       Cell area (um2)   SLVT share of cells  Sustained workload (cycles)
=====  ==========  ================  ===================  ==========================
2      64,211      7,501             33.3%                2,541
3      79,371      9,293             not counted          not run
4      90,439      10,612            31.8%                1,367
=====  ==========  ================  ===================  ==========================

The requirements plan about 50,000 cells. Each lane costs about 10,800 cells (four 16x16
multipliers split into 16x8 halves, two 40-bit accumulators and their pipeline), and the rest of
the block about 43,000. LANES = 2 comes nearest, so the RTL default is set to 2.

At two lanes a warm RBG that reaches cap 3 without converging takes 3,348 cycles, within the
3,623 cycles that 138 RBGs per 0.5 ms slot allow, and the sustained workload measures 2,541
cycles per 48-element RBG. The locked throughput goal of 1,812 cycles assumes four lanes, so it
stands in ``signoff/pending`` with that figure until it is restated for two lanes.

The SLVT share at synthesis is 33.3%, above the 32% cap; the flow must swap SLVT cells that
have slack back to LVT after placement.

Figures from synthesis of the RTL of commit 15e2406 at each lane count (logs not committed).
After the pipelining recorded in ``place-2.rst``, synthesis at LANES = 2 gives 60,097 cells and
16,548 um2, 28.4% SLVT, and a capped RBG takes 3,347 cycles.
