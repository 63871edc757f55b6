Release 2.1
===========

Release 2.1 is ECO 2 on release 2.0: a sticky saturation flag in bit 25 of
each core's status word (interface specification, section Saturation flag),
made from release 2.0's spare cells by a change of metal and via masks alone.
The stage (``make eco2``, flow/eco_spares.tcl with eco/sat_flag/layout.tcl)
ran on release 2.0's routed database in the working build, whose final DEF is
release 2.0's (SHA-256 241e72de...), and wrote ECO 2's final DEF with the
SHA-256 0c8177ed.... Three runs of the stage from the same inputs gave the
same DEF. The used spares and the nets that they join, over the die and its
memories (``make eco2-picture``):

.. image:: release-2.1.png
   :width: 900

The change
----------

The stage found every net by query. The fit decisions came from a simulation
of release 2.0's netlist over 4,096 states of the packing network's registers,
half of them on or one past a limit, against the fit computed as the RTL does
(5_3_eco_nets.rpt). In cores 1 and 2 every net of slot 1's fit already had
eight loads, the kit's limit, so slot 1 comes from its complement through the
group's multiplexer there. The stage times the release first and picks, for
each slot, the net with the most slack, then wires the latest fit to the
NAND's fastest input::

    core 0: slots as wired (slot, sense, arrival and slack in ns): {0 fits 8.643 0.674} {2 fits 8.573 0.557} {3 fits 8.568 0.663} {1 fits 8.514 0.705}
    core 1: slots as wired (slot, sense, arrival and slack in ns): {0 fits 8.761 0.533} {3 fits 8.696 0.568} {2 fits 8.631 0.439} {1 clamps 8.494 0.552}
    core 2: slots as wired (slot, sense, arrival and slack in ns): {0 fits 8.805 0.431} {3 fits 8.803 0.456} {2 fits 8.624 0.490} {1 clamps 8.567 0.432}
    core 3: slots as wired (slot, sense, arrival and slack in ns): {0 fits 8.761 0.536} {3 fits 8.692 0.562} {2 fits 8.580 0.455} {1 fits 8.543 0.460}
    changed: 28 spare cells used, 91 nets routed again, 0 cells added, resized, removed or moved
    router: 0 markers, 0 antenna violations

=======  ===============================  ===============================  ============================
Core     Flag group (six cells)           Clear inverter                   Status bit 25
=======  ===============================  ===============================  ============================
0        spare_2_02, and2                 spare_1_05_17                    spare_0_06_14
1        spare_1_04, mux2 for slot 1      spare_1_07_09                    spare_1_08_03
2        spare_2_12, mux2 for slot 1      spare_1_09_17                    spare_1_09_03
3        spare_2_15, and2                 spare_1_13_09                    spare_0_12_14
=======  ===============================  ===============================  ============================

Each flag group gives its and2 or mux2, nand3, nor2, a21o and flop, and the
list of the 28 cells is spares_used.tsv beside the database. The flags' clocks
are the free ``core_clk`` leaves nearest them, each of which keeps under the
kit's fanout limit::

    core 0: flag on clock leaf clknet_leaf_133_core_clk (4 sinks), in the scan chain between g_core\[0\].u_core.a_y_op\[1\]$_DFF_PN0_ and g_core\[0\].u_core.u_loader.program_write$_DFF_PN0_
    core 1: flag on clock leaf clknet_leaf_126_core_clk (7 sinks), in the scan chain between g_core\[1\].u_core.w_write\[10\]$_DFF_PN0_ and g_core\[1\].u_core.u_core_regs.flush$_DFF_PN0_
    core 2: flag on clock leaf clknet_leaf_169_core_clk (5 sinks), in the scan chain between g_core\[3\].u_core.u_loader.program_word\[57\]$_DFF_PN0_ and g_core\[2\].u_core.x_write_enable$_DFF_PN0_
    core 3: flag on clock leaf clknet_leaf_170_core_clk (5 sinks), in the scan chain between g_core\[3\].u_core.m_write\[3\]$_DFF_PN0_ and g_core\[3\].u_core.u_loader.program_write$_DFF_PN0_

Scan chains 6, 10 and 12 grow from 741 to 742 flops and chain 11 from 740 to
741, so the longest chain is one shift longer than release 2.0's.

The stage's own timing, before the change and after it in a session of its
own, both with the post-route stage's extraction::

    scene         setup WNS  fails  short   hold WNS  fails  short  limits
    func_slow         0.411      0      3      0.289      0      0       0      (release 2.0)
    func_slow         0.223      0     53      0.289      0      0       0      (ECO 2)
    func_fast         3.222      0      0      0.083      0      0       0      (ECO 2)
    shift_fast        6.873      0      0      0.084      0      0       0      (ECO 2)
    timing: no failing endpoint or limit after the change

Sign-off reads the same layout 71 ps better (below), and release 2.0 only 3 ps
apart, so the difference is in how the two extract the new wires. It was not
taken apart.

Sign-off
--------

``signoff run signoff/fluorite-eco2.toml --record`` on that layout, then
``--release``, each with its own ``--out``. The configuration has release
2.0's limits, the patched sources, a [frozen] table on release 2.0's final DEF
with ``keep = ["base_layers", "pins", "pin_order", "outline"]``, and goals of
no cell added, removed, resized or moved. The first run gave SIGNOFF FAIL with
29 checks passing and drc failing only on TopMetal2's density (TM2.c), whose
tool row then covered release 2.0's configuration alone; the row for ECO 2's
configuration was added (signoff/pending). The release run, tried again with
that row, as every tool row is::

    PASS  frozen       4 of 4 items passed, 417 s
    PASS  rtl          6 of 6 items passed, 772 s
    PASS  lvs          11 of 11 items passed, 1078 s
    FAIL  drc          3 of 4 items passed, 1562 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2242.08, 567.00) in fluorite [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 93, with no bound
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL fluorite-eco2 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

So ECO 2 signs off as release 2.0 does: every check but TM2.c passes, which a
release allows no open item for. Sign-off counts 93 nets routed again, against
the stage's 91 whose pins changed. A comparison of the two final DEFs' nets
finds 92 that differ: the stage's 91 and ``g_core[3].u_core._05757_``, whose
wires the router moved to make way. The 93rd was not identified. frozen found 0 changes in base layers, pins,
pin order and outline. rtl and equiv compared the final netlist with the
patched RTL and its synthesis, and lvs compared the GDS with the netlist.

=====  ===================  ================  ================
Mode   Corner               Setup             Hold
=====  ===================  ================  ================
func   slow_1p08V_125C      +0.294 (+0.408)   +0.283 (+0.283)
func   typ_1p20V_25C        +3.031 (+3.123)   +0.150 (+0.150)
func   fast_1p32V_m40C      +3.310 (+3.311)   +0.077 (+0.076)
shift  slow_1p08V_125C      +5.427 (+5.427)   +0.283 (+0.283)
shift  typ_1p20V_25C        +6.369 (+6.369)   +0.150 (+0.150)
shift  fast_1p32V_m40C      +6.868 (+6.868)   +0.077 (+0.076)
=====  ===================  ================  ================

Release 2.0's figures are in brackets. Setup at the slow corner falls by 114
ps, on core 2's result register R::

    setup/func/slow_1p08V_125C 0.29425 ns, g_core[2].u_core.w_write[9]$_DFF_PN0_/Q to g_core[2].u_core.u_pack_net.result[18]$_DFF_PN0_/D

The path runs through slot 1's clamp decision, ``g_core[2].u_core._21635_``, a
``nor2_2`` whose output is the complement that the flag's multiplexer reads.
Every net of the fit itself had eight loads, so the tap went on the
complement, and it adds about 210 um of wire from the packing network to the
nearest spare group, spare_2_12, which slows the ``nor2_2`` and the inverter
behind it on R's own paths. The groups are 248.6 um apart, so no group lies
nearer, and no spare can isolate a net where the wire starts. The flags' own
paths read +0.358 ns (core 1), +0.435 ns (core 3), +0.446 ns (core 2) and
+0.556 ns (core 0). Routing the four taps of a core with double spacing gained
2 ps and was taken out again, and choosing the flags' groups nearer a free
clock leaf (to save idle power, below) took core 2's R to +0.176 ns on the
stage's extraction, so that was taken out too. Hold is unchanged, and the
flags' scan data inputs read +0.152 ns of hold or more at the fast corner.

Power
-----

``make eco2-power-ratios`` runs the release's power check on ECO 2's netlist
and DEF, the patched RTL and testbench, and the parasitics of ECO 2's views,
in the same windows as the release (build/checks-power-eco2/ratios.txt):

==============  ==============  ==============  ==============  ==============
Ratio           Slow, 2.0       Slow, 2.1       Typical, 2.0    Typical, 2.1
==============  ==============  ==============  ==============  ==============
Partial         0.2912          0.2917          0.2925          0.2930
Idle            0.1470          0.1476          0.1494          0.15002
==============  ==============  ==============  ==============  ==============

Idle at the typical corner misses its target of 0.15 by 0.00002, about 1 uW.
It stands in signoff/pending as ``eco2_power:idle/typ`` with its figure, and
the check reports it as open there (it fails on any miss that is not listed,
and on a listed one that is met). ECO 2 adds 34.3 uW to idle at typical and
38.7 uW to full load. Of the idle rise, 22.4 uW is the clock pins of the four
flags, which run on the free clock in every cycle, and 10.8 uW is their leaves:
8.3 uW for about 330 um of new clock wire, mostly on core 1's
``clknet_leaf_126_core_clk`` (187 um) and core 0's ``clknet_leaf_133_core_clk``
(117 um), and 2.5 uW for the pins and the leaf buffers. The spare gates and the
taps add nothing in idle. The four leaves are the free ``core_clk`` leaves
nearest each flag: no free leaf of room lies nearer than 73 to 201 um.

Why release 2.0's idle ratio rose
---------------------------------

Release 1.1 read 0.138 / 0.140 (slow / typical) and release 2.0 0.147 / 0.149.
Both releases were analysed again with the same method, release 1.1 rebuilt
from 88757bd with ``make power-ratios`` and each layout also with the other's
parasitics, which moved the ratio by at most 0.001. By group, with the views'
parasitics, in mW:

==========================================  ==========  ==========  ==========  ==========
Group                                       Idle slow   Idle typ    Full slow   Full typ
==========================================  ==========  ==========  ==========  ==========
``core_clk`` tree from the port to gates    +0.538      +0.684      +0.538      +0.684
``core_clk`` tree below the gates           +0.000      +0.000      +0.614      +0.762
``stream_clk`` tree                         +0.025      +0.031      +0.024      +0.031
memory clock buffers                        -0.030      -0.032      -0.035      -0.038
registers                                   -0.003      -0.002      -0.094      -0.095
hold pads and the post-route ECO's cells    +0.001      +0.000      +0.006      +0.007
spare cells (leakage)                       +0.001      +0.000      +0.001      +0.000
clock gates, repair buffers, other logic    +0.001      +0.000      +0.128      +0.142
standard cells                              +0.533      +0.681      +1.183      +1.492
==========================================  ==========  ==========  ==========  ==========

The rise is the ungated part of the ``core_clk`` tree, from the port to the
180 clock gates, 286 ungated flops and 12 memory clock buffers, which toggles
in idle as at full load. The tree stage built it with 655 cells in release 2.0
against 422 in release 1.1, for the same sinks, the same 29 to 30 levels and
the same 40 mm of wire: 233 more cells, mostly ``sg13g2_buf_1`` in
single-fanout chains ahead of the clock gates (buf_1 from 100 to 265). Their
1.2 pF of input pins and their own internal power cost 0.54 mW at slow and
0.68 mW at typical, while full load rose by 1.2 and 1.5 mW, so the ratio
climbed by 0.009. The hold pads, the post-route ECO's 431 cells and the spares
add under 2 uW together. What in release 2.0's placement made the tree builder
chain those buffers (the fixed spare groups or the program counter's logic)
was not tested.

The model and START_PC while the sideband holds a core
-------------------------------------------------------

The model had no sideband: a core restarted while ``sb_halt_req`` held it
counted as running there, so the model dropped a START_PC write to it with
error RUNNING and a status packet, while the RTL halts the core, takes the
write without an error and starts the next restart from it. The model now
takes the testbench's hold and free cues as ``sb_halt_req``, and status_pc
writes START_PC while the sideband holds a restarted core and restarts from it
at a word that a program write has made a push (commit ca30569). With the old
model's vectors the testbench fails there on the RTL, and release 2.0's bench
passes with the new vectors.

The project's own checks
------------------------

Each ran on ECO 2's layout with the stage's list of used spares, in folders
apart from release 2.0's, and each list case fails as it must (``make
eco2-checks``, 363 s, and the targets named):

- placement (``eco2-check-final``)::

      ok   28 spare cells used, 1268 unused, 28 listed
      ok   2 inputs of used spare cells held low on their tie cells: spare_1_04_11_mux2_1/A1, spare_2_12_11_mux2_1/A1
      ok   68 unused spare scan flops are counted apart and belong to no chain
      ok   used spare flops on chains, 4 of 4

- constraints: ``4 used spare flops, each clocked once from a free clock
  leaf`` and 68 unclocked on their tie cells, in both modes; clock tree at
  three corners, with the used flops on ungated leaves; route check from the
  stage's router line.
- scan: ``16 chains through 10934 of 10934 scan flops, 280 to 742 flops a
  chain; 68 spare flops tied off and on no chain, 4 used spare flops on
  chains``, and ``SCAN PASS: 16 chains, 12896 bits compared``.
- the list's failing cases: an a21o left out and an unused nand2 added fail
  the placement check, an unused flop added fails the constraint and scan
  checks, and a used flop left out fails the clock tree check and stops the
  equivalence job before its proof.
- base layers (``make base-layers``): ``PASS base layers: 191 cells, their
  placements and the top cell's own shapes equal`` against release 2.0's GDS,
  6,853 top-cell shapes, the Activ fill among them, in 14 s. Its failing
  cases, an Activ fill square moved by 0.1 um and a cell moved by a site,
  fail.
- views (``make eco2-views-all``): GDS, LEF, netlist, DEF, SPEF and Liberty at
  three corners and both modes' SDC in build/views-eco2, each read back. Its
  first run failed on the four used flags, since the views' constraint check
  had not been given the list of used spares; it takes it now.
- abstract (``make eco2-lef-check``): ECO 2's LEF equals release 2.0's byte
  for byte, antenna lines included (SHA-256 5a5ccf50...), and a copy with a
  pin moved fails. A read of both GDS found TopVia1 and TopMetal1 (drawing,
  pin and fill) equal in shape count and merged area, which no check holds.
- four-state reset run of the netlist and the patched RTL, and the register
  behind every port (117 ports): pass.
- equivalence (``make eco2-equivalence``): the final netlist against the
  patched RTL, EQUIVALENT in 39 to 62 s, with the netlist's 11,322 registers
  against the reference's 11,254 and 68 unused spare flops. The failing case
  against release 2.0's RTL (``make eco2-equivalence-bad``) did not fail as
  it must: the equivalence checker ended undecided at the end of its budget
  three times (7200 s twice on 2 threads, 3300 s on 8 threads), naming the
  four flags as registers without a partner, since bit 25 differs
  only once a program has been loaded, run and has clamped. Settled, strict,
  paired and replace jobs on the same pair ended undecided as well, in 24 s
  to 20 minutes. This failing case is a listed miss.
- electromigration on ECO 2's sign-off currents: ``EM PASS: 1004967 elements
  within their limits, worst Metal1 on VDD at 28.15% of its limit``.
- the patched model's self-test and vectors (``make eco-model-test``) and, in
  sign-off, the patched bench (16 runs), coverage (100% of lines and
  branches) and mutants (30 of 30, control 19 of 20, the same survivor as
  release 2.0's).

What was not run
----------------

``make signoff`` from a clean checkout, which rebuilds release 2.0 and signs
off both, was not run whole: release 2.0's layout in the working build is the
released one (final DEF 241e72de...), and the ECO's steps ran on it one by
one, as above. The stage's extraction reads 71 ps worse than sign-off's on
ECO 2 and not on release 2.0; the cause was not found. No directed case
checks the exact cycle at which SAT first reads 1; the cases check its order
against the other events. A clean-clone run of ``.ci/run`` on commit 0a1a6c7 with an empty HOME passed
in 13 min 55 s, and built release 2.0's final DEF (241e72de...) and ECO 2's
(0c8177ed...) again, byte for byte.
