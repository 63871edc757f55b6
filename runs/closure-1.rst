Sign-off of the 62% floorplan
=============================

Commit 2e87f84, built with ``make final`` at 8 threads, and run through
``signoff run signoff/fluorite.toml`` with every check, both modes and three
corners (44 minutes on 8 threads). The post-route ECO stage of commit 4e97c12
was run on the same routed database later. It found nothing and passed the
database on, and the final DEF that it gave is the same file (same SHA-256).

.. image:: closure-1.png
   :width: 900

Verdict
-------

Every check passes but the record, whose figures are those of the previous
outline. The die area goal is met.

::

    PASS  routing      6 of 6 items passed, 1279 s
    PASS  mutants      2 of 2 items passed, 1636 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  lvs          11 of 11 items passed, 2492 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       19 of 22 items passed, 0 s
            fail core_area_um2: 5.0076e+06, recorded as 5.2998e+06 (within 1.06e+05)
            fail die_area_um2: 5.085e+06, recorded as 5.3794e+06 (within 1.08e+05)
            fail setup_slack_ns: 0.44152, recorded as 0.22363 (within 0.154)
    SIGNOFF FAIL fluorite (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

DRC found nothing beside the memories, where the channels are now 6 um. The
later run with ``--record`` renews the recorded figures.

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

The worst setup path runs inside core 0 from an operand register into a MAC's
carry register. The worst hold path ends on a program memory's data input, fed
by the loader's program word register, at the fast corner. Other figures::

    goals/die_area_um2 5.085e+06 (at most 5.09e+06)
    power total 85.38 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir drop/VDD 0.11783 % (at most 3), 1.41 mV
    ir drop/VSS 0.12467 % (at most 3), 1.5 mV
    port_skew/func/slow_1p08V_125C/core_clk 0.15198 ns (at most 0.5)
    opens 0 of 90991 signal nets open   (routing)
    top/fluorite compared 568063 instances, 90993 nets and 119 ports   (lvs)
    synth_cells=74609 cell_area_um2=1.4274e+06 wire_length_um=4.9652e+06

The project's own checks
------------------------

On the same layout: ``check`` (utilization 61.90% at the floorplan, 63.4%
placed), ``check-bad``, ``constraints``, ``constraints-bad``, ``check-route``,
``check-route-bad``, ``power-sources``, ``clock-check``, ``port-registers`` and
``power-ratios`` passed. The ECO stage and ``eco-bad`` ran on a second build of
the same commit whose DEF is identical.

==========  =====  ======  ======  ======  =====
Clock       Sinks  Min     Mean    Max     Skew
==========  =====  ======  ======  ======  =====
core_clk    10369  2.593   2.691   2.879   0.286
stream_clk  561    0.757   0.777   0.805   0.048
==========  =====  ======  ======  ======  =====

Insertion delay in ns at the slow corner, with the flow's extraction. The
memory clock pins lead their registers by 0.395 to 0.598 ns at the slow corner.
The typical and fast corners are in ``closure-1/clocks.txt``.

========  ============  =====  ============  =====  ============
Run       Slow (mW)     Ratio  Typical (mW)  Ratio  Target
========  ============  =====  ============  =====  ============
workload  38.733        1.000  48.091        1.000  full load
partial   11.114        0.287  13.835        0.288  at most 0.40
idle      5.360         0.138  6.735         0.140  at most 0.15
========  ============  =====  ============  =====  ============

Standard-cell power with the flow's extraction. At the slow corner leakage is
0.077 mW of the idle run's 5.360 mW, so the 125 C corner does not endanger the
idle target. The full reports are in ``closure-1/power_ratios.txt``.

The ECO stage
-------------

On the clean database the stage reports::

    scene         setup WNS  fails   hold WNS  fails  limits
    func_slow         0.349      0      0.153      0       0
    func_fast         3.223      0      0.035      0       0
    changed: nothing
    result: clean, 5_route.odb is 5_3_fillcell.odb unchanged

Its own extraction reads setup 0.09 ns under sign-off's and hold within 6 ps.
In ``eco-bad`` three cells on the worst setup path are made smallest and a delay
cell goes in front of its end (-0.480 ns), and a 0.249 ns hold delay cell is
taken out (-0.141 ns at the fast corner). The ECO adds 219 cells, resizes 18,
moves 5 and routes 434 nets again, with no router marker and no antenna, and
leaves setup +0.005 ns and hold +0.069 ns. Its hold margin is 0.02 ns: with the
flow's 0.1 ns the same case padded 2,794 endpoints that had already met hold.

What stays open
---------------

Hold at the fast corner has 41 ps, on a program memory's data input. The
record check fails until a run with ``--record``.
