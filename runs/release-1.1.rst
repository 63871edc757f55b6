Release 1.1
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 88757bd,
laid beside the lock, at 8 threads: the layout from synthesis to GDS with the
fill of run record density-1, the whole sign-off with the kit's density rules
on, the hand-off views, the models' comparison and the project's own checks, in
80 minutes. The final DEF equals that of density-1 (SHA-256 ecb41cd8...), and
with its fill cells and fill shapes left out it equals release 1.0's line for
line.

.. image:: release-1.1.png
   :width: 900

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 367 s
    PASS  power        4 of 4 items passed, 1230 s
    PASS  ir           2 of 2 items passed, 1609 s
    PASS  lvs          11 of 11 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2056 s
    OPEN  drc          3 of 4 items passed, 3150 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fluorite (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The drc check's deck item reads "ran 590 KLayout rules, density", and lvs
compared 249,504 instances, 90,993 nets and 119 ports. Every figure that the
run wrote to runs/signoff.csv equals release 1.0's, so the file did not change.
TM2.c is TopMetal2's global density, which the block leaves to the chip. It is
the only open item, and it keeps the verdict at OPEN.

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
    ir drop/VDD 0.11792 % (at most 3), 1.41 mV
    ir drop/VSS 0.12467 % (at most 3), 1.5 mV
    power total 85.38 mW on the run test=workload, mode func, corner typ_1p20V_25C

IR drop on VDD moved from 0.11783% to 0.11792%. Every other figure is release
1.0's.

The project's own checks
------------------------

All passed in the same ``make signoff``: ``power-sources``, ``views``,
``views-models``, ``check``, ``constraints``, ``check-route``,
``equivalence``, ``scan-check``, ``xprop-check``, ``clock-check``,
``port-registers`` and ``power-ratios``. The views' GDS check reads the filled
GDS back and finds TopMetal2 empty::

    ok   build/views/fluorite.gds: top cell fluorite of 4484.16 x 1134.00 um, 119 pins labelled, TopMetal2 empty
    ok   slow model fluorite_slow agrees with the routed netlist within 10 ps at every compared port
    ok   fast model fluorite_fast agrees with the routed netlist within 10 ps at every compared port
    PLACEMENT CHECK PASSED
    ROUTE CHECK PASSED
    SCAN PASS: 16 chains, 12880 bits compared
    XPROP PASS: RTL and netlist
    PORTS PASS: 117 ports traced to their registers
    CLOCKS PASS: corners slow typ fast, memory clock leads judged at the slow corner

The clock tree report, the port registers, the power of the three runs at both
corners and the models' comparison equal the files in ``release-1.0/`` byte
for byte, so they are not copied again. The clock tree stage's memory clock
report has no pin under the new 0.3 ns floor.

The release bars
----------------

``signoff run signoff/fluorite.toml --release`` on the same checkout and build
(52 minutes on 8 threads)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 3091 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL fluorite (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the TopMetal2 row that the ordinary run
lists as open fails it here. Every other check passes, and the figures match
the record.

The kit's extra rules
---------------------

Sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells. They were run apart on the same layout, built in the working tree of
the same commit (the same DEF), with ``signoff run --only drc`` on an
uncommitted copy of the configuration with ``extra_rules = true`` and the
density rules off, at 4 jobs. The main and extra rules found no marker, in
three hours::

    PASS  drc          3 of 3 items passed, 10730 s
            note: density was not checked

What stays open
---------------

TM2.c, as above. Hold at the fast corner has 41 ps. Dynamic IR drop and
electromigration were not run.
