Placement at three cores: the memory rows set the outline
=========================================================

.. image:: place-3-cores.png

At three cores the cells with their scan flops take 1.134 mm2 and the nine
memories 1.354 mm2, so a 4:1 outline at 62% has a core of 4007 x 1002 um. The
south row then has no room for its memories. X0 and Y0 from the west edge and
X1 just west of the pin window need 3 x 685.49 + 2 x 40 = 2136.5 um, and with
half of the 120 um window the core must be 4393 um long. Nine memories in four
half rows always put three into one half, so no other arrangement at three
cores needs less.

The outline script keeps 4:1 and lengthens the core to what the memory rows
need, and says so in the floorplan log::

    Outline: 4007.04 um of core at 62% utilization, but the memory rows need 4392.94 um
    Outline: cells with scan 1133661 um2, memories 1354208 um2, core 4393.92 x 1099.98 um, 51.5% utilization

======================  ================  ===========  ===========================
Outline                 Core (um)         Utilization  Memory rows
======================  ================  ===========  ===========================
62% of the cells        4007.0 x 1001.7   62%          X1 overlaps Y0 by 153 um
set by the rows         4393.9 x 1100.0   51.5%        fit, channels 40 um
======================  ================  ===========  ===========================

The placement check fails on this, as it should, since the specification's 62%
can't be had at three cores in this outline::

    FAIL utilization 52.3% (61 to 72)
    PLACEMENT CHECK FAILED: 1

Everything else passed: memory rows, orientations, windows, channels with
their soft blockages, pin sides, 16 chains (561 to 562 flops on each core
chain, 280 and 281 on the stream chains, none ending on a synchronizer's
first stage) and the signal layers. The picture shows the cells in clusters
with gaps between them, which is what half-empty rows look like.

Setup at placement, after repair, was met: worst slack +0.013 ns and no
negative slack. The worst paths are the memory reads into the operand
registers and the sequencer's word register, each a few cells deep, which
the early memory clock is meant to relieve.

Not run: clock tree, routing, hold, power and drop. This layout is kept only
as the record of why three cores don't fit the 62% outline.
