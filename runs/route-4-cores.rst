Routing at four cores
=====================

Signals are routed on Metal2 to Metal5 over tracks on the cells' grid (0.48 um
across, 0.42 um up, Metal1 to Metal5). The global route is repaired on its own
wires at both corners, antennas are repaired after it and after the detailed
route, and fill cells and metal fill follow. Metal fill uses the kit's rules
without TopMetal2, which stays empty for the chip. The Makefile stops before
the detailed route when the global route ends with overflow or misses setup
by more than the placement goal of 0.385 ns.

Global route
------------

Usage is low (18 to 20% of the tracks), but single gcell edges kept running one
track over. Nearly all of them lie at the TopMetal1 straps, where the rails'
via stacks take tracks on every layer below, and the rest under the memories'
pin edges. The first ones came from the stacks themselves and went away with
two-cut stacks (``grid-metal5.rst``). The rest moved with every netlist until
the placement density came down:

======================  ===================  ============  ========
Layer reserve           Placement density    Netlist       Overflow
======================  ===================  ============  ========
0.3, wide stacks        0.65                 earlier RTL   17
0.3                     0.65                 earlier RTL   1
0.3, Metal5 0.15        0.65                 earlier RTL   1
0.25, Metal5 0.15       0.65                 earlier RTL   0
0.25, Metal5 0.15       0.65                 gated RTL     1
0.2, Metal5 0.1         0.65                 gated RTL     1
0.3, Metal5 0.15        0.55                 gated RTL     1
0.25, Metal5 0.15       0.55                 gated RTL     0
======================  ===================  ============  ========

At 0.65 the placer packs the cells into clusters at 65% with wide gaps between
them (see the placement picture), while the cells fill only about 40% of the
rows outside the memories. At 0.55 the clusters are looser, and the global
route is about 5% longer.

Result
------

The layout below is the gated RTL at a placement density of 0.55 with
reserves of 0.25 on Metal2 to Metal4 and 0.15 on Metal5.

The global route ends without overflow at 20.3% of the tracks, with 6.87 m of
wire. Repair on its wires left no setup, hold, slew, capacitance or fanout
miss. The detailed route ended with no violation of the router's rules. It
found 200 antenna violations, which the repair mended with 203 jumpers to a
higher layer and 2 diodes, and a second detailed route, after which the
antenna check finds none. The routed signal wire is 5.21 m long, with 721,670
vias, and no wire lies above Metal5. Fill cells close the rows, metal fill
covers Metal1 to TopMetal1, and the final DEF is written from the final
database. The die is 4605.6 x 1168.0 um (5.379 mm2), with 1.450 mm2 of
standard cells.

===============================  ==========  ==========  ==========  ==========
Stage (flow's parasitics)        Setup slow  Hold slow   Setup fast  Hold fast
===============================  ==========  ==========  ==========  ==========
Clock tree, placement estimate   +0.228      +0.219      +2.872      +0.100
Global route, its estimate       +0.344      +0.221      +3.023      +0.099
Routed, one extraction corner    +0.369      +0.148      +3.067      +0.061
===============================  ==========  ==========  ==========  ==========

No path has negative slack at any stage. Sign-off's own extraction and timing
on the final DEF, in both modes at three corners
(``signoff run signoff/fluorite.toml --only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 617 s
    PASS  slack        42 of 42 items passed, 619 s
    figures: period_ns=7.692 setup_slack_ns=0.27721 hold_slack_ns=0.034467

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.277     +0.178
func   typ_1p20V_25C        +2.460     +0.082
func   fast_1p32V_m40C      +3.141     +0.034
shift  slow_1p08V_125C      +4.134     +0.178
shift  fast_1p32V_m40C      +6.450     +0.034
=====  ===================  =========  ========

The worst setup path runs from the Y operand register into the E2 sum of
MAC 0 in core 1. The worst hold is into a data memory's write data (core 1's
Y memory, ``A_DIN[1]`` from the packing network's result), at the fast corner:
the repair aimed at 0.1 ns and sign-off reads 0.034 ns.

Sign-off's crossings check on the same DEF, with the pointers, the flush
handshake, the FIFO words and the two resets listed, passed in the functional
mode (the shift mode is not searched)::

    PASS  crossings    7 of 7 items passed, 131 s

Its placement, macros, grid, routing, antenna and clocks checks on the same
DEF passed as well, with no marker from the router's checker, no open or
short, 61.4% utilization, 324 ps of clock skew by its measure and 52 ps of
clock slew at the typical corner::

    PASS  placement    3 of 3 items passed, 100 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  antenna      1 of 1 items passed, 201 s
    PASS  macros       11 of 11 items passed, 620 s
    PASS  routing      6 of 6 items passed, 969 s
    PASS  clocks       16 of 16 items passed, 1241 s

Not checked
-----------

The kit's DRC and LVS decks on the GDS, antennas in the GDS with the kit's
deck, IR drop with the plan's feed points, power and the proof of the routed
netlist against the RTL were not run. The flow's parasitics for the
figures above come from one extraction corner.
