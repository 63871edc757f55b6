Fluorite-DSP integration notes
==============================

Fluorite-DSP is delivered as one hard macro, ``fluorite``, of 4484.16 x 1134.00
um in IHP SG13G2, with four cores. This note gives what the chip needs to place,
power, clock, time and test it. The ports and their behaviour are in the
interface specification, and the design in the specification. Every figure
below is from release 3.1's layout (run record release-3.1) unless it names
another run.

Release 3.1
-----------

Release 3.1 is a full implementation of release 3.0's RTL with one defect
mended (release notes, Release 3.1): with status and halt in one CMD write,
the last status packet of the core now always shows running 0 and halted 1,
also when a status packet of that core was already waiting. Software sees the
status word of release 2.1 otherwise, and the ports keep their timing budgets.
It keeps release 1.1's outline, pins, pin order, layers and supply straps, so
the chip places and wires it as before. Every cell and wire inside is new.

================================  ===============================================================
View                              Release 3.1
================================  ===============================================================
Pins, outline, supply straps      stay: release 1.1's
``fluorite.lef``                  take again: every line equals release 1.1's LEF but the pins'
                                  antenna figures (``ANTENNA*``), which follow the new routing
                                  to each pin, so the chip's antenna check needs this LEF
``constraints/fluorite_*.sdc``    stay: the committed constraints did not change
All base layers, metal and vias   take again: every mask is new
``fluorite.gds``                  take again
``fluorite.v``, ``fluorite.def``  take again
``fluorite_*.spef``               take again, all three corners
``fluorite_*.lib``                take again, all three corners, each from its own SPEF
``fluorite_func.sdc``,            take again: the budgets are the same, but the register
``fluorite_shift.sdc``            that they count from is chosen again on each layout
Scan test                         take again: every chain is new (section Test)
================================  ===============================================================

Release 3.0
-----------

Release 3.0 is a full implementation of RTL that mends four defects of
release 2.1 and holds its saturation flag in the sources (release notes,
Release 3.0). Software sees the status word of release 2.1, and the ports
keep their timing budgets. It keeps release 1.1's outline, pins, pin order,
layers and supply straps, so the chip places and wires it as before. Every
cell and wire inside is new, and the spare groups stand where release 2.0's
grid put them.

================================  ===============================================================
View                              Release 3.0
================================  ===============================================================
Pins, outline, supply straps      stay: release 1.1's
``fluorite.lef``                  take again: every line equals release 1.1's LEF but the pins'
                                  antenna figures (``ANTENNA*``), which follow the new routing
                                  to each pin, so the chip's antenna check needs this LEF
``constraints/fluorite_*.sdc``    stay: the committed constraints did not change
All base layers, metal and vias   take again: every mask is new
``fluorite.gds``                  take again
``fluorite.v``, ``fluorite.def``  take again
``fluorite_*.spef``               take again, all three corners
``fluorite_*.lib``                take again, all three corners, each from its own SPEF
``fluorite_func.sdc``,            take again: the budgets are the same, but the register
``fluorite_shift.sdc``            that they count from is chosen again on each layout
Scan test                         take again: every chain is new (section Test)
================================  ===============================================================

Two changes reach the chip's side of the ports. The output gives one word a
cycle while packets wait, where releases up to 2.1 gave one body word every
second cycle, so a sink that holds ``m_axis_tready`` high sees ``m_axis_tvalid``
high for whole packets. After ``stream_rst_n`` alone, every core also drops the
items that wait at its loader (interface specification, section Resets).

Release 2.1
-----------

Release 2.1 is ECO 2 on release 2.0: a sticky saturation flag in bit 25 of
each core's status word (interface specification, section Saturation flag),
made from 28 of release 2.0's spare cells by new metal and vias alone. Every
cell, fill cell and base layer stays where release 2.0 put it (sign-off's
[frozen] check and the project's base-layer comparison of the GDS, run record
release-2.1), and so do the pins, the outline and the supply grid.

================================  ===============================================================
View                              Release 2.1
================================  ===============================================================
Base layers, pins, outline,       stay: release 2.0's
supply straps
Metal1 to Metal5, Via1 to Via4    take again: the wires of the nets that the change routed
                                  again (93 by sign-off's count, 91 by the stage's), and the
                                  metal fill drawn again around them
``fluorite.lef``                  stays: it equals release 2.0's byte for byte, antenna lines
                                  included
``fluorite.gds``                  take again
``fluorite.v``, ``fluorite.def``  take again: the spare cells' new connections
``fluorite_*.spef``               take again, all three corners
``fluorite_*.lib``                take again, all three corners, each from its own SPEF
``fluorite_func.sdc``,            take again, as for every layout
``fluorite_shift.sdc``
Scan test                         take again: four chains are one flop longer (below)
================================  ===============================================================

Setup at the slow corner is +0.294 ns (release 2.0: +0.408 ns), on core 2's
result register behind a net that the change taps, and hold +0.077 ns at the
fast corner. Full-load power is 86.88 mW at the typical corner. Idle reads
0.15002 of full load at the typical corner, over its target of 0.15 by about
1 uW, since the four flags run on the free core clock, and 0.1476 at the slow
corner. Software sees bit 25 set after a clamped pack; in releases up to 2.0
it reads zero.

Release 2.0
-----------

Release 2.0 is a full implementation of the RTL with the program counter in
bits 24:16 of each core's status word, the function that the chip took with
release 1.2. It keeps release 1.1's outline, pins, pin order, layers and supply
straps, so the chip places and wires it as before. Every cell and wire inside
is new, and the layout carries spare cells for changes after tape-out (section
Changes after tape-out).

================================  ===============================================================
View                              Release 2.0
================================  ===============================================================
Pins, outline, supply straps      stay: release 1.1's
``fluorite.lef``                  take again: every line equals release 1.1's LEF but the pins'
                                  antenna figures (``ANTENNA*``), which follow the new routing
                                  to each pin, so the chip's antenna check needs this LEF
``constraints/fluorite_*.sdc``    stay: the committed constraints did not change
``fluorite.gds``                  take again
``fluorite.v``, ``fluorite.def``  take again
``fluorite_*.spef``               take again, all three corners
``fluorite_*.lib``                take again, all three corners, each from its own SPEF
``fluorite_func.sdc``,            take again: the budgets are the same, but the register
``fluorite_shift.sdc``            that they count from is chosen again on each layout
================================  ===============================================================

Software sees what it saw in release 1.2. Bits 31:16 of the status word were
zero in releases 1.0 and 1.1.

Changes after tape-out
----------------------

A change after tape-out should use the spare cells and change only metal and
via masks. The layout has 72 groups on a grid of 248.6 x about 220 um over the
middle band, each with two inverters, NAND, NOR, AND and OR gates of two and
three inputs, two AND-OR gates, a 2:1 multiplexer, buffers of two strengths,
two delay cells and a scan flop, every input tied to the group's own
``sg13g2_tielo`` (specification, section Spare cells). The groups are named
``spare_LINE_COLUMN_*``, with line 0 along the south memories and line 3
along the north ones. A spare flop's clock, data, scan and reset pins are all
tied low, so it sits cleared, and it is on no scan chain.

Such a change redraws only Metal1 to Metal5 and Via1 to Via4 with their pin,
text and fill datatypes (GDS layers 8, 10, 30, 50 and 67, and 19, 29, 49 and
66), and makes the metal fill again around the new wires. It must keep every
other layer exactly as released: Activ (1/0) and its fill (1/22), GatPoly
(5/0), Cont (6/0), pSD (14/0), NWell (31/0), the cells' DigiBnd (16/0), the
memories' SRAM layer (25/0), the diode marker (99/31), TEXT (63/0), the
boundary (189/4), and the supply grid on TopVia1 (125/0) and TopMetal1 (126).
The pins stay where they are, so the abstract keeps its geometry.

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
          ``s_axis_tvalid`` in             2-8     stream_clk  29        FIFO word gates, write pointer
          ``s_axis_tready`` out            0       stream_clk  1         ``u_stream_fifo.s_axis_tready``
Stream    ``m_axis_tdata[31:0]``,          0       core_clk    33        output slice data register
out       ``m_axis_tlast`` out
          ``m_axis_tvalid`` out            0       core_clk    1         output slice valid
          ``m_axis_tready`` in             2       core_clk    4         output slice valid and skid buffer
Sideband  ``sb_halt_req[3:0]`` in          0       core_clk    4         ``halt_req``
          ``sb_halted[3:0]``,              0       core_clk    5         ``sb_halted``, ``sb_error``
          ``sb_error`` out
Scan      ``scan_in``, ``scan_out``        0       either      1 each    first and last flop of each chain
          ``scan_en``, ``scan_mode`` in    0, 1-5  both        all       every flop and clock gate
Resets    ``core_rst_n``,                  0-5,    own domain  all       reset synchronizer, then the
          ``stream_rst_n``                 0-1                           scan bypass multiplexer
========  ===============================  ======  ==========  ========  ===================================

Levels counts the logic cells between the pin and the register, buffers aside.
No path runs from an input straight to an output (``make port-registers``).

Power
-----

There is one supply pair, VDD and VSS, at 1.2 V nominal. The block's supply
pins are its vertical TopMetal1 straps, 4 um wide at a pitch of 75.6 um for each
net (59 VDD and 60 VSS straps over the full height, and a few short pieces). The
chip joins them from TopMetal2 straps that cross them, with
``add_pdn_connect`` alone in a macro grid.

The block's own static IR drop was judged with the supply fed where such
TopMetal2 straps would cross, one row every 200 um (five rows), and is 0.113% on
VDD and 0.106% on VSS at full load. The 3% of the
specification then leaves the rest for the chip's grid, as long as the chip
feeds at least as densely.

The power of the three testbench runs, on the routed netlist with each
corner's parasitics, in mW:

========  =========================  =============  ===============  ===============
Run       What runs                  Corner         Cells            Memories
========  =========================  =============  ===============  ===============
Full      all cores on a 64-tap FIR  slow           39.970           37.056
load                                 typical        48.660           45.663
Partial   core 0 on an 8-bit         slow           11.627 (0.291)   13.793
          search, the others halted  typical        14.209 (0.292)   16.986
Idle      all cores halted, clocks   slow           5.837 (0.146)    0.026
          running                    typical        7.210 (0.148)    0.004
========  =========================  =============  ===============  ===============

The ratios to full load are in brackets. The slow corner is 1.08 V and 125 C,
the typical 1.2 V and 25 C. At full load and the slow corner the block draws
71.3 mA from VDD, which returns through VSS: 37.0 mA for the standard cells,
of which 10.1 mA for the clock network, and 34.3 mA for the memories. These
are averages over the run, power over the supply
voltage. Peaks within a cycle were not analysed.

The same static analysis gives the current of every segment and via of the
grid, which ``make em-check`` holds to the technology LEF's DC current
density limits. The worst element uses 22% of its limit, a cell's Metal1
supply pin judged at the layer's least width. The rails use at most 12.0%,
the via stacks from the rails 3.8%, the Metal5 straps 3.2%, TopVia1 2.9%, the
memories' Metal4 pins 1.8% and the TopMetal1 straps 0.8%. The limits are the kit's averages at 105 C, and the margins
leave room for their derating at 125 C.

Clocks and resets
-----------------

``core_clk`` (130 MHz) and ``stream_clk`` (54 MHz) are asynchronous to each
other, and each has its own tree inside the block. Both reach the registers
through the block's tree, so the chip must time the block with propagated
clocks. The insertion delay from the clock pin to the register clock pins, in
ns with the functional constraints' 5% late derate, each corner with its own
parasitics:

==========  =========  =========  =====  =====  =====  =====
Clock       Corner     Registers  Min    Mean   Max    Skew
==========  =========  =========  =====  =====  =====  =====
core_clk    slow       10581      2.711  2.806  2.998  0.287
core_clk    typical    10581      1.691  1.755  1.853  0.162
core_clk    fast       10581      1.124  1.176  1.233  0.108
stream_clk  slow       561        0.789  0.808  0.832  0.042
stream_clk  typical    561        0.505  0.520  0.532  0.027
stream_clk  fast       561        0.347  0.359  0.369  0.022
==========  =========  =========  =====  =====  =====  =====

The memories' clock pins are reached earlier on purpose, 2.250 to 2.383 ns at
the slow corner and 0.938 to 0.982 ns at the fast one. The registers on the
port paths lie within 0.183 ns of their mean at the slow corner, and within
0.054 ns at the fast one, in either mode (sign-off's port skew). The 72 spare flops have their
clocks tied low and are not counted.

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Inside the block they need no timing beyond a bounded
delay of one core clock period. The cores take ``core_rst_n`` at a clock edge,
two or three ``core_clk`` cycles after it falls, so ``core_clk`` must run for
at least three cycles after the fall; the pulse itself may be of any length.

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
SPEF. At the slow corner the two differ by at most 8.7 ps and at the fast corner
by 3.7 ps, against a bound of 10 ps. A slow model written from the typical
SPEF differs by up to 161 ps and fails at 187 port checks (``make
views-models-bad``). The reset ports are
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

Every flop of the design is a scan flop on one of 16 chains, 14 on ``core_clk``
(755 or 756 flops) and 2 on ``stream_clk`` (279 and 282 flops). The 72 spare
flops are on none. Each chain runs from
``scan_in[N]`` to ``scan_out[N]`` and keeps to one clock, so no lockup latch is
needed. For shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks
at 25 MHz. ``scan_mode`` hands every flop's reset to the reset ports past the
synchronizers, and ``scan_en`` opens every clock gate. In function both are held
low, and ``scan_out`` then shows the last flop of each chain, which always has
a reset. The memories' BIST pins are tied off inside the block, and the
memories are not tested through scan.
