Idle and partial-load power
===========================

``make power-ratios`` runs the workload, partial and idle testbench runs on the
final netlist, traces activity over each run's window and reports standard-cell
power at the typical corner with the flow's SPEF. The memories' own power is
reported beside it and left out of the ratio. The specification allows 15% of
full load for idle and 40% for partial load.

First measurement
-----------------

On the layout that went through the first full sign-off
(``signoff-4-cores.rst``), idle missed:

========  ==========  ==========  =====
Run       Cells (mW)  Memories    Ratio
========  ==========  ==========  =====
workload  56.875      45.659      1.000
partial   22.231      16.956      0.391
idle      15.706      0.004       0.276
========  ==========  ==========  =====

With every core halted the root gates worked (the datapath, sequencer and
address generators drew nothing), but 1,400 flops outside the cores still took
every clock edge. They hold data and load only with an item, yet had no gate::

    g_core[N].u_bus_slice.out_data and skid_data     616 flops   3.45 mW
    u_stream_fifo.buffer (stream_clk)                528 flops   1.24 mW
    u_packet_router hold_data, stage_data, item_data 192 flops   1.08 mW
    u_output_merge.u_output_slice                     66 flops   0.36 mW

The clock tree took 7.16 mW of the 15.71, 3.03 mW of it in the shared trunk.

Fix
---

The same ``clock_gate`` wrapper that the cores use now gates these registers,
with the load condition that had been the register's enable: the two data
registers of each bus slice and of the output slice, the hold, stage and bus
registers of the router, and each FIFO word on ``stream_clk`` (29 gates). That
gave idle 0.160 (7.909 mW) and partial 0.303, still above the target. The
largest flops left were the FIFO's head register and the router's low half,
address and count, which were gated as well (3 more gates, 32 outside the
cores, 320 in all).

Two clock tree trials were run beside the second RTL change, each from the same
RTL, to see what smaller tree buffers would give. Neither is used:

==========================  ===========  ======  =========  =================
Tree buffers                Latency      Idle    Setup      Note
==========================  ===========  ======  =========  =================
stock list                  2.60-2.72    0.141   +0.409     kept
buf_2, buf_4, buf_8         3.61-3.72    0.154   -0.037     more levels
buf_2, buf_4                4.64-4.78    0.124   -0.096     memory clock aim
                                                            missed by 1.04 ns
==========================  ===========  ======  =========  =================

Latency is the tree builder's for core_clk at the slow corner in ns, setup the
flow's final worst slack.

Result
------

========  ==========  ==========  =====  ==========
Run       Cells (mW)  Memories    Ratio  Target
========  ==========  ==========  =====  ==========
workload  49.155      45.659      1.000  full load
partial   14.060      16.956      0.286  at most 0.40
idle      6.948       0.004       0.141  at most 0.15
========  ==========  ==========  =====  ==========

Activity is annotated on 321,842 of 321,844 pins in each run; the two left are
the antenna diodes, which the netlist leaves out. Idle is now mostly clock tree
(5.25 mW, of which 2.19 mW is the shared trunk) and the flops that must see
every edge while halted (1.69 mW: loader and queue state, control registers,
FIFO pointers and synchronizers). The margin to the target is 0.009, about
0.44 mW.

The full reports are in ``power-gated/``. What was not done: the activity comes
from a run without cell delays, so glitch power is left out, and only the
typical corner was measured.
