Placement at four cores with explicit clock gates
=================================================

.. image:: place-gated.png

This run takes the RTL with the explicit unit clock gates and the halt-word
hold (the work tree on top of commit 9ccc6e8), at ``NUM_CORES = 4``, through
synthesis and placement with the new power grid (``grid-metal5.rst``).

Synthesis gave 77,472 cells, of which 10,930 are registers and 288 are clock
gates (72 in each core). The cores shrank from 22,181 to 17,702 cells each,
because registers behind a gate need no enable multiplexer. The RTL changed
twice more while this work went on; the figures here are those of its last
state, which the routed layout is built from.

=========  ======  ==========  ========
Region     Cells   Area (um2)  Memories
=========  ======  ==========  ========
core 0-3   17,702     259,174    3 each
outside     6,664     124,107         0
total      77,472   1,160,805        12
=========  ======  ==========  ========

Outline
-------

The cells with their scan flops take 1.320 mm2 and the memories 1.806 mm2. At
62% and 4:1 that gives a core 4490.9 um long, but the memory rows need
4590.9 um (one program and two data memories in each half row, two 40 um
channels and the 120 um window). The outline script lengthens the core to fit
them, as it did at three cores, and the core comes out at 4597.0 x 1152.9 um
with 59.0% utilization. After placement and repair it is 60.3%, and the
placement check fails on that item alone::

    FAIL utilization 60.3% (61 to 72)
    PLACEMENT CHECK FAILED: 1

Every other item passed: memory rows, orientations, windows, channels and
their soft blockages, pin sides and layers, 16 chains over all 10,930 scan
flops, 288 clock gates on ``scan_en`` and the ``scan_en`` tree at 8 loads a
net at most. To reach 62% in the outline that the memory rows need, the cells
would have to take 1.480 mm2, 0.16 mm2 (12%) more than they do. The 120 um
window could go down to the planned 100 um, which would give 59.6% and still
miss.

Timing
------

Setup after placement and repair: worst slack -0.128 ns and total negative
slack -0.229 ns on core_clk, inside the goal of -0.385 ns. The worst path of
each pair of units:

=======  =====  =====  =========================  =========================
Slack    Depth  Paths  From                       To
=======  =====  =====  =========================  =========================
-0.128       2    256  u_ymem (read data)         u_operand_regs
+0.122       2    256  u_pmem (read data)         u_sequencer (word)
+0.140      26    145  core (e1_execute)          u_mac0 (E2 sum)
+0.158      35     73  core (w_write)             u_pack_net (result)
+0.192      33    219  core (e1_execute)          u_valu (E2 first)
+0.199       0    256  u_xmem (read data)         u_operand_regs
+0.205      38     71  core (e1_execute)          u_mac1 (E2 sum)
=======  =====  =====  =========================  =========================

The memory reads are still the worst paths until the memories' early clock
is built (``cts-4-cores.rst``).

=======================  ===============  ===============
Run                      Earlier RTL      Gated RTL
=======================  ===============  ===============
Cells                    93,534           77,472
Core (um)                4596.5 x 1149.1  4597.0 x 1152.9
Utilization, placed      62.8%            60.3%
WNS / TNS (ns)           +0.010 / 0       -0.128 / -0.229
Placement check          passed           utilization fails
=======================  ===============  ===============

The earlier RTL's column is this flow with the new grid and a placement
density of 0.65 on commit 9ccc6e8's RTL, before the gated RTL arrived. The
gated RTL is placed at a density of 0.55 (``route-4-cores.rst``). Sign-off's
early run passed lock, sdc, constrained and exceptions on both placements.

Not checked
-----------

The utilization failure needs a decision on the plan: the outline rule (62%,
4:1) and the memory rows no longer agree at this size. The netlist was not
proved against the RTL.
