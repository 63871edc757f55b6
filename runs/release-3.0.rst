Release 3.0
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 4737cc4, at
8 threads, with an empty build folder, in 50 min 38 s. It built the layout of
release 3.0's RTL from synthesis to GDS, ran the whole sign-off, built the
views and ran the project's own checks. Sign-off gave SIGNOFF OPEN with
TopMetal2's density (TM2.c) as the one open item, as for every release since
1.1, and every project check passed. That clone did not lie beside the
specification's lock, so its lock check read not applicable; the release run
below, on the same clone and build moved beside the lock, compared it. The
final DEF has the SHA-256 659fecf6..., and a build in the working checkout
at commit 4dc02cc, whose layout inputs are the same, gave the same file.

Release 3.0's RTL differs from release 2.0's in five ways, each with a test
that fails on the RTL before it (specification, section RTL freeze): the
saturation flag that ECO 2 added is in the sources; a status request in the
cycle in which the output merge takes the status word is no longer lost; the
output merge moves one word a cycle; after ``stream_rst_n`` every core drops
what waits at its loader; and no register behind a memory input has an
asynchronous clear, so ``core_rst_n`` reaches the memories only at a clock
edge (section Core reset and the memories).

.. image:: release-3.0.png
   :width: 900

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  slack        42 of 42 items passed, 230 s
    PASS  coverage     4 of 4 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 637 s
    PASS  power        4 of 4 items passed, 700 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  lvs          11 of 11 items passed, 1069 s
    PASS  routing      6 of 6 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1230 s
            note: survivor 106 (control): rtl/sequencer.sv:319: g_core[0].u_core.u_sequencer.is_loop stuck at 1 in 'is_loop && entry_valid[k-1]', ...
    OPEN  drc          3 of 4 items passed, 1649 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fluorite (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines above are an excerpt; the other 17 checks passed as well. The drc
check ran 590 KLayout rules with the density rules, and lvs compared 249,095
instances, 94,541 nets and 119 ports. The mutant that survived is the one that
release 2.0 left (specification, section Verification): it opens the loop
stack's entry 1 gate on every fetch while entry 0 is valid, which only reloads
an invalid entry that nothing reads. Line coverage is 100% and branch coverage
548 of 549; the branch left is the scan-mode bypass of the reset synchronizer,
which the configuration excludes with its reason.

=====  ===================  ================  ================  ==============
Mode   Corner               Setup             Hold              Release 2.0
=====  ===================  ================  ================  ==============
func   slow_1p08V_125C      +0.320            +0.264            +0.408 / +0.283
func   typ_1p20V_25C        +3.125            +0.153            +3.123 / +0.150
func   fast_1p32V_m40C      +3.308            +0.087            +3.311 / +0.076
shift  slow_1p08V_125C      +5.207            +0.264            +5.427 / +0.283
shift  typ_1p20V_25C        +6.246            +0.152            +6.369 / +0.150
shift  fast_1p32V_m40C      +6.795            +0.087            +6.868 / +0.076
=====  ===================  ================  ================  ==============

The figures are sign-off's per-corner figures, which include the paths to
output ports. Setup at the slow corner is 88 ps under release 2.0's, on core
0's program memory read into the sequencer's control word, the same kind of
path as release 2.0's on core 2::

    setup/func/slow_1p08V_125C 0.31972 ns, g_core[0].u_core.u_pmem.u_macro/A_DOUT[41] to g_core[0].u_core.u_sequencer.word[41]$_DFF_PN0_/D

The memory's read access takes most of the period, so the margin is set by
how far the memory's clock runs ahead of the word register's. The clock tree
check reads core 0's program memory clock 0.328 ns ahead of its registers at
the slow corner, the least of the twenty memory clock pins (0.328 to 0.615 ns,
inside the 0.2 to 0.8 ns that the check allows). Hold at the fast corner is
+0.087 ns, on core 0's packing result into X memory's write data.

The register paths that release 3.0 added meet their timing with room: the
clocked reset copy reaches the output queues with 1.995 ns of recovery at the
slow corner, and the removal of the immediate reset at the output merge has
0.237 ns at the fast corner.

The outline and the cells
-------------------------

Synthesis gave 75,498 cells (release 2.0: 75,111). The outline stays release
1.1's, and the outline script shows what the netlist alone would have asked::

    Outline: cells with scan 1317521 um2, memories 1805611 um2 give a core of 4490.88 x 1122.66 um
    Outline: held at a core of 4475.52 x 1118.88 um
    Outline: core 4475.52 x 1118.88 um, 62.37% utilization

The placement check, which leaves out the floorplan's tie cells, reads 62.35%
at the floorplan, over the 62% at the start that the outline was sized for::

    open outline at 62.35% utilization (61.78 to 62) (placement_utilization: ...)
    ok   placed at 64.2% utilization (at most 72)
    ok   92270 function cells and 1368 spare cells (1.48%)

The cells with scan grew by about 20,500 um2 over the frozen netlist that
sized the outline. A 62% outline would need a die of about 5,119,000 um2, over
the specification's 5,090,000 um2, and would move the chip's abstract, so the
miss stands in signoff/pending as ``placement_utilization``. CI on commit
4dc02cc had failed on this check before it was listed. The placed layout,
routing and timing show no strain from it: global routing had no overflow and
detailed routing ended with no marker.

The post-route ECO
------------------

::

    scene         setup WNS  fails  short   hold WNS  fails  short  limits
    func_slow         0.120      0    198      0.176      0      0       0      (before)
    shift_fast        6.802      0      0     -0.015      2      2       0      (before)
    changed: 549 added, 74 resized, 0 removed, 11 moved, 1213 nets routed again
    func_slow         0.313      0     34      0.275      0      0       0      (after)
    shift_fast        6.802      0      0      0.084      0      0       0      (after)
    targets: setup 0.420 ns, hold 0.040 ns, 34 endpoints short of them

The two hold misses before the ECO were on the removal of ``core_rst_n`` into
the core reset synchronizer in shift mode, as in release 2.0's first layout.

The abstract
------------

``make lef-check`` on the views' LEF::

    ok   build/views/fluorite.lef: outline, pins, pin order, layers and obstructions equal the released abstract's
    open build/views/fluorite.lef: the pins' antenna properties (748 lines) differ from the released abstract's (abstract_antenna)

The chip keeps the block's place and wiring, and takes release 3.0's LEF for
its antenna check, as it did release 2.0's (743 antenna lines).

The project's own checks
------------------------

All passed: ``power-sources``, ``views``, ``views-models``, ``lef-check``,
``check``, ``check-final``, ``constraints``, ``check-route``, ``equivalence``,
``scan-check``, ``xprop-check``, ``clock-check``, ``port-registers``,
``memory-inputs``, ``power-ratios``, ``em-check`` and ``em-check-bad``::

    SCAN PASS: 16 chains, 13120 bits compared
    XPROP PASS: RTL and netlist
    CLOCKS PASS: corners slow typ fast, memory clock leads judged at the slow corner
    PORTS PASS: 117 ports traced to their registers
    Memory inputs: 12 memories, 3592 pins, 736 registers behind them
    MEMORY PASS

``memory-inputs`` finds no asynchronous clear on any register behind a memory
input of the final netlist; on release 2.1's RTL it had failed on 1,000 pins.

=========  =======================  ==========  ==========
Run        Target                   Slow        Typical
=========  =======================  ==========  ==========
Full load  --                       40.238 mW   48.924 mW
Partial    at most 0.40             0.283       0.284
Idle       at most 0.15             0.137       0.139
=========  =======================  ==========  ==========

Both ratios meet their targets. Idle standard-cell power fell from 7.315 to
6.822 mW at the typical corner against release 2.0, and full load stayed
within 0.05%; the cause of the fall was not taken apart. At full load and the
slow corner the clock network takes 10.707 mW and the block draws 71.6 mA
from VDD.

Static IR drop is 0.104% on VDD and 0.100% on VSS. ``make em-check`` on
sign-off's currents::

    EM PASS: 1018147 elements within their limits, worst Metal1 on VDD at 23.62% of its limit

The rails use at most 8.9%, the via stacks from the rails 3.6%, the Metal5
straps 3.3%, TopVia1 2.9%, the memories' Metal4 pins 1.8% and the TopMetal1
straps 0.8%.

The release bars
----------------

``signoff run signoff/fluorite.toml --release`` on the same clone and build,
moved beside the specification's lock, with its own ``--out``, at 8 jobs (30
minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 1812 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL fluorite (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the TopMetal2 row fails it here, as in
every release since 1.1. Every other check passes, the lock among them, and
the figures match the record.

The kit's extra rules
---------------------

``make drc-extra`` (``signoff run signoff/fluorite-extra.toml --only drc``, at
4 jobs) ran on the GDS of that build in the working checkout, beside the whole sign-off and the release run. That GDS equals the clean
clone's record for record but for the dates in its library and cell headers.
The main and extra rules found no marker, in 94 minutes::

    PASS  drc          3 of 3 items passed, 5643 s
            note: density was not checked

The deck item reads "ran 862 KLayout rules".

After the run
-------------

The commits after 4737cc4 change documents, the recorded figures in
runs/signoff.csv and the wording of a row in signoff/pending, and no file that
the layout reads. A clean-clone run of ``.ci/run`` on 85adb48 with an empty
HOME passed in 14 min 57 s, beside the extra rules, and built the same final
DEF (SHA-256 659fecf6...). A first such run on 8e8b8bd had passed in 13 min 14
s; the commit after it lets the placement check's two failing cases read
signoff/pending, so that each fails on its own fault alone.

What stays open
---------------

TM2.c, as in every release. The pins' antenna figures in the LEF
(abstract_antenna). The floorplan's utilization of 62.35% against 62%
(placement_utilization). Setup at the slow corner is 88 ps under release
2.0's, on the memory path above. Dynamic IR drop was not run.
