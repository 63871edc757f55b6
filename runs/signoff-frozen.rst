Sign-off of the frozen RTL
==========================

Commit 3546986, the frozen RTL, built with ``make final`` and run through
``signoff run signoff/fluorite.toml --record`` with every check, both modes and
three corners (38 minutes on 8 threads). The project's own checks ran on the
same layout.

.. image:: signoff-frozen.png
   :width: 900

Verdict
-------

::

    PASS  rtl          6 of 6 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 1592 s
            note: all: set aside by rule, without proof, and redrawn: 18, 27. Each changes only a
                  RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 105 (control): rtl/sequencer.sv:310: ... is_loop stuck at 1 in
                  'is_loop && entry_valid[k-1]', in the logic of ... g_entry[1].entry_enable
    PASS  lvs          11 of 11 items passed, 2294 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fluorite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL check passes now that the FIFO words are a packed array, and with it
sign-off's prover ran on the mutants: survivors 1, 26 and 33 of this draw are
equivalent to the RTL, and the one left, 105, only changes an invalid loop
stack entry (the specification's verification part gives the reasons).
``runs/signoff.csv`` holds this run's figures.

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.224     +0.185
func   typ_1p20V_25C        +3.003     +0.100
func   fast_1p32V_m40C      +3.647     +0.053
shift  slow_1p08V_125C      +5.366     +0.185
shift  typ_1p20V_25C        +6.336     +0.100
shift  fast_1p32V_m40C      +6.857     +0.053
=====  ===================  =========  ========

The worst setup path runs from a core's flush register into the packing
network's result register, and the worst hold path ends on an X memory's data
input. Other figures::

    power total 86.1 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir drop/VDD 0.109 % (at most 3), 1.31 mV
    ir drop/VSS 0.11817 % (at most 3), 1.42 mV
    port_skew/func/slow_1p08V_125C/core_clk 0.21492 ns (at most 0.5)
    opens 0 of 91289 signal nets open   (routing)
    top/fluorite compared 638840 instances, 91291 nets and 119 ports   (lvs)
    synth_cells=74609 cell_area_um2=1.4275e+06 wire_length_um=5.0586e+06

The project's own checks
------------------------

All passed on this layout: ``make check`` (with the utilization row open, below),
``check-route``, ``constraints``, ``scan-check``, ``xprop-check``,
``clock-check``, ``equivalence``, ``power-sources``, ``views`` and
``power-ratios``.

::

    ok   worst setup slack 0.226573 ns        (flow's final report)
    ok   worst hold slack 0.0714651 ns
    SCAN PASS: 16 chains, 12880 bits compared
    XPROP PASS: RTL and netlist
    CLOCKS PASS: 20 memory clock pins within 0.2 to 0.8 ns
    open utilization 59.9% (61 to 72)

==========  =====  ======  ======  ======
Clock       Sinks  Min     Mean    Max
==========  =====  ======  ======  ======
core_clk    10369  2.692   2.775   2.980
stream_clk  561    0.776   0.790   0.809
==========  =====  ======  ======  ======

Insertion delay at the registers in ns at the slow corner, with the flow's
extraction. The memory clock pins lead their registers by 0.354 to 0.625 ns.

========  ==========  ==========  =====  ============
Run       Cells (mW)  Memories    Ratio  Target
========  ==========  ==========  =====  ============
workload  48.806      45.659      1.000  full load
partial   14.179      16.956      0.291  at most 0.40
idle      6.915       0.004       0.142  at most 0.15
========  ==========  ==========  =====  ============

The power reports are in ``signoff-frozen/``.

What stays open
---------------

Utilization is 58.5% at the floorplan and 59.9% placed, against 62%. At 4:1
the twelve memory strips need a core 4591 um long, and the cells with scan and
gates take 1.297 mm2, so the outline can't shrink further without a different
memory arrangement. It stays in signoff/pending. The idle ratio has 0.008 of
margin. The hold margin at the fast corner is 53 ps, on the X memories' data
inputs.
