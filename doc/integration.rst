Fluorite-DSP integration notes
==============================

Fluorite-DSP is delivered as one hard macro, ``fluorite``, of 4605.6 x 1168.0 um
in IHP SG13G2, with four cores. This note gives what the chip needs to place,
power, clock, time and test it. The ports and their behaviour are in the
interface specification, and the design in the specification.

Placement and pins
------------------

The long edges face north and south. The stream input, its clock and reset lie
in a 120 um window at the middle of the north edge, and the stream output, the
sideband, ``core_clk`` and ``core_rst_n`` in the same window on the south edge.
The scan ports are on the west edge, and the east edge has no pins. Signal pins
are on Metal2 along the long edges and on Metal3 along the west edge.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
supply grid, and its metal fill covers Metal1 to TopMetal1. The abstract
therefore blocks every layer up to TopMetal1 over the whole outline. TopMetal2
is left empty for the chip, which may route over the block there.

Power
-----

There is one supply pair, VDD and VSS, at 1.2 V nominal. The block's supply
pins are its vertical TopMetal1 straps, 4 um wide at a pitch of 75.6 um for each
net (61 straps each). The chip joins them from TopMetal2 straps that cross
them, with ``add_pdn_connect`` alone in a macro grid.

The block's own static IR drop was judged with the supply fed where such
TopMetal2 straps would cross, one row every 200 um (five rows), and is 0.11% on
VDD and 0.12% on VSS at full load (run record signoff-gated). The 3% of the
specification then leaves the rest for the chip's grid, as long as the chip
feeds at least as densely.

At full load (all cores on a 64-tap FIR) the block takes 48.8 mW of
standard-cell power and 45.7 mW in its twelve memories at the typical corner.
With every core halted and the clocks running it takes 0.142 of that
standard-cell power, and with one core on an 8-bit absolute-difference search
0.291 (run record signoff-frozen).

Clocks and resets
-----------------

``core_clk`` (130 MHz) and ``stream_clk`` (54 MHz) are asynchronous to each
other, and each has its own tree inside the block. Both reach the registers
through the block's tree, with an insertion delay of 2.6 to 3.0 ns for
``core_clk`` and about 0.8 ns for ``stream_clk`` at the slow corner (run record
signoff-frozen), so the chip must time the block with propagated clocks.

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Inside the block they need no timing beyond a bounded
delay of one core clock period.

Timing views
------------

``make views`` writes the hand-off views into build/views/ from the final
layout, and reads each of them back before it passes.

======================  ===========================================================
View                    Contents
======================  ===========================================================
``fluorite.gds``        Final layout with the memories and metal fill
``fluorite.lef``        Abstract with signal pins at the edges and supplies on TopMetal1
``fluorite.v``          Routed netlist, flat, without supply connections
``fluorite.def``        Routed layout
``fluorite.spef``       Parasitics extracted with the kit's nominal rules
``fluorite_slow.lib``   Timing model at 1.08 V and 125 C
``fluorite_typ.lib``    Timing model at 1.20 V and 25 C
``fluorite_fast.lib``   Timing model at 1.32 V and -40 C (memories at -55 C)
``fluorite_func.sdc``   Functional constraints as timed on the final layout
``fluorite_shift.sdc``  Scan shift constraints as timed on the final layout
======================  ===========================================================

Each timing model holds one cell, ``fluorite``, in the functional mode with
``scan_mode`` and ``scan_en`` at 0, and is written in a session of its own, so
that no corner's delays leak into another's. Its arcs count from the clock
ports and include the block's own tree, whose insertion delay is given on each
clock pin. With ideal clocks OpenSTA takes that insertion delay off every arc,
so the block must be timed with propagated clocks.

The models leave out three things that the block's sign-off counts, and the
chip must add them:

- the 5% on-chip variation, early and late,
- the driving cell of the inputs (``sg13g2_buf_4``), left out of the model so
  that it is not counted twice,
- the RC corners. Sign-off times the slow corner with maximum RC and the fast
  one with minimum RC, while the models and ``fluorite.spef`` rest on nominal
  RC, so they are slightly optimistic at both corners.

The budgets of the ports are those of the specification: 7.4 ns of input and
output delay on the stream input, 3.1 ns on the stream output and the halt
request, 3.8 ns on ``sb_halted`` and ``sb_error``. The committed constraints
count them from the register whose clock arrives nearest the mean, which a
helper script picks on the loaded layout. The written constraint files name
that register's clock pin as the reference pin instead, so they can be read
without the helper. They change with every layout and are rewritten with the
views.

Test
----

Every flop is a scan flop on one of 16 chains, 14 on ``core_clk`` (740 or 741
flops) and 2 on ``stream_clk`` (280 and 281 flops). Each chain runs from
``scan_in[N]`` to ``scan_out[N]`` and keeps to one clock, so no lockup latch is
needed. For shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks
at 25 MHz. ``scan_mode`` hands every flop's reset to the reset ports past the
synchronizers, and ``scan_en`` opens every clock gate. In function both are held
low, and ``scan_out`` then shows the last flop of each chain, which always has
a reset. The memories' BIST pins are tied off inside the block, and the
memories are not tested through scan.
