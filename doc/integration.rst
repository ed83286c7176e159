Blackthorn-NICE integration notes
=================================

``nice`` is delivered as a hard block with six ``fakeram7_64x256`` SRAMs inside it. You place it
as one macro and connect its streams, its APB slave, its two clocks and resets and its scan ports.
The views come from the final database of the flow.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views`` and ``make gds`` writes the GDS to
``build/flow/results/final.gds``.

==================  ==================================================================
File                Contents
==================  ==================================================================
``nice.lef``        abstract of the block, pins on M4 (west and east) and M5 (north and south)
``nice_ss.lib``     timing model at SS (0.63 V, 100 C)
``nice_ff.lib``     timing model at FF
``nice.v``          netlist of the block, without taps and fill
``nice.sdc``        constraints of functional mode as the block was built
``nice.spef``       parasitics of the final database
``final.gds``       layout, streamed with the platform's layer map
==================  ==================================================================

Each timing model is written in a session with only its own corner loaded, from a copy of the
constraints without port driving cells, so that the clock-to-output of the FF model is the fast
one and no arc includes the driver of the clock port. Note that the SRAM has only a typical timing
view, which the constraints derate by 10%, so figures that rest on it are estimates.

Clocks and resets
-----------------

``core_clk`` and ``apb_pclk`` enter on the north edge and each drives its own tree inside the
block. The port budgets count from the mean clock arrival at the block's registers, so the top
balances its tree to that arrival. The clock report (``scripts/clock_report.py``) prints the
insertion delay of each clock at SS and FF. Both resets are active low and may be asserted
asynchronously. They are synchronized inside the block.

Scan
----

The block has nine scan chains. Chains 0 to 7 (887 or 888 flops each) are clocked by ``core_clk``
and chain 8 (73 flops) by ``apb_pclk``. In shift mode you hold ``scan_en`` and ``scan_mode`` high and
run both clocks at up to 100 MHz. Every scan flop has only an inverting output, so a chain of odd
length returns its input inverted. The order of every chain is written to
``build/flow/results/scan_chains.json``. In functional mode hold ``scan_en`` and ``scan_mode`` low.

Power
-----

The block takes VDD and VSS on M9 straps at a 20 um pitch, and signals route on M2 to M7. M8 and
M9 inside the block carry only its own mesh. The IR-drop target of 2% for each rail is the block's
share. The drop in the top's grid comes on top of it.
