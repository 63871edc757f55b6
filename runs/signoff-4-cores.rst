First full sign-off at four cores
=================================

The layout of commit 508004c, built from a clean build folder with
``make final`` (synthesis to GDS in about five minutes on 4 threads), went
through ``signoff run signoff/fluorite.toml`` with every check, both modes and
three corners. It took 48 minutes on 8 threads. The kit's extra DRC rules were
left out, as a release over 10,000 cells leaves them out too.

.. image:: signoff-4-cores.png
   :width: 900

Verdict
-------

::

    FAIL  drc          3 of 4 items passed, 2891 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
                 is 1.8 um' at (1515.18, 948.78) in fluorite, (1515.18, 941.86) in fluorite
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fluorite: run once with --record, and commit it
    SIGNOFF FAIL fluorite (not signed off): 28 passed; failed: drc, record; not applicable: frozen,
                 rebuilt, levels, faults

Every other check passed: lock, design, size, structure, bench, crossings,
coverage, equiv, placement, grid, antenna, parasitics, electrical, slack,
corners, rtl, macros, gatesim, constrained, exceptions, clocks, sdc, routing,
power, mutants, ir, lvs and goals.

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.343     +0.213
func   typ_1p20V_25C        +2.358     +0.118
func   fast_1p32V_m40C      +3.075     +0.057
shift  slow_1p08V_125C      +4.508     +0.214
shift  typ_1p20V_25C        +5.832     +0.118
shift  fast_1p32V_m40C      +6.568     +0.057
=====  ===================  =========  ========

The worst setup path runs from a Y operand register into the carry register of
a MAC's second stage, and the worst hold path at the fast corner ends on a
program memory's data input. Other figures from the same run::

    power total 93.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir drop/VDD 0.11 % (at most 3), 1.32 mV
    ir drop/VSS 0.13492 % (at most 3), 1.62 mV
    port_skew/func/slow_1p08V_125C/core_clk 0.17014 ns (at most 0.5)
    slew/func/typ_1p20V_25C 53.081 ps (at most 150)   (clock pins)
    top/fluorite pass compared 635805 instances, 94012 nets and 119 ports   (lvs)
    opens pass 0 of 94010 signal nets open   (routing)

Of the 93.97 mW, 40.45 mW is the twelve memories' own power. The IR drop is
fed at the TopMetal1 straps in five rows 200 um apart, 305 points a rail.

The DRC miss
------------

Both markers lie just east of the X memory of core 1 (north row, placed N),
whose east side is at x = 1514.29 um. The rows stopped 2 um short of each
memory's side, and the first site after that falls on the 0.48 um site grid.
Here it fell at 1516.32 um, 2.03 um from the memory, the closest of any
memory side, and the fill cells there bring their n-well within 1.8 um of the
memory's own n-well near its lower corner. Elsewhere the gap is 2.35 um or more
and no marker is found.

The rows now stop further from the memories' sides (``MACRO_PLACE_HALO``), which
is followed up in the next run.

The record check
----------------

The record check compares the run's main figures with ``runs/signoff.csv``,
which a run with ``--record`` writes. This run was not recorded, since its
layout is replaced by the one with the wider halo.
