Release 2.0
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 547df17,
laid beside the lock, at 8 threads, with an empty build folder. It built the
layout of the RTL with the program counter from synthesis to GDS in about five
minutes, ran the whole sign-off, built the views and ran the project's own
checks, in 66 minutes. Sign-off gave SIGNOFF OPEN with TopMetal2's density
(TM2.c) as the one open item, as for every release since 1.1. Three of the
project's own checks failed on the spare flops, whose clocks are tied low:
the views' and the committed constraints' check (``check_setup`` reported 72
unclocked register pins) and the clock tree check (72 register clock pins
with no clock). Commits e6537c4 and ea9c4f9 let those checks count the spare
flops apart, tied to their groups' tie cells, and added a failing case for
each. The three checks then passed on the same build, from commit ea9c4f9,
which changes no file that the layout reads. The final DEF has the SHA-256
241e72de...

.. image:: release-2.0.png
   :width: 900

The spare groups, drawn by ``make spare-picture`` over the die and its
memories:

.. image:: release-2.0-spares.png
   :width: 900

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 291 s
    PASS  power        4 of 4 items passed, 860 s
    PASS  routing      6 of 6 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1293 s
    PASS  lvs          11 of 11 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1543 s
    OPEN  drc          3 of 4 items passed, 2219 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fluorite (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The drc check ran 590 KLayout rules with the density rules, and lvs compared
250,691 instances, 93,968 nets and 119 ports. The spare cells needed no entry
in the configuration: equiv, rtl, structure, crossings, electrical (with the
tie nets' fanout of 40) and constrained all passed with them. A first trial of
those checks had stopped on the netlist, where each group's tie cell and tie
net had the same name; the net is now ``spare_LINE_COLUMN_low``.

=====  ===================  ================  ================  ==============
Mode   Corner               Setup             Hold              Release 1.1
=====  ===================  ================  ================  ==============
func   slow_1p08V_125C      +0.408            +0.283            +0.442 / +0.159
func   typ_1p20V_25C        +3.123            +0.150            +3.092 / +0.098
func   fast_1p32V_m40C      +3.311            +0.076            +3.307 / +0.041
shift  slow_1p08V_125C      +5.427            +0.283            +5.263 / +0.159
shift  typ_1p20V_25C        +6.369            +0.150            +6.270 / +0.098
shift  fast_1p32V_m40C      +6.868            +0.076            +6.814 / +0.041
=====  ===================  ================  ================  ==============

The figures are sign-off's per-corner figures, which include the paths to
output ports. Setup at the slow corner is 34 ps under release 1.1's +0.442 ns.
The path is core 2's program memory read into the sequencer's control word::

    setup/func/slow_1p08V_125C 0.40849 ns, g_core[2].u_core.u_pmem.u_macro/A_DOUT[47] to g_core[2].u_core.u_sequencer.word[47]$_DFF_PN0_/D

The memory's read access is 6.82 ns of the 7.69 ns period and two inverters
follow it, so the margin is set by how far that memory's clock runs ahead of
the word register's. The clock tree stage hung core 2's program memory clock
only 0.349 ns ahead of its registers, against the 0.5 ns it asks and the 0.3
ns floor, where the other eleven memories got 0.44 to 0.58 ns. No repair can
shorten the macro's access, and the post-route ECO, asked for 0.42 ns, left
this path and two of its neighbours at 0.411 ns on its own extraction. Release
1.1's worst path, an operand register into a MAC, is now above 0.42 ns. Hold
at the fast corner is +0.076 ns, 35 ps better than release 1.1's, on a scan
input into a flop's scan data pin.

``signoff run signoff/fluorite.toml --only slack`` ran twice more on the same
layout, with ``--out build/signoff/timing-a`` and ``timing-b``: every figure
and every item came out the same at every mode and corner, and the setup
reports were byte for byte equal.

Why the typical and fast setup figures moved in release 1.2
-----------------------------------------------------------

On release 1.1's final DEF (SHA-256 ecb41cd8...), function-mode setup at the
typical and fast corners read +3.149 and +3.686 ns in release 1.1's record and
+3.092 and +3.307 ns in release 1.2's. Release 1.1 was built again from its
commit 88757bd and ``signoff run --only slack`` ran twice on it with signoff
1.6d. Both runs gave both pairs: the items ``setup/func/typ_1p20V_25C``
(+3.1491) and ``setup/func/fast_1p32V_m40C`` (+3.686) leave the output ports
out, and the per-corner figures (+3.09244 and +3.307353) take the worst of
every setup path, the output ports among them. At those corners the worst
path is an output port's::

    setup/func/typ_1p20V_25C          3.1491 ns, g_core[2].u_core.w_write[12]$_DFF_PN0_/Q to g_core[2].u_core.u_pack_net.result[30]$_DFF_PN0_/D
    output_setup/func/typ_1p20V_25C   3.0924 ns, sb_halted[0]$_DFF_PP1_/Q to sb_halted[0]
    setup/func/fast_1p32V_m40C        3.686 ns, m_axis_tready to u_output_merge.u_output_slice.u_skid_gate.u_cell/GATE
    output_setup/func/fast_1p32V_m40C 3.3074 ns, sb_halted[0]$_DFF_PP1_/Q to sb_halted[0]

So release 1.1's record quoted the register paths' items and release 1.2's
the figures. The fill, the extraction and the command did not change: the
slack check reads no GDS, only the DEF, the constraints and design.json, and
one run gives both numbers. At the slow corner the worst path is inside the
block either way. Release 2.0's table above gives the figures.

The abstract
------------

The same build of release 1.1 gave its LEF through ``make views`` at 88757bd
(SHA-256 3c58aad5..., 1,829 lines). Release 2.0's LEF has the same outline,
pins, pin order, layers and obstructions: without its ``ANTENNA`` lines it is
byte for byte release 1.1's (SHA-256 322e6761... for both). The antenna lines
differ, 743 of them against 729, since each pin's antenna figures follow the
routing inside the block, which is new. ``make lef-check`` reports that
difference as open under signoff/pending's ``abstract_antenna`` and fails on
any other::

    ok   build/views/fluorite.lef: outline, pins, pin order, layers and obstructions equal the released abstract's
    open build/views/fluorite.lef: the pins' antenna properties (743 lines) differ from the released abstract's (abstract_antenna)

The chip therefore keeps the block's place and wiring, and takes the new LEF
for its antenna check.

Spare cells
-----------

The placement check on the placed and on the final layout::

    ok   spare groups present, 72 of 72
    ok   spare groups hold 18 cells and a tie cell each
    ok   spare groups within a quarter pitch of their grid points (248.6 um)
    ok   spare cells fixed (0 not)
    ok   spare inputs on their group's tie cell (0 not)
    ok   spare outputs open (0 used)
    ok   spare groups by region: 9 in cluster, 16 in core 0, 15 in core 1, 14 in core 2, 18 in core 3, 36 in pin bands
    ok   91697 function cells and 1368 spare cells (1.49%)
    ok   72 spare scan flops are counted apart and belong to no chain

Its failing case, with one group taken out, one spare input cut from its tie
cell and one spare cell only placed, fails on exactly those three. The scan
trace reports ``72 spare flops tied off and on no chain`` and fails on a spare
flop clocked by ``core_clk``. The equivalence proof of the final netlist
against the RTL passed in 31 s and reports::

    spare cells: 1368 in the netlist, 72 of them flops, reaching no compared point; registers 11322 in the netlist against 11250 in the reference

That line fails when the netlist's extra registers are not exactly its spare
flops, as on a copy with one spare flop renamed.

ECO 1 done again with spares was worked on release 2.0's final DEF and
release 1.2's: every ECO 1 cell has a group within 229 um (median 152 um), and
each of its eight clusters two or three groups within 250 um and four or five
within 350 um. Giving each of its 84 cells the nearest free spare of its
function puts the AND-OR bits a median 293 um and at most 560 um away, the
buffers a median 221 um and at most 412 um, and the inverters within 180 um.
No such change was routed.

The outline and the cells
-------------------------

Synthesis gave 75,111 cells (release 1.1: 74,609), and the outline script
would have grown the core to 4490.88 x 1122.66 um::

    Outline: cells with scan 1301260 um2, memories 1805611 um2 give a core of 4490.88 x 1122.66 um
    Outline: held at a core of 4475.52 x 1118.88 um
    Outline: core 4475.52 x 1118.88 um, 62.04% utilization

The placement check, which leaves out the floorplan's tie cells, reads 61.96%
at the floorplan, 63.9% placed and 65.2% in the final layout with the spares.

The post-route ECO
------------------

::

    scene         setup WNS  fails  short   hold WNS  fails  short  limits
    func_slow         0.180      0     51      0.215      0      0       0      (before)
    shift_fast        6.873      0      0      0.021      0      2       0      (before)
    changed: 431 added, 38 resized, 0 removed, 4 moved, 885 nets routed again
    func_slow         0.411      0      3      0.289      0      0       0      (after)
    shift_fast        6.873      0      0      0.084      0      0       0      (after)
    targets: setup 0.420 ns, hold 0.040 ns, 3 endpoints short of them

Of the 431 cells, 424 are hold pads and 7 slew buffers. A first layout with
the ECO's old settings (hold to 0.02 ns, no setup target) gave +0.272 ns of
setup and +0.029 ns of hold at sign-off, the hold on the removal of
``core_rst_n`` into the core reset synchronizer in shift mode, and a second
with a setup target of 0.36 ns gave +0.408 ns, the same memory path as now.

The project's own checks
------------------------

All passed (the three above after the fix): ``power-sources``, ``views``,
``views-models``, ``lef-check``, ``check``, ``check-final``, ``constraints``,
``check-route``, ``equivalence``, ``scan-check``, ``xprop-check``,
``clock-check``, ``port-registers``, ``power-ratios``, ``em-check`` and
``em-check-bad``::

    SCAN PASS: 16 chains, 12880 bits compared
    XPROP PASS: RTL and netlist
    PORTS PASS: 117 ports traced to their registers
    CLOCKS PASS: corners slow typ fast, memory clock leads judged at the slow corner

=========  =======================  ==========  ==========
Run        Target                   Slow        Typical
=========  =======================  ==========  ==========
Full load  --                       40.166 mW   48.948 mW
Partial    at most 0.40             0.291       0.292
Idle       at most 0.15             0.147       0.149
=========  =======================  ==========  ==========

Both ratios meet their targets, but idle has only 0.001 to spare at the
typical corner, against 0.010 in release 1.1. The idle run is mostly the clock
network, which takes 11.12 mW at the slow corner here. The cause of the rise
was not taken apart.

Electromigration
----------------

``make em-check`` reads every segment and via of sign-off's static IR
analysis (the workload's 86.84 mW at the typical corner, the same extraction
and feed points as the drop of 0.127% on VDD and 0.118% on VSS) and holds it
to the technology LEF's DC current density::

    EM PASS: 1004967 elements within their limits, worst Metal1 on VDD at 28.15% of its limit

The worst of each layer, VDD and VSS together:

==========  =========  ==========  =========  ======
Layer       Kind       Width       Use        Margin
==========  =========  ==========  =========  ======
Metal1      cell pin   0.16 um     28.2%      3.6 x
Metal1      rail       0.44 um     10.6%      9.4 x
Via1-Via4   via        2 cuts      4.4%       22.9 x
Metal4      macro pin  2.81 um     1.8%       54.7 x
Metal5      strap      2.0 um      3.3%       30.7 x
TopVia1     via        4 cuts      2.9%       34.2 x
TopMetal1   strap      4.0 um      0.8%       120.0 x
==========  =========  ==========  =========  ======

A cell pin is judged at the LEF's least Metal1 width, which is stricter than
the pins' drawn width. The limits are averages at the kit's rating (the
process specification's maximum current densities, 105 C over the product's
life). At the slow corner's 125 C they would be lower: an Arrhenius derating
with 0.7 eV, which is our estimate and not the kit's, brings them to about 58%
and the worst use to about 49%. RMS and peak currents were not analysed.

The release bars
----------------

``signoff run signoff/fluorite.toml --release`` on the same checkout and build,
with its own ``--out``, at 8 jobs (37 minutes)::

    FAIL  drc          3 of 4 items passed, 2223 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL fluorite (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the TopMetal2 row fails it here, as in
releases 1.1 and 1.2. Every other check passes, and the figures match the
record.

The kit's extra rules
---------------------

``signoff run signoff/fluorite-extra.toml --only drc`` on the same GDS, at 4
jobs, started once the GDS was written and ran beside the whole sign-off and
the release run. The main and extra rules found no marker in any of the nine
deck parts, in 116 minutes::

    PASS  drc          3 of 3 items passed, 6964 s
            note: density was not checked

The deck item reads "ran 862 KLayout rules".

After the run
-------------

The commits after 547df17 change no file that the layout reads: e6537c4 and
ea9c4f9 (the constraint and clock tree checks), ed5da39 and ff9ab86 (the model
and the status_pc cases of design review cases V7 to V13), and f45260e (the
post-route ECO's failing case, whose first hold cell taken out left hold met
on this layout, so CI on ff9ab86 failed there; it now takes cells out until
hold fails, two here). The status_pc cases passed sign-off's bench and
coverage checks in a clone of their own (12 runs), with
the vectors made again by the model. A clean-clone run of ``.ci/run`` on f45260e with an empty
HOME passed in 18 min 29 s and built the same final DEF (SHA-256 241e72de...).
Neither its log nor that of ``make signoff`` holds a warning from make.

What stays open
---------------

TM2.c, as in every release. The pins' antenna figures in the LEF
(abstract_antenna). Setup at the slow corner is 34 ps under release 1.1's, on
the memory path above. Dynamic IR drop was not run.
