Release 1.2
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 46e67a3,
laid beside the lock, at 8 threads, on a machine with an empty build folder.
It built release 1.1 from synthesis to GDS (5 minutes), signed it off, built
its views and ran the project's own checks; then built ECO 1 on release 1.1's
routed database, signed it off with signoff/fluorite-eco1.toml, built its
views and ran the same checks on it, with the equivalence proof against the
patched RTL and its failing case against the release's RTL. It took 245
minutes and every step passed (exit 0). The ``--record`` run added the rows of
``fluorite-eco1`` to runs/signoff.csv and left those of ``fluorite`` as they
were; commit 2b3b6df holds them, and changes nothing else.

Release 1.1's final DEF came out as before (SHA-256 ecb41cd8...), and ECO 1's
as in run record eco1 (SHA-256 61e239ce...).

.. image:: release-1.2.png
   :width: 900

The picture is ECO 1's routed layout, drawn by ``make eco-picture`` from its
final DEF in the same way as release 1.1's picture; the added cells and their
wires are shown apart in run record eco1.

Release 1.1, built again
------------------------

Sign-off gave release 1.1's verdict, and every figure that it records came out
as in release 1.1, so runs/signoff.csv kept its rows for ``fluorite``. TM2.c
was tried again with signoff 1.6d and still fails, as before::

    OPEN  drc          3 of 4 items passed, 4224 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
    SIGNOFF OPEN fluorite (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The worst setup (+0.442 ns, slow corner) and hold (+0.041 ns, fast corner)
slacks are release 1.1's. Two figures that runs/signoff.csv does not record
read otherwise on the same DEF: setup in function mode at the typical and
fast corners gave +3.092 and +3.307 ns, where release 1.1's record gives
+3.149 and +3.686 ns. The cause was not looked into; neither is a worst case.

Every check of the project's own passed on it, with release 1.1's figures: the
views (their GDS check also finds the fill 4.320 um or more inside the outline
on every metal and 0.500 um for Activ), the models' comparison, placement,
constraints, routing, equivalence (35 s), scan shift (16 chains, 12,880 bits),
the four-state reset runs, the clock tree at three corners, the port registers
(117 ports) and the power ratios (idle 0.138 and partial 0.287 at the slow
corner). The clock tree and power reports name the views' per-corner SPEF that
they read.

ECO 1
-----

The ECO stage gave the same result as in run record eco1::

    changed: 84 added, 0 resized, 0 removed, 0 moved, 160 nets routed again, 296 fillers placed anew
    router: 0 markers, 0 antenna violations
    result: inserted, 5_3_fillcell.odb written
    changed: nothing
    result: clean, 5_route.odb is 5_3_fillcell.odb unchanged

The second pair of lines is the flow's post-route repair, which found nothing
to mend. Sign-off with signoff/fluorite-eco1.toml (68 minutes)::

    PASS  bench        16 of 16 items passed, 163 s
    PASS  coverage     4 of 4 items passed, 642 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  power        4 of 4 items passed, 1200 s
    PASS  rtl          6 of 6 items passed, 1202 s
    PASS  frozen       6 of 6 items passed, 1269 s
    PASS  routing      6 of 6 items passed, 1813 s
    PASS  mutants      2 of 2 items passed, 2017 s
    PASS  ir           2 of 2 items passed, 2262 s
    PASS  lvs          11 of 11 items passed, 2844 s
    OPEN  drc          3 of 4 items passed, 4219 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 183, with no bound
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fluorite-eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The lines of the other 16 checks that passed (lock, design, size, structure,
placement, crossings, antenna, parasitics, electrical, corners, grid, macros,
exceptions, constrained, clocks, sdc) are left out. The frozen check compared
the ports, pins, pin order, outline, clock tree and placement with release
1.1's final DEF and found no change in any. Its figures and the goals::

    frozen  cells_added 84, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 183
    goals/cells_added 84 (at most 200)
    goals/cells_moved 0 (at most 0)

The bench ran the twelve runs, ``startup,status_pc`` among them, on the
patched RTL, and gatesim ran all twelve on the patched RTL's synthesis and on
ECO 1's final netlist from three random starts and from all ones.

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.441     +0.161
func   typ_1p20V_25C        +3.094     +0.100
func   fast_1p32V_m40C      +3.308     +0.043
shift  slow_1p08V_125C      +5.263     +0.161
shift  typ_1p20V_25C        +6.270     +0.100
shift  fast_1p32V_m40C      +6.814     +0.042
=====  ===================  =========  ========

::

    goals/die_area_um2 5.085e+06 (at most 5.09e+06)
    ir drop/VDD 0.11792 % (at most 3), 1.41 mV
    ir drop/VSS 0.12467 % (at most 3), 1.5 mV
    power total 85.46 mW on the run test=workload, mode func, corner typ_1p20V_25C

Against release 1.1: setup 0.02 ps less (+0.441495 against +0.441519 ns), hold
1.5 ps more (+0.042 against +0.041 ns), power 0.08 mW more, wire 47,364 um
more (5,012,596 against 4,965,232 um), the IR drop the same. The sign-off
figure ``synth_cells`` is 75,111, the cells of the patched RTL's own
synthesis; the layout holds release 1.1's netlist and the 84 cells of the
patch.

The project's own checks on ECO 1
---------------------------------

All passed in the same ``make signoff``: ``views`` and ``views-models`` into
build/views-eco/, ``eco-lef``, ``eco-equivalence``, ``eco-equivalence-bad``,
``scan-check``, ``xprop-check``, ``clock-check``, ``port-registers`` and
``power-ratios``::

    ok   build/views-eco/fluorite.gds: top cell fluorite of 4484.16 x 1134.00 um, 119 pins labelled, TopMetal2 empty
    ok   slow model fluorite_slow agrees with the routed netlist within 10 ps at every compared port
    ok   fast model fluorite_fast agrees with the routed netlist within 10 ps at every compared port
    ok   build/views-eco/fluorite.lef equals build/views/fluorite.lef
    SCAN PASS: 16 chains, 12880 bits compared
    XPROP PASS: RTL and netlist
    CLOCKS PASS: corners slow typ fast, memory clock leads judged at the slow corner
    PORTS PASS: 117 ports traced to their registers

The equivalence proof of ECO 1's final netlist against the patched RTL took 40
s. Its failing case, the same job against the release's RTL, found the
difference at ``m_axis_tdata[16]`` after 2,570 s (43 minutes), against 448
and 1,509 s in two earlier runs (run record eco1); the tools' README gives
the excerpt.

Power ratios with ECO 1's netlist and the patched testbench, which reads the
release's vectors for these three runs (specification, section ECO 1); the
ratio is that of the standard cells::

                                                       slow corner (1.08 V, 125 C)           typical corner (1.20 V, 25 C)
    Run       Window (ns)              Target          Cells (mW)  Memories (mW)  Ratio    Cells (mW)  Memories (mW)  Ratio
    workload    173320.0 to 551397.2   full load           39.061         37.053  1.000        47.544         45.659  1.000
    partial      38556.2 to 166443.3   at most 0.40        11.216         13.769  0.287        13.689         16.956  0.288
    idle         28995.0 to 48994.2    at most 0.15         5.376          0.026  0.138         6.638          0.004  0.140

The written constraints of both modes name another reference register for the
port budgets than release 1.1's (``g_core[3].u_core.u_operand_regs.y1[29]``
in place of ``g_core[0].u_bus_slice.skid_data[5]``), since the views choose it
again on each layout; the budgets are the same, and so are the committed
constraints.

The release bars
----------------

``signoff run signoff/fluorite-eco1.toml --release --out
build/signoff/fluorite-eco1-release -j 8`` on the same build, with the checkout
moved to commit 2b3b6df, which adds only the rows above (70 minutes, the last
25 of ``make signoff``'s checks running beside it)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 1260 s
    PASS  lvs          11 of 11 items passed, 2867 s
    FAIL  drc          3 of 4 items passed, 4169 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL fluorite-eco1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

As for release 1.1, a release allows no open item, so the TopMetal2 row that
the ordinary run lists as open fails it here. Every other check passes, the
frozen layout and the goals among them, and the 22 figures match the rows of
``fluorite-eco1`` in runs/signoff.csv.

The kit's extra rules
---------------------

The first ``make drc-extra THREADS=4`` on ECO 1's GDS, built in a working tree
of commit 46e67a3 to the same final DEF (SHA-256 61e239ce...) and run beside
the runs above, did not finish. Eight of the nine parts of the decks (front
end, back end, wells and five of the six parts of the extra rules) ended with
no marker; the largest part of the extra rules had not finished after
sign-off's time-out of 180 minutes, so the check ended in an error::

    ERROR drc          2 of 3 items passed, 11625 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra0.log
    SIGNOFF FAIL fluorite-eco1-extra (not signed off): 0 passed; failed: drc; ...

On release 1.1's layout the whole run had taken 10,730 s (run record
release-1.1), just inside the same time-out. signoff/fluorite-eco1-extra.toml
now sets ``patience = 6``, and the run was made again from commit d12c208 on a
machine with an empty build folder: ``make eco THREADS=8`` built release 1.1's
routed database and ECO 1 on it to the same final DEF (SHA-256 61e239ce...),
then ``make drc-extra THREADS=4`` ran the kit's main and extra rules on its
GDS; the TM2.c run below shared the machine for its first 27 minutes. Every
part ended with no marker (the klayout reports of all nine parts hold no
item), and the largest part took 104 minutes on one thread::

    PASS  drc          3 of 3 items passed, 6640 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL fluorite-eco1-extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules", and the GDS held all the
database's shapes and cells. The density rules are left out of this run
because ECO 1's sign-off runs them (above). The first run had shared the
machine with the ``--release`` run; the cause of the difference in time was
not looked into further.

TM2.c on ECO 1's GDS, tried once more with signoff 1.6d from the same build
(``signoff run signoff/fluorite-eco1.toml --only drc``, 1602 s), still fails
alone, as above.

What stays open
---------------

TM2.c, as above. Hold at the fast corner has 42 ps. Dynamic IR drop and
electromigration were not run.
