ECO 1
=====

ECO 1 puts each core's program counter into bits 24:16 of its status word, as
a stage on release 1.1's routed database (specification, section ECO 1). These
runs built it in the working tree of commit 6f6a345 and its parents, at 8
threads. The red marks are the 84 new cells, drawn 12 um square, and the blue
lines the wires of the 160 nets that were routed again. The long runs are each
core's program counter, from its sequencer to its output queue.

.. image:: eco1.png
   :width: 900

First insertion
---------------

The first insertion connected the patch's inputs straight to the release's
nets. The patch's cells went to the median of the nets they join, by the
output queues, so each program counter flop took up to 1.3 mm of new wire.
The post-route repair's first timing read::

    scene         setup WNS  fails   hold WNS  fails  limits
    func_slow        -0.062      3      0.157      0       5
    func_fast         3.242      0      0.040      0       4

The worst path ran from core 3's ``pc[2]`` into its loop stack, with the flop's
output at 0.281 pF and a slew of 1.76 ns. The limits were four fanouts of
``offer_status`` (9 to 12 against 8) and one capacitance on core 0's ``pc[4]``.
The repair mended all of it, but added 170 cells (159 of them hold pads on
endpoints nowhere near the change, which laypnr pads once any repair runs),
resized six release cells and moved one, core 3's ``pc[2]`` flop. That breaks
two of the ECO's goals: cells added and no release cell moved.

The fix
-------

Each patch input that a release net feeds now goes through an
``sg13g2_buf_4`` of its own, placed beside that net's driver. The release's
paths then see one more input pin, and the new wire hangs on the buffer. That
is ten buffers a core, one for ``offer_status`` and nine for the program
counter.

::

    Functional ECO of 5_route.odb with pc_status_patch (11 cells a copy)
    copies: 4
    changed: 84 added, 0 resized, 0 removed, 0 moved, 160 nets routed again, 296 fillers placed anew
    router: 0 markers, 0 antenna violations
    result: inserted, 5_3_fillcell.odb written

The post-route repair then found nothing to mend and passed the database on
unchanged::

    scene         setup WNS  fails   hold WNS  fails  limits
    func_slow         0.346      0      0.155      0       0
    func_fast         3.243      0      0.036      0       0
    shift_slow        5.264      0      0.154      0       0
    shift_fast        6.817      0      0.036      0       0
    changed: nothing

The release read +0.349 and +0.035 ns in the same extraction. The ECO's stages
from the routed database to the filled GDS take about two minutes.

================================  ================  ================
Figure                            First insertion   With buffers
================================  ================  ================
Cells added                       44 + 170          84
Release cells resized, moved      6, 1              0, 0
Nets routed again                 120 + 320         160
Setup before repair (func, slow)  -0.062 ns         +0.346 ns
Limits before repair              9                 0
================================  ================  ================

Checks
------

``make eco-equivalence`` proved the ECO's final netlist equal to the patched
RTL in 50 seconds, and ``make eco-equivalence-bad`` found it different from the
release's RTL at ``m_axis_tdata[17]`` in 448 seconds. The ECO's views came out
with a LEF equal to the release's byte for byte. ``signoff run
signoff/fluorite-eco1.toml --only frozen,goals`` found the [frozen] table met,
with 84 cells added, none removed, resized or moved, and 183 nets routed again
by its own count, which takes in the nets whose wires the router moved around
the new ones. The filler cells that the stage placed anew are not counted as
moved.

Sign-off 1.6d ran the drc check of release 1.1 again, to see whether the
TopMetal2 row still holds: TM2.c still fails (1 marker, at the die's centre),
so the row stays in signoff/pending, with a row of the same reason for the
ECO's configuration.
