Clock tree at four cores with the early memory clock
====================================================

The tree is built with leaf clusters of 8 (the kit's fanout limit) and at most
160 um between its cells. The memories' clock pins are taken off the tree
before it is built, so that the builder balances the registers alone, and are
hung back afterwards about 0.5 ns ahead of the registers at their ports. Then
the constraints are read again, so that the port budgets count from the built
tree, and setup and hold are repaired at the slow and the fast corner with a
hold margin of 0.1 ns. The per-core root gate and the program memory gate stay
as they are: a program memory is moved with its gate, whose clock pin goes
back on the ungated tree, and a data memory's ports go back on the branch
they came from (port A below the root gate, port B on the ungated tree).

Hanging the memories
--------------------

The reference for a port with read data is the mean clock arrival at the
registers that capture it, and for port B, which is only written, that at the
registers that drive its inputs. Three ways of hanging the pins were tried on
the earlier RTL before the gated RTL arrived:

==================================================  ==============  =========  ========
Hang point                                          Lead (ns)       WNS (ns)   TNS (ns)
==================================================  ==============  =========  ========
Tree net on the way to one register, pin on it      -0.60 to +0.57     -1.125    -203.0
Own buffer, 4 nets on that way within 400 um        -0.21 to +0.54     -0.334      -13.9
Own buffer, 8 nets of the whole branch, near first  +0.37 to +0.58     +0.185       0
==================================================  ==============  =========  ========

In the first trial two memories went straight onto the output of their core's
root gate. The gate then drove the long wire to the memory as well, and every
register below it in cores 0 and 3 came 0.85 ns late. Most nets of the tree
also carry 8 loads already, so few nets near a memory could take one more.
Each memory clock pin now has a buffer of its own (``sg13g2_buf_8``), whose
input goes on a net of the pin's former branch with fewer than 8 loads. Up to
8 such nets are tried, those within 400 um first, and the one that puts the
pin nearest 0.5 ns ahead of its registers is kept.

Result
------

On the gated RTL the tree has 10,369 sinks on core_clk, up to 38 levels, a
latency of 2.77 to 2.88 ns and 113 ps of skew as built. stream_clk has 561
sinks, 7 levels and 8 ps of skew. The memories' leads after hanging
(``4_memory_clock.rpt``, slow corner):

=====  =============  =============  =============  =============
Core   P, port A      X, port A      Y, port A      X / Y, port B
=====  =============  =============  =============  =============
0      0.393          0.480          0.453          0.512 / 0.519
1      0.525          0.505          0.512          0.554 / 0.462
2      0.539          0.487          0.482          0.516 / 0.509
3      0.542          0.503          0.470          0.458 / 0.494
=====  =============  =============  =============  =============

Repair then inserted 525 hold buffers. Slack after the stage
(``4_cts_timing.rpt``)::

    slow  setup WNS   0.228 TNS     0.000   hold WNS   0.219 TNS     0.000
    fast  setup WNS   2.872 TNS     0.000   hold WNS   0.100 TNS     0.000

The worst memory read went from -0.128 ns at placement to +0.378 ns on the
routed layout.

Not checked
-----------

The leads are measured at the slow corner with placement parasitics, and not
again after routing. Core 0's program memory, at 0.39 ns, lies furthest from
the aim. The skew between gated and ungated branches was read by unit on the
earlier RTL only. Sign-off's clocks check passed on the routed layout
(``route-4-cores.rst``).
