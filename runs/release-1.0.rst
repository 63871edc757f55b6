Release 1.0
===========

Two runs on one clean checkout. ``make signoff SIGNOFF_ARGS=--record`` on
commit 01158d0 built the layout at 8 threads, ran the whole sign-off with
``--record``, built the views, compared the models and ran the project's own
checks, in 76 minutes. Its figures were committed as runs/signoff.csv in
c33fc97, and ``signoff run signoff/fluorite.toml --release`` then ran on that
commit and the same build, from a checkout beside the lock. The final DEF is the
one of runs closure-1 and floorplan-62 (SHA-256 f96a55c3...), so the picture is
that of closure-1.

.. image:: closure-1.png
   :width: 900

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 1698 s
    PASS  ir           2 of 2 items passed, 1800 s
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fluorite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in the first run because its clean checkout lay
away from the lock. The release run follows below.

The release run, ``signoff run signoff/fluorite.toml --release`` on commit
c33fc97 (44 minutes on 8 threads)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 2459 s
    PASS  drc          3 of 3 items passed, 2615 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fluorite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's density rules were run apart from sign-off on the GDS of closure-1,
the same file, and fail (design review, case F2).

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.442     +0.159
func   typ_1p20V_25C        +3.149     +0.098
func   fast_1p32V_m40C      +3.686     +0.041
shift  slow_1p08V_125C      +5.263     +0.159
shift  typ_1p20V_25C        +6.270     +0.098
shift  fast_1p32V_m40C      +6.814     +0.041
=====  ===================  =========  ========

::

    goals/die_area_um2 5.085e+06 (at most 5.09e+06)
    ir drop/VDD 0.11783 % (at most 3), 1.41 mV
    ir drop/VSS 0.12467 % (at most 3), 1.5 mV
    power total 85.38 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lvs top/fluorite compared 568063 instances, 90993 nets and 119 ports
    synth_cells=74609 cell_area_um2=1.4274e+06 wire_length_um=4.9652e+06

The project's own checks
------------------------

All passed in the same ``make signoff``: ``power-sources``, ``views`` and
``views-models``, ``check``, ``constraints``, ``check-route``,
``equivalence``, ``scan-check``, ``xprop-check``, ``clock-check``,
``port-registers`` and ``power-ratios``. The clock tree and power checks read
each corner's SPEF from the views.

::

    ok   slow model fluorite_slow agrees with the routed netlist within 10 ps at every compared port
    ok   fast model fluorite_fast agrees with the routed netlist within 10 ps at every compared port
    PLACEMENT CHECK PASSED
    ROUTE CHECK PASSED
    SCAN PASS: 16 chains, 12880 bits compared
    XPROP PASS: RTL and netlist
    CLOCKS PASS: corners slow typ fast, memory clock leads judged at the slow corner
    PORTS PASS: 117 ports traced to their registers

========  ============  =====  ============  =====  ============
Run       Slow (mW)     Ratio  Typical (mW)  Ratio  Target
========  ============  =====  ============  =====  ============
workload  38.984        1.000  47.457        1.000  full load
partial   11.172        0.287  13.639        0.287  at most 0.40
idle      5.371         0.138  6.633         0.140  at most 0.15
========  ============  =====  ============  =====  ============

Standard-cell power. The full reports, the clock tree at three corners, the
registers behind the ports and the models' comparison are in
``release-1.0/``. The memory clock leads are 0.401 to 0.606 ns at the slow
corner and 0.162 to 0.236 ns at the fast one.

What stays open
---------------

The kit's density rules, which sign-off does not run on a block, fail on this
GDS (design review, case F2). The north-west program memory's clock lead has
0.2 ns above its bound here, but not in every build (case F3). Hold at the fast
corner has 41 ps. The kit's extra DRC rules, dynamic IR drop and
electromigration were not run.
