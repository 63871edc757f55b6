Fluorite-DSP integration notes
==============================

Fluorite-DSP is delivered as one hard macro, ``fluorite``, of 4484.16 x 1134.00
um in IHP SG13G2, with four cores. This note gives what the chip needs to place,
power, clock, time and test it. The ports and their behaviour are in the
interface specification, and the design in the specification. Every figure
below names the run that gave it: release-1.2 for the present layout, and
release-1.1 where ECO 1 left the figure as it was.

Release 1.2
-----------

Release 1.2 is ECO 1 on release 1.1: bits 24:16 of each core's status word now
give its program counter. It was made on release 1.1's routed database with
every cell of that release locked, so the outline, the pins and their order,
the clock tree and the place of every release cell are the same, and sign-off's
[frozen] check holds the layout to that (run record release-1.2).

================================  ===============================================================
View                              Release 1.2
================================  ===============================================================
``fluorite.lef``                  stays: equal to release 1.1's byte for byte
Pins, outline, supply straps      stay
``constraints/fluorite_*.sdc``    stay: the committed constraints did not change
``fluorite.gds``                  take again: 84 new cells, 160 nets routed again, and the
                                  fill made again by the final stage
``fluorite.v``, ``fluorite.def``  take again
``fluorite_*.spef``               take again, all three corners
``fluorite_*.lib``                take again, all three corners, each from its own SPEF
``fluorite_func.sdc``,            take again: the budgets are the same, but the register
``fluorite_shift.sdc``            that they count from is chosen again on each layout
                                  (``g_core[3].u_core.u_operand_regs.y1[29]`` where release
                                  1.1 named ``g_core[0].u_bus_slice.skid_data[5]``)
================================  ===============================================================

Software that reads the status word must allow for the new field: bits 31:16
were zero in release 1.1.

Placement and pins
------------------

The long edges face north and south. The stream input, its clock and reset lie
in a 112 um window at the middle of the north edge (37 pins), and the stream
output, the sideband, ``core_clk`` and ``core_rst_n`` in the same window on the
south edge (46 pins). The scan ports are on the west edge (34 pins), and the
east edge has no pins. Signal pins are on Metal2 along the long edges, at a 2 um
pitch, and on Metal3 along the west edge.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
supply grid, and its metal fill covers Metal1 to TopMetal1. The abstract
therefore blocks every layer up to TopMetal1 over the whole outline. TopMetal2
is left empty for the chip, which may route over the block there.

The block is filled to the kit's density rules on every layer up to
TopMetal1: fill cells with dummy Activ in the rows, metal fill shapes of 1 to
5 um on Metal1 to Metal5, the kit's TopMetal1 fill, and Activ fill squares in
the top cell between the cells and the die edge. Globally Activ is at 36.2%,
GatPoly at 22.9% and Metal1 to Metal5 at 36.5 to 52.0%, and every 800 um
window passes (run record density-1). The Activ fill keeps 0.5 um from the die
edge. TopMetal2's global density of 25% (TM2.c) is the chip's to meet, with its
straps and fill over the block as elsewhere.

Each pin is driven by, or drives, a register close behind it:

========  ===============================  ======  ==========  ========  ===================================
Group     Ports                            Levels  Clock       Flops     Register
========  ===============================  ======  ==========  ========  ===================================
Stream    ``s_axis_tdata[31:0]`` in        0       stream_clk  512       FIFO words, each gated
in        ``s_axis_tlast`` in              0-2     stream_clk  18        FIFO words, packet state
          ``s_axis_tvalid`` in             3-7     stream_clk  29        FIFO word gates, write pointer
          ``s_axis_tready`` out            0       stream_clk  1         ``u_stream_fifo.s_axis_tready``
Stream    ``m_axis_tdata[31:0]``,          0       core_clk    33        output slice data register
out       ``m_axis_tlast`` out
          ``m_axis_tvalid`` out            0       core_clk    1         output slice valid
          ``m_axis_tready`` in             2       core_clk    4         output slice valid and skid buffer
Sideband  ``sb_halt_req[3:0]`` in          0       core_clk    4         ``halt_req``
          ``sb_halted[3:0]``,              0       core_clk    5         ``sb_halted``, ``sb_error``
          ``sb_error`` out
Scan      ``scan_in``, ``scan_out``        0       either      1 each    first and last flop of each chain
          ``scan_en``, ``scan_mode`` in    0, 1    both        all       every flop and clock gate
Resets    ``core_rst_n``,                  0-1     own domain  all       reset synchronizer, then the
          ``stream_rst_n``                                               scan bypass multiplexer
========  ===============================  ======  ==========  ========  ===================================

Levels counts the logic cells between the pin and the register, buffers aside.
No path runs from an input straight to an output (``make port-registers``, run
record release-1.1).

Power
-----

There is one supply pair, VDD and VSS, at 1.2 V nominal. The block's supply
pins are its vertical TopMetal1 straps, 4 um wide at a pitch of 75.6 um for each
net (59 VDD and 60 VSS straps over the full height, and a few short pieces). The
chip joins them from TopMetal2 straps that cross them, with
``add_pdn_connect`` alone in a macro grid.

The block's own static IR drop was judged with the supply fed where such
TopMetal2 straps would cross, one row every 200 um (five rows), and is 0.118% on
VDD and 0.125% on VSS at full load (run records release-1.1 and release-1.2). The 3% of the
specification then leaves the rest for the chip's grid, as long as the chip
feeds at least as densely.

The power of the three testbench runs, on the routed netlist with each
corner's parasitics (run record release-1.2, ECO 1's layout), in mW:

========  =========================  =============  ===============  ===============
Run       What runs                  Corner         Cells            Memories
========  =========================  =============  ===============  ===============
Full      all cores on a 64-tap FIR  slow           39.061           37.053
load                                 typical        47.544           45.659
Partial   core 0 on an 8-bit         slow           11.216 (0.287)   13.769
          search, the others halted  typical        13.689 (0.288)   16.956
Idle      all cores halted, clocks   slow           5.376 (0.138)    0.026
          running                    typical        6.638 (0.140)    0.004
========  =========================  =============  ===============  ===============

The ratios to full load are in brackets. The slow corner is 1.08 V and 125 C,
the typical 1.2 V and 25 C. At full load and the slow corner the block draws
70.4 mA from VDD, which returns through VSS: 36.1 mA for the standard cells,
of which 9.2 mA for the clock network, and 34.3 mA for the memories (run
record release-1.1; ECO 1 adds 0.08 mW at full load). These are averages over
the run, power over the supply voltage. Peaks within a
cycle were not analysed.

Clocks and resets
-----------------

``core_clk`` (130 MHz) and ``stream_clk`` (54 MHz) are asynchronous to each
other, and each has its own tree inside the block. Both reach the registers
through the block's tree, so the chip must time the block with propagated
clocks. The insertion delay from the clock pin to the register clock pins, in
ns with the functional constraints' 5% late derate, each corner with its own
parasitics (run record release-1.1):

==========  =========  =========  =====  =====  =====  =====
Clock       Corner     Registers  Min    Mean   Max    Skew
==========  =========  =========  =====  =====  =====  =====
core_clk    slow       10369      2.655  2.760  2.941  0.285
core_clk    typical    10369      1.678  1.737  1.848  0.170
core_clk    fast       10369      1.129  1.175  1.241  0.112
stream_clk  slow       561        0.779  0.803  0.832  0.053
stream_clk  typical    561        0.499  0.518  0.532  0.034
stream_clk  fast       561        0.344  0.359  0.369  0.025
==========  =========  =========  =====  =====  =====  =====

The memories' clock pins are reached earlier on purpose, 2.170 to 2.391 ns at
the slow corner and 0.938 to 0.999 ns at the fast one. The registers on the
port paths lie within 0.152 ns of their mean at the slow corner, and within
0.037 ns at the fast one (sign-off's port skew).

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Inside the block they need no timing beyond a bounded
delay of one core clock period.

Timing views
------------

``make views`` writes the hand-off views into build/views/ from the final
layout, and reads each of them back before it passes. ``make signoff`` builds
them too.

========================  ===========================================================
View                      Contents
========================  ===========================================================
``fluorite.gds``          Final layout with the memories, metal fill and Activ fill
``fluorite.lef``          Abstract with signal pins at the edges and supplies on TopMetal1
``fluorite.v``            Routed netlist, flat, without supply connections
``fluorite.def``          Routed layout
``fluorite_slow.spef``    Parasitics at maximum RC, for the slow corner
``fluorite_typ.spef``     Parasitics at nominal RC
``fluorite_fast.spef``    Parasitics at minimum RC, for the fast corner
``fluorite_slow.lib``     Timing model at 1.08 V and 125 C, from the slow SPEF
``fluorite_typ.lib``      Timing model at 1.20 V and 25 C, from the typical SPEF
``fluorite_fast.lib``     Timing model at 1.32 V and -40 C (memories at -55 C), from the fast SPEF
``fluorite_func.sdc``     Functional constraints as timed on the final layout
``fluorite_shift.sdc``    Scan shift constraints as timed on the final layout
========================  ===========================================================

The three SPEF files are extracted with the same rules and RC scaling as the
block's sign-off. Each timing model holds one cell, ``fluorite``, in the
functional mode with ``scan_mode`` and ``scan_en`` at 0, and is written in a
session of its own, so that no corner's delays leak into another's. Its arcs
count from the clock ports and include the block's own tree, whose insertion
delay is given on each clock pin. With ideal clocks OpenSTA takes that insertion
delay off every arc, so the block must be timed with propagated clocks.

``make views-models`` times a wrapper that holds the block through its model,
with the specification's port budgets, and compares every port's setup and hold
slack with the block's own timing on the routed netlist and the same corner's
SPEF. At the slow corner the two differ by at most 8.2 ps and at the fast corner
by 3.1 ps, against a bound of 10 ps (run record release-1.1). A model written from
the wrong corner's SPEF differs by 60 to 240 ps and fails. The reset ports are
not compared, since their bound is a maximum delay without clock latency, which
a model arc can't hold.

The models leave out two things that the block's sign-off counts, and the chip
must add them:

- the 5% on-chip variation on the clock-to-output arcs (the setup and hold arcs
  carry it),
- the driving cell of the inputs (``sg13g2_buf_4``), left out of the model so
  that it is not counted twice.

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
