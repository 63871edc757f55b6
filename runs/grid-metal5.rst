Power grid with Metal5 straps over the logic
============================================

The planned grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps over the whole core, and Metal5 straps across every memory.
The first floorplan built it without the Metal5 straps over the logic,
because the grid generator stopped when they were added: it could not repair
the rails that had lost their connection to the grid.

Cause
-----

Metal5 runs in the same direction as the Metal1 rails, so the two never cross
and a Metal1 to Metal5 connection makes no via at all. Every rail reaches the
grid through a via stack to TopMetal1, where a TopMetal1 strap crosses it, and
that stack passes through Metal5. A Metal5 strap placed without regard to the
3.78 um rows lies over a rail wherever the two line up, and where that rail
belongs to the other net it loses its stack at every TopMetal1 crossing along
the whole length of the core.

We reproduced the stop with 2 um straps at a 40 um pitch and a 10 um offset.
With a Metal1 to Metal5 connection in the grid, every rail in the core counted
as unconnected. With the rails joined to TopMetal1 instead, 117 stretches of
rails under straps of the other net were left, spread over the middle band
and the short rows beside the memories. The generator could repair neither.

The memories are not the cause: their obstructions stop Metal1 to
Metal4, the rows are cut round them, and the memory grid's own Metal5 straps
were built in every trial.

Fix
---

Each Metal5 strap now lies in the middle of a row, 1.89 um from the rows'
origin to its centre, at a pitch of 20 rows (75.6 um, the TopMetal1 pitch) for
each net. A 2 um strap then keeps 0.67 um from both rails (0.58 um from the
Metal5 pads of their stacks), and covers no rail. Metal5 joins TopMetal1 only, and the
rails keep their stacks to TopMetal1.

The first route of this grid then overflowed by 17 tracks, nearly all on
Metal4 and Metal2 in the gcell columns under the TopMetal1 straps. The rails'
stacks were as wide as the 4 um straps, with eight cuts on each layer, and took
eight vertical tracks at every crossing. The stacks now have two cuts a layer
(0.7 um wide on Metal2 to Metal4), far more than a rail's current needs, and
the overflow there went away (see ``route-4-cores.rst``).

==============================  ==========  ===================  ======================
Grid                            Committed   Metal5 off the rows  Planned, as built
==============================  ==========  ===================  ======================
Metal5 over the logic           none        2 um at 40 um        2 x 2 um per 75.6 um
Rails without a stack           none        117 stretches        none
Rail stack on Metal2 to Metal4  4.0 um      4.0 um               0.7 um
Supply check, VDD and VSS       connected   (not built)          all shapes connected
Global route overflow           (not run)   (not built)          0, 17 with 4 um stacks
==============================  ==========  ===================  ======================

The rows in the narrow channels between memories that no TopMetal1 strap of
full width crosses are removed when the grid is built (365 row pieces, no
cells on them). These channels carry soft blockages anyway. The block's supply
pins are the TopMetal1 straps, and TopMetal2 carries no shape.

Not checked
-----------

Static IR drop with the plan's feed points (a row every 200 um on the
TopMetal1 straps) was not run. The flow's own analysis, fed over all top
straps, reads 2.6 mV worst case on VDD and 2.7 mV on VSS at 1.2 V, which says
little. Current density in the two-cut stacks was not checked.
