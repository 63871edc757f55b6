Density fill in the flow
========================

The flow of commit 88757bd, from the floorplan to the GDS at 8 threads, with
the fill of run record density-trial made part of it, the wider fill cells
first, and Activ fill in the top cell. Sign-off then ran on it in parts:
``--only drc,lvs`` with the density rules on, and ``--only
slack,electrical,clocks,routing,antenna,placement``. The figures of each layer
are from ``make density-report`` on the same GDS and on that of release 1.0.

Cause
-----

Design review, case F2: the kit's density deck failed on the GDS of release 1.0
with Metal2 under 25% in every 800 um window (M2Fil.h), Metal3 in four windows
(M3Fil.h), and Metal1 to Metal4 and Activ under their global 35%. The trial
showed that smaller metal fill shapes pass every metal rule, and that Activ
stayed at 32.84%.

Changes
-------

- Metal fill: ``flow/fill_rules.py`` writes the final stage's rules from the
  kit's, with the trial's shapes (5 x 5 down to 1 x 1 um, 0.6 um apart and from
  other metal) on Metal1 to Metal5, the kit's on TopMetal1 and none on
  TopMetal2. The rules equal the trial's file.
- Fill cells: ``sg13g2_fill_8``, ``fill_4``, ``fill_2``, ``fill_1``, the widest
  first. Their dummy Activ covers 37%, 34%, 29% and 24% of their area. Counted
  on the old layout's gaps, the wider cells add about 2.2% of the die in Activ.
  Decap cells would add more but break Metal1 spacing when placed after
  routing, and are not used.
- Activ fill: ``flow/activ_fill.py`` adds Activ:filler squares in the GDS's top
  cell, 1.2 um clear of the box of every cell that draws a front-end layer and
  0.5 um inside the die edge: 5 um squares 1 um apart, then 3 um, then 1.6 um
  squares 0.6 um apart. They fall in the die margin and the channels::

      free area for fill: 106906.4 um2
      pass 5.0 um at 1.0 um: 1762 squares, 44050.0 um2
      pass 3.0 um at 1.0 um: 48 squares, 432.0 um2
      pass 1.6 um at 0.6 um: 5042 squares, 12907.5 um2
      Activ:filler 6852 squares, 57389.5 um2, 1.129% of the die

- Sign-off: ``[decks] density = true``.
- The clock tree stage's lead floor of 0.3 ns (design review, case F3), in the
  commit before, changes nothing here: the memory clock report equals release
  1.0's line for line.

The rows hold 100,273 ``fill_8``, 17,740 ``fill_4``, 19,509 ``fill_2`` and
21,804 ``fill_1``, against 456,081 ``fill_2`` and 21,804 ``fill_1`` before.

Figures
-------

Global density, the merged area of drawn and fill shapes over the die
(``make density-report``):

==========  ============  ==========  =========
Layer       Release 1.0   density-1   Global
==========  ============  ==========  =========
Activ       32.84%        36.17%      35 to 55%
GatPoly     19.12%        22.93%      at least 15%
Metal1      29.33%        43.08%      35 to 60%
Metal2      25.50%        36.49%      35 to 60%
Metal3      28.79%        38.68%      35 to 60%
Metal4      30.96%        43.33%      35 to 60%
Metal5      35.24%        51.99%      35 to 60%
TopMetal1   40.49%        40.49%      25 to 70%
TopMetal2   0.00%         0.00%       25 to 70%
==========  ============  ==========  =========

The metal figures equal the trial's. Sign-off, ``--only drc,lvs``::

    PASS  lvs          11 of 11 items passed, 1702 s
    FAIL  drc          3 of 4 items passed, 2787 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The deck item reads "ran 590 KLayout rules, density". The main deck finds no
marker, so the fill cells, the metal fill and the Activ fill keep every spacing
rule, and the density deck fails only TM2.c. TopMetal2 belongs to the chip
(specification, targets), so the row ``fluorite:drc:rule/TM2.c`` stands in
signoff/pending with a reason starting 'tool:'. The views' GDS check, which
fails on any TopMetal2 shape, stands in for the block's part.

``--only slack,electrical,clocks,routing,antenna,placement``: all six pass,
setup +0.442 ns and hold +0.041 ns as in release 1.0. The route check reads 0
router markers and 90,735 signal nets routed. The ECO stage found nothing to
repair, and its failing case (``make eco-bad``) still repairs every miss with
the new fill cells.

.. image:: density-1-corner.png
   :width: 600

The die's south-west corner (0 to 80 um by 0 to 40 um): the memory X0's Activ,
5 um Activ fill squares in the south margin and 1.6 um ones in the west margin.

.. image:: density-1-band.png
   :width: 600

Part of the middle band (2000 to 2040 um by 560 to 580 um): the cells' Activ in
green and fill on Metal1 to Metal4 in blue, red, orange and violet, in sizes
from 1 to 5 um.

What was not run
----------------

The whole sign-off and the project's own checks were not run in this record.
They ran from a clean checkout of the same commit in run record release-1.1.
The fill's coupling to the signal wires was not estimated apart
from sign-off's extraction, whose slack did not change to the picosecond. The
kit's extra DRC rules were not run.
