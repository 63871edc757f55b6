Placement at four cores
=======================

.. image:: place-4-cores.png

At four cores the 4:1 outline at 62% holds the memory rows, so it stays as
sized: cells with scan flops 1.474 mm2, twelve memories 1.806 mm2, core
4611.84 x 1152.90 um at 61.7%. Each half row takes one program memory and two
data memories, 2235.5 um with two channels, in the 2245.9 um beside the
120 um window. Positions are packed from the edges and from the window:

=====  ================================  ======  ================================
Row    West of the window                Window  East of the window
=====  ================================  ======  ================================
north  P0 (flush), X1, Y1                120 um  Y2, X2, P3 (flush)
south  X0 (flush), Y0, P1                120 um  P2, Y3, X3 (flush)
=====  ================================  ======  ================================

The columns are 1153 um wide. X1 (828.8 to 1514.3 um) straddles the edge
between the columns of cores 0 and 1, with about 330 um over core 0's, and X2
(3105.6 to 3791.1 um) lies the same way over core 3's. The RTL needs the
register stage from their capture registers to E1 for these two; the other
ten memories lie over their own columns.

The netlist had 95,391 cells. Placement ended at 62.9% utilization (cells,
repair buffers and memories over the core), with the placement check passing
on every item::

    ok   utilization 62.9% (61 to 72)
    ok   37 pins in the north window, on Metal1 to Metal5
    ok   46 pins in the south window, on Metal1 to Metal5
    ok   34 pins on the west edge, on Metal1 to Metal5
    ok   every scan flop on a chain (10906 of 10906)
    ok   scan_en tree: 10946 scan enables, at most 8 loads a net
    PLACEMENT CHECK PASSED

The core chains hold 738 or 739 flops and the stream chains 280 and 281. Each
core chain runs east along the lower half of its band of flops and back west
along the upper half, so both of its ends lie near the scan pins.

The check was also run once on a copy of this layout with Y1 moved east into
the north window (``make check-bad``, built by ``tests/cases/memory_in_window.tcl``),
and failed there::

    FAIL g_core\[1\].u_core.u_ymem.u_macro clear of the pin windows
    FAIL soft blockage between g_core\[1\].u_core.u_xmem.u_macro and g_core\[1\].u_core.u_ymem.u_macro
    FAIL soft blockage between g_core\[1\].u_core.u_ymem.u_macro and g_core\[2\].u_core.u_ymem.u_macro
    PLACEMENT CHECK FAILED: 3

Timing
------

Setup after placement and repair: worst slack -0.100 ns and total negative
slack -9.54 ns on core_clk, against the goal of -0.385 ns. The worst path of
each pair of units, with the logic depth in cells:

=======  =====  =====  =========================  =========================
Slack    Depth  Paths  From                       To
=======  =====  =====  =========================  =========================
-0.100       4    256  u_ymem (read data)         u_operand_regs
-0.090       4    256  u_xmem (read data)         u_operand_regs
-0.017       4    256  u_pmem (read data)         u_sequencer (word)
+0.295      32     47  u_core_regs (mode)         u_mac0 (E2 sum)
+0.308      29     97  core (e1_execute)          u_mac1 (E2 carry)
+0.325      29     70  u_operand_regs             u_mac0 (E2 carry)
+0.373      34     76  u_core_regs (flush)        u_valu (E2 first)
+0.546      39    396  core (w_word)              u_emit_queue
+0.587      32    282  u_core_reset_sync          u_sequencer (reset pins)
=======  =====  =====  =========================  =========================

The memory reads take 6.9 ns of the 7.69 ns with derates. What misses is the
load multiplexer in front of each operand register and the sequencer's word
register (the kit's flops have no enable pin), which the memories' early clock
at the clock tree stage is meant to cover. The E1 to E2 paths of
the MACs and the ALU have about 0.3 ns to spare at depths of 29 to 34 cells.

Sign-off's early run on this DEF (``make early``) passed lock, sdc,
constrained and exceptions in both modes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=66530 exceptions=26 excepted_endpoints=200 max_delays_ns=7.692

Not run: clock tree, routing, hold, power and drop, and the proof of the
netlist against the RTL.
