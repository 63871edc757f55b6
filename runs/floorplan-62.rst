Floorplan at 62%
================

Commits 24b45b1 (window 116 um) and 2e87f84 (window 112 um), each built with
``make final`` at 8 threads. Both place all twelve memories in a 4:1 core of
4475.52 x 1118.88 um, the outline that the frozen netlist gives at 62%.

.. image:: floorplan-62.png
   :width: 900

Cause
-----

The frozen RTL's layout had a 4605.6 x 1168.0 um die, 5.379 mm2 against the
outline limit of 5.09 mm2, at 58.5% utilization (run record signoff-frozen).
Its core was set by the memory rows and not by the utilization. Each row holds
4310.9 um of macros, and the flow added a 120 um window and four 40 um
channels. The channels carried nothing: every memory pin faces the middle band.

Fix
---

A channel is now the two 3 um placement halos, 6 um, with no row left in it.
The window is derived from its 46 south pins at a 2 um pitch (92 um) with 10
um on each side, 112 um. The first build had a window of 116 um from a count of
48 pins that included two pins twice. The derivation is in the specification's
floorplan section. The placement check now reads the floorplan DEF and holds
the outline's utilization to 61.78 to 62%, what row and site rounding allow,
and its new failing case takes a twentieth of the cells out of the floorplan.

=========================  ===============  ===============  ===============
Figure                     signoff-frozen   window 116 um    window 112 um
=========================  ===============  ===============  ===============
Die (um)                   4605.6 x 1168.0  4484.2 x 1134.0  4484.2 x 1134.0
Die area (mm2)             5.379            5.085            5.085
Utilization, floorplan     58.5%            61.9%            61.9%
Utilization, placed        59.9%            63.4%            63.4%
Setup after placement      --               -0.201 ns        -0.076 ns
Setup at global route      --               +0.229 ns        +0.461 ns
Setup, flow's final        +0.227 ns        +0.174 ns        +0.471 ns
Hold, flow's final         +0.071 ns        +0.077 ns        +0.077 ns
Router markers             0                0                0
Standard cells (mm2)       1.428            1.431            1.427
=========================  ===============  ===============  ===============

Global route had no overflow in either build, and the router ended with no
markers after five iterations. The 0.3 ns between the two builds' setup is not
the 4 um of window. The placer starts from a different set of pin positions,
and its result moves by that much from one input to the next. The worst path
of both is inside core 2, from an operand register into a MAC's carry
register.

What was not run
----------------

Sign-off ran on the 112 um build only (run record closure-1). The 116 um build
was stopped at its GDS.
