# Blackthorn-NICE

Blackthorn-NICE is an uplink noise and interference covariance estimator for a 5G NR
base-station baseband. For each resource-block group (RBG) of two 100 MHz carriers it forms the
8x8 covariance of eight receive ports, smooths it across RBGs, and returns its inverse square
root, the whitening matrix, computed by Newton-Schulz iteration with a warm start. It is one flat
ASAP7 block, `nice`, clocked at 1.0 GHz, with six 64x256 SRAMs. Residuals arrive on a 256-bit
AXI4-Stream on the west edge, whitening matrices leave on a 256-bit AXI4-Stream on the east edge,
and an APB3 slave on the north edge holds the configuration.

![Routed and filled layout of the release 1.2 build: SRAMs in blue along the north and south edges, channel keep-outs in pink, cells, spares, decap and fill in green, pins in red](runs/release-1.2.png)

Release 1.2 adds spare cell groups and decap to release 1.1's block, so that a late change can be
made in the metal layers alone, with the same RTL, constraints, outline, pins and chains. The
table gives each target of the specification against the build of commit `82d2755` (the flow of
release 1.2), run in the working checkout: SIGNOFF PASS with nothing pending, 29 passed, and
every own check passed, and `signoff run signoff/nice.toml --release` passed on it, 30 passed
(`runs/release-1.2.rst`). That build is not yet the release: one `make signoff` from a clean
checkout with an empty build folder is still to be made. Release 1.1 (commit `7f36525`) is the last release built that way.
The block is not signed off against every target: it misses the slot requirement when more than
72 RBGs of a slot restart their warm start, which `signoff/pending` lists. Figures
that rest on the SRAM's timing and power views are estimates, because the SRAM has only a
typical view, which the constraints derate by 10%.

| Target | Specification | Measured in the 1.2 build | Run |
|---|---|---|---|
| Function | bit exact with the model | 12 of 12 bench runs pass on the RTL, and on the synthesized and final netlists from four starts each | `runs/release-1.2.rst` |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | `runs/release-1.2.rst` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20 in the sign-off run; 25 to 27 of 30 in CI runs (see Tests) | `runs/release-1.2.rst` |
| Core clock setup, SS, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | +10.1 ps, extracted | `runs/release-1.2.rst` |
| Core clock hold, SS and FF, 10 ps | slack >= 0 | +10.5 ps at FF, +37.5 ps at SS, in both modes | `runs/release-1.2.rst` |
| Slew and capacitance | Liberty limits | no violation at any corner | `runs/release-1.2.rst` |
| Clock-pin slew | at most 60 ps at TT | 49.1 ps | `runs/release-1.2.rst` |
| SLVT share of cells | at most 32% | 3.2% of 68,407 cells | `runs/release-1.2.rst` |
| Outline | 1.2:1, set at freeze from 52% | 198.72 x 167.40 um core, 54.9% on the final database | `runs/freeze.rst` |
| Throughput goal at LANES = 2 | at most 3,400 cycles per RBG | 2,540 | `runs/release-1.2.rst` |
| Slot requirement | 138 RBGs in 500,000 cycles | missed when warm starts restart: a restarted capped RBG takes 3,888 cycles, a slot in which every warm start restarts 534,320, and a slot fits with at most 72 restarts (492,122 with 58) | `runs/slot-1.rst` |
| Standard-cell power on the workload, TT | at most 18.24 mW, spares counted | 17.52 mW in sign-off, 17.410 mW in the idle-power check | `runs/release-1.2.rst` |
| Idle standard-cell power | at most 15% of full load | 4.81% (0.837 of 17.410 mW, TT) | `runs/release-1.2.rst` |
| Cell area | at most 8,864 um2 without spares | 8,782.58 um2, and 148.70 um2 of spares | `runs/release-1.2.rst` |
| Spare cells | every row site within 25 um of a complete group | 47 groups of 22 cells, every site within reach | `runs/spares-1.2.rst` |
| Routing, M1 to M7, power on M8 and M9 | no router marker | 0 markers; sign-off routing check passes | `runs/release-1.2.rst` |
| Static IR drop | at most 2% per rail | 0.77% (5.38 mV) on the worse rail | `runs/release-1.2.rst` |
| DRC and LVS | no marker beyond a stock block's | passes on 76 of 378 windows; LVS passes | `runs/release-1.2.rst` |
| Insertion delay, SS | at most 400 ps | 371.2 ps | `runs/release-1.2.rst` |
| Port-register skew | sign-off 50 ps; project 30 ps of the mean | sign-off 15.6 ps (pass); own 18.7 ps of their mean and 15.6 ps of all registers' at SS | `runs/release-1.2.rst` |
| Drop-in for 1.0 | clock means within 5 ps of 1.0's, port hold at least 1.0's | `core_clk` +3.8, +0.7, -1.2 ps and `apb_pclk` -2.9, -2.4, -2.1 ps at SS, TT and FF; every port's hold above 1.0's | `runs/release-1.2.rst` |

| Release | Commit | How to build it |
|---|---|---|
| 1.0 | `31720aa` | check out the commit in a clean folder, link `build` to an empty folder, `make signoff` (`runs/release-1.0.rst`) |
| 1.1 | `7f36525` | the same, from that commit (`runs/release-1.1.rst`) |
| 1.2 | not yet made | the build of `82d2755` above, with `--release` passed; the clean-checkout build is open |
| 1.2.1 | not yet made | the capped-RBG counter as a metal-only ECO on 1.2; its patch and function checks are in `eco/`, the ECO stage is not built yet |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | specification: function, Q formats, bank map, schedule, clocks, resets, scan, floorplan |
| `doc/interface.rst` | ports, registers, reset behaviour and the order of colliding requests |
| `doc/integration.rst` | hand-off views, clocks, scan chains and supplies for the top |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the run table, with a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (read `signoff help`), which judges
the design: only its verdict SIGNOFF PASS signs the block off. It also uses OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3.11 with pytest, and KLayout.

## Tests

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's own tests, `signoff run signoff/nice.toml --only lock,design,bench,coverage`,
`signoff run signoff/nice_eco1.toml --only lock,design,bench` on the copy patched for release
1.2.1, the mutant check, the four-state reset simulation (and its planted fault), the flow
through global placement and scan stitching with its constraint, macro and supply checks,
`signoff run --early` on the placed database, and the floorplan and scan check (and its three
planted faults).

CI fails when the mutant check falls below its bar. Of the 30 mutants that signoff draws over
all modules, 25 to 27 are caught (26 needed), and 16 of the 20 control mutants (14 needed). The
count moves because signoff sets aside the two survivors that only hold bank S's chip enable or
its clock gate on when their proofs end inside a fixed CPU limit of 17 s, which `patience` does
not raise. Route 4's sign-off run counted 26 and route 5's 27, the bench's own measurements 26 or 27 in
four runs, two CI rehearsals on a loaded machine 25, with both proofs over the limit, and a CI rehearsal of
`31720aa` 27, in 17.7 minutes beside the release build's first stages. CI therefore runs
the check on one job, with nothing else beside it, and can still fail on this count.

Each survivor that is neither a clock-gate enable nor a chip enable was applied to a copy of the
RTL and simulated beside the design on all twelve bench runs, and no output port differed in any
cycle, for these reasons:

| Survivor | Mutation | Why no port shows it |
|---|---|---|
| 16 | `step == SCALE_DRAIN` stuck at 1 in the clear of `scale_count` | `scale_count` is already zero when START is entered, and no scaler commit can arrive in START |
| 30 | an extra write of a prescaled row to bank T, address 0, in START | SQUARE rewrites rows 0 to 7 of bank T before CHECK reads them, and the tracker holds any earlier read |
| 91 | `pass_base == 0` inverted in `new_row` | the same A row is loaded again into the same row register, and no write meets A's bank in those steps |
| 101 | the reset of `matrix_post.test_valid` removed | its only input is reset from the first reset edge, and every register that reads it is itself in reset for at least three cycles |
| 108 | the step term of the `pending_bank` update stuck at 1 | the extra updates write values that are unchanged or overwritten before the next product list starts |

## Flow and sign-off

Make `build` a link to a folder outside the checkout to keep results across checkouts. Each
stage is redone when the content of its inputs changes, and saves its database in
`build/flow/results`.

| Target | Result |
|---|---|
| `make place` | synthesis, scan swap, floorplan, pins, taps, power grid, global placement, scan stitching, spare cell groups, detailed placement and its timing report |
| `make cts` | clock trees, with slow leaves divided and the `core_clk` root padded to its mean, and setup and hold repair at SS and FF |
| `make route` | global routing with repair, repair repeated on new routes until it passes, detailed routing to no marker, and the rerouting ECO, which trims the `core_clk` mean with the port buffer and a root pad, splits slow clock leaves, delays register inputs under their port's hold margin, buffers the last hold and slew misses and routes again, or passes a clean database on |
| `make gds` | decap and fill, parasitics, the threshold-voltage ECO, the final database and netlist, the GDS and its picture |
| `make views` | abstract LEF, timing models at SS and FF, netlist, the SDC of both modes and the SPEF in `build/flow/views` |
| `make commit-views` | copies the abstract and both timing models to `views/`, which sign-off holds to the ones just built |
| `make signoff` | all of the above, `signoff run signoff/nice.toml` on the final layout, and the own checks |
| `make own-checks` | the project's own checks, each with a run that must fail on a bad input |
| `make spare-report` | each spare group's place and contents, used or free, in `runs/spares-1.2.rst` |

The own checks cover what the sign-off command does not measure:

| Check | Script | Bar |
|---|---|---|
| Scan shift through every chain | `scripts/scan_shift.py` | each chain returns its input after exactly its length |
| Four-state reset simulation | `scripts/reset_xcheck.py` | no control output unknown after reset |
| Idle standard-cell power | `scripts/idle_power.py` | at most 15% of the sustained workload |
| SLVT share of cells | `scripts/slvt_share.py` | at most 32% |
| Utilization, outline, pins, chains, spares | `scripts/check_floorplan.py` | 52% at freeze, 1.2:1, pin edges, nine chains, no free spare flop on a chain, every row site within 25 um of a complete spare group |
| Insertion delay and port-register skew | `scripts/clock_report.py` | insertion at most 400 ps at SS, port registers within 30 ps of their mean |
| Timing models against the block | `scripts/view_check.py` | arcs within 0.5 ps and clock-to-output within 5 ps of the block's extracted timing, at SS and FF |
| Slot of 138 RBGs on the RTL | `scripts/slot_check.py` | at most 500,000 cycles, with a steady interferer and with one that turns at every index; the second fails |

## RTL freeze

The RTL is frozen at LANES = 2. A later change to it needs a reason from a report, a review or a
failing test. The synthesized netlist with scan flops has 7,958.6 um2 of standard cells and the
six SRAMs take 9,336.6 um2, so 52% utilization needs 33,260 um2. At 1.2:1 and rounded to whole
rows and sites the core is 198.72 x 167.40 um (33,266 um2) and the die 209.52 x 178.20 um
(37,337 um2). `flow/config.mk` fixes this outline as `CORE_SIZE`, and the floorplan is built at it.
CI runs coverage from the freeze on. After the freeze, the failing RTL comparison of route 2
led to a canonicalize step in synthesis, which maps register arrays to flops and keeps every
flop. The RTL is unchanged, and the netlist went from 60,097 to 59,050 cells and from 7,069 to
7,182 flops, within the frozen outline (`runs/route-3.rst`). The first RTL change after the freeze
is the core reset synchronizer (finding LR-1 in `doc/design_review.rst`), which adds one flop and
one cycle of reset latency (`runs/route-4.rst`). Release 1.1 adds a clock gate to each of the two
row registers of the MAC array, for power, with the enable activity of `runs/enable-activity.rst`
as its reason. The locked testbench passes unchanged.

## Status

Closed: the specification, the reference model, the RTL with all six SRAMs at full size, the
testbench, the constraints of both modes, scan stitching with the shift simulation, the clock
trees, the flow to a routed, filled and clean GDS with timing closed before any ECO, the rerouting
and threshold-voltage ECO stages, the hand-off views with their own check against the block, the
own checks, the RTL freeze, and the formal comparison of the final netlist with the RTL.

Route 5 gave SIGNOFF PASS with nothing in `signoff/pending`, and every own check of that time
passed on the same database (`runs/route-5.rst`).

Release 1.0: commit `31720aa`, built and judged by one `make signoff` from an empty build folder
in 128.5 minutes (SIGNOFF PASS, own checks passed) and by `signoff run signoff/nice.toml
--release` (SIGNOFF PASS, 30 passed) (`runs/release-1.0.rst`). To build it, check out that
commit in a clean folder, link `build` to an empty folder and run `make signoff`. The
threshold-voltage swap-back and the other flow changes of 1.1 are not in it.

Release 1.1 (power and area recovery): the flow uses repair buffers up to BUFx8, BUFx12f
register leaves, SRAM clocks one tree stage earlier, slow leaves divided at their own depth, root
pads that set the `core_clk` mean, and a threshold-voltage swap-back after routing
(`runs/recovery-1.1.rst`, with the breakdown of 1.0 in `runs/power-1.0.rst`). The rerouting ECO
trims the `core_clk` mean to 1.0's on the extracted tree and restores 1.0's hold margin at every
input port. The RTL gives each row register of the MAC array its own clock gate, since those
registers loaded in 1% of the cycles in which the array clock ran (`runs/enable-activity.rst`).
The release 1.1 build, one `make signoff` of commit `7f36525` from an empty build folder with
nothing else on it, gave SIGNOFF PASS and passed every own check. It repeats the earlier build
of commit `7c48a45` to the byte (netlists, DEF, ECO lines, views and layout picture). On that
earlier build, `signoff run signoff/nice.toml --release` gave SIGNOFF PASS, 30 passed (`runs/release-1.1.rst`), and `views/` holds
its models. It is a drop-in replacement for 1.0: the means lie within 5 ps of 1.0's and
every port keeps at least 1.0's hold margin.

| Target of 1.1 | Bar | Release 1.1 build | Verdict |
|---|---|---|---|
| Standard-cell power on the workload, TT | at most 18.24 mW in sign-off and 18.225 mW in the idle-power check (8% below 1.0) | 17.52 mW and 17.410 mW (11.7% and 12.1% below) | met |
| Idle standard-cell power | at most 15% of the workload | 4.92% | met |
| Cell area | at most 8,864 um2 (3% below 1.0) | 8,779.42 um2 (3.9% below) | met |
| Mean clock arrival at SS, TT and FF | within 5 ps of 1.0 | `core_clk` 311.3, 247.4, 215.0 ps (+4.3, +0.7, -1.6); `apb_pclk` 2.0 to 2.8 ps earlier | met |
| Port hold | at least 1.0's margin at every port | every port; residual stream inputs 112.4 and 39.2 ps at SS and FF against 92.7 and 33.7 | met |
| Insertion, port registers, SLVT | at most 400 ps, within 30 ps, at most 32% | 381.0 ps, 18.5 ps, 3.0% | met |
| Setup | at least the repair floor of 10 ps | +10.9 ps at SS | met |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, 29 passed, and every own check passed in one `make signoff`; `--release` SIGNOFF PASS, 30 passed, on the build of `7c48a45` | met |

Release 1.2 (spare cells and decap): 47 spare groups after scan stitching, each row site within
25 um of a complete group, and decap in every gap of four sites or more. The build of
`82d2755` gave SIGNOFF PASS and passed every own check, and holds every 1.1 target with the
spares counted (`runs/release-1.2.rst`, `runs/spares-1.2.rst`, `runs/power-1.2.rst`), and
`--release` passed on it. Its clean-checkout `make signoff` is open.

Release 1.2.1 (capped-RBG counter as a metal-only ECO on 1.2): the RTL, model, case generator
and testbench changes are patches in `eco/`, which `make eco-source` applies to a copy in
`build/eco1/src`, and `signoff/nice_eco1.toml` judges it. The patched bench passes its twelve
runs in CI. The ECO stage on 1.2's routed database, its sign-off run and the record are open.

The build of `052de45`, before the trim, met power and area but missed the means (7.4 to 8.5 ps
early) and the residual stream inputs' hold (52.5 and 11.6 ps); `runs/release-1.1.rst` keeps
its record.

Open: the slot requirement, missed when more than 72 RBGs of a slot restart their warm start
(`signoff/pending`, `runs/slot-1.rst`), so `make signoff` fails in its own checks. Weaknesses
that pass but are listed: the `core_clk` mean at
SS lies 4.3 ps after 1.0's, within 0.7 ps of the 5 ps bar, because no buffer stage adds less
than about 12.8 ps at SS; the setup slack at SS (+10.9 ps) is 0.9 ps above the repair floor;
the flow's stages before the rerouting ECO read the constraints on bare pins, so they count the
port budgets from another register than sign-off does (`doc/plan.rst`, Clock trees); the scan
inputs of chains 0 to 7 leave 6.3 ps of hold at FF at their port budget without the port driver
in 1.1 (3.4 ps in 1.0, `doc/integration.rst`); the mutant count in CI
moves between 25 and 27 of 30 (see Tests); the sign-off DRC covers 76 of the die's 378 windows;
and every SRAM figure is an estimate from typical-only views.
