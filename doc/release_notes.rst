Fluorite-DSP release notes
==========================

Release 3.1
-----------

Release 3.1 of the ``fluorite`` hard macro is the block of the chip's next
revision: a full implementation of release 3.0's RTL with one defect mended
(specification, section RTL freeze). With status and halt in one CMD write
while a status packet of the core was already pending, release 3.0 could send
that packet with running 0 and halted 0 and no packet after it, where the
interface specification (section Program counter) asks for a word taken after
the halt has acted. It keeps release 1.1's outline, pins, pin order, layers
and supply straps, so the chip places and wires it as before, and it carries
72 groups of spare cells. Software sees the status word of release 2.1.

From a clean checkout of commit 5edda76, beside the specification's lock,
``make signoff SIGNOFF_ARGS=--record`` built the layout, ran the whole
sign-off, built the views and ran the project's own checks, in 46 minutes (run
record release-3.1). The verdict is SIGNOFF OPEN: 28 checks pass, the lock
among them, and drc fails only on TopMetal2's global density (TM2.c), the
chip's layer, as since release 1.1. ``signoff run signoff/fluorite.toml
--release`` on the same build gave SIGNOFF FAIL on that rule alone, with 29
checks passing, the lock and the 22 recorded figures among them. The kit's
extra DRC rules found no marker on the GDS. Every project check passed.
Release 3.1 is commit f687b34: the commits after 5edda76 move one
declaration in the RTL, which synthesizes to a byte-identical netlist, change
the ECO's failing case, which the layout does not read, and add documents and
the recorded figures. CI on 3726f68 built the same final DEF (SHA-256
43ffde37...). Its figures are in runs/signoff.csv.

=========================  ==========================  ==============================
Figure                     Target                      Release 3.1
=========================  ==========================  ==============================
Setup, slow corner         7.692 ns (130 MHz)          +0.309 ns (func), +5.380 ns (shift)
Hold, every corner         at least 0                  +0.090 ns, fast corner
FIR throughput             at most 32 cycles a sample  32.0 on every core
Cells                      about 100,000               75,403 from synthesis; 92,562 and
                                                       1,368 spares in the layout
Utilization                62% at the start            62.29% at the floorplan (missed)
Static IR drop             at most 3% a rail           0.113% on VDD, 0.106% on VSS
Electromigration           the technology LEF's        at most 22% of a limit
                           DC limits
Power, typical, workload   --                          86.69 mW (release 3.0: 86.86)
Idle / partial power       at most 0.15 / 0.40         0.146 / 0.291 at the slow corner,
                                                       0.148 / 0.292 at typical
=========================  ==========================  ==============================

What the chip takes again and what stays is in the integration notes, section
Release 3.1.

Open items
~~~~~~~~~~

- TM2.c, as since release 1.1: the chip must bring TopMetal2 to its global
  density over the block.
- The pins' antenna figures in the LEF differ from release 1.1's, since they
  follow the new routing (``abstract_antenna`` in signoff/pending). The chip
  takes release 3.1's LEF for its antenna check.
- The held outline is filled to 62.29% at the floorplan, against 62% at the
  start: the cells with scan grew by about 18,400 um2 since the outline was
  sized, and a 62% outline would need about 5,119,000 um2 of die, over the
  5,090,000 um2 allowed (``placement_utilization`` in signoff/pending).
- Idle power is 0.148 of full load at the typical corner, 0.002 under its
  target: the core clock's trunk above the clock gates came out larger than
  release 3.0's (772 cells against 525), for reasons not analysed.
- Setup at the slow corner is 99 ps under release 2.0's, on core 0's program
  memory read path, whose clock leads its registers by 0.387 ns.
- Not run: dynamic IR drop.

Changes since release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The status request of a CMD write comes a cycle after the write, so a
  status word that the output queue loads on the edge at which ``halted``
  follows a halt (or a run) is followed by a further packet. The last status
  packet after status and halt in one write shows running 0 and halted 1
  (bench run status_halt, which fails on release 3.0's RTL).
- The integration notes ask ``core_clk`` to run three cycles after a
  ``core_rst_n`` fall, and allow a pulse of any length.
- The post-route ECO's failing case (``make eco-bad``) slows its path with
  buffers, which keep the miss near 50 ps. Its first form, with a delay cell,
  makes a 641 ps miss on this layout that the ECO stage does not clear; it
  stays as ``make eco-bad-delay``, outside CI, as a listed miss (run record
  release-3.1).

Release 3.0
-----------

Release 3.0 of the ``fluorite`` hard macro is the block of the chip's next
revision: a full implementation of RTL that mends four defects of release 2.1
and holds release 2.1's saturation flag in the sources (specification,
section RTL freeze). It keeps release 1.1's outline, pins, pin order, layers
and supply straps, so the chip places and wires it as before, and it carries
72 groups of spare cells. Software sees the status word of release 2.1.

From a clean checkout of commit 4737cc4, ``make signoff SIGNOFF_ARGS=--record``
built the layout, ran the whole sign-off, built the views and ran the
project's own checks, in 51 minutes (run record release-3.0). The verdict is
SIGNOFF OPEN: 27 checks pass, and drc fails only on TopMetal2's global density
(TM2.c), the chip's layer, as since release 1.1. ``signoff run
signoff/fluorite.toml --release`` on the same build, beside the
specification's lock, gave SIGNOFF FAIL on that rule alone, with 29 checks
passing, the lock and the 22 recorded figures among them. The kit's extra DRC
rules found no marker on the GDS. Every project check passed. Release 3.0 is
commit 8557a18: the commits after 4737cc4 change documents, the recorded
figures and the wording of a pending row, and no file that the layout reads.
CI on 85adb48 built the same final DEF (SHA-256 659fecf6...). Its figures are
in runs/signoff.csv.

=========================  ==========================  ==============================
Figure                     Target                      Release 3.0
=========================  ==========================  ==============================
Setup, slow corner         7.692 ns (130 MHz)          +0.320 ns (func), +5.207 ns (shift)
Hold, every corner         at least 0                  +0.087 ns, fast corner
FIR throughput             at most 32 cycles a sample  32.0 on every core
Cells                      about 100,000               75,498 from synthesis; 92,270 and
                                                       1,368 spares in the layout
Utilization                62% at the start            62.35% at the floorplan (missed)
Static IR drop             at most 3% a rail           0.104% on VDD, 0.100% on VSS
Electromigration           the technology LEF's        at most 24% of a limit
                           DC limits
Power, typical, workload   --                          86.86 mW (release 2.0: 86.84)
Idle / partial power       at most 0.15 / 0.40         0.137 / 0.283 at the slow corner,
                                                       0.139 / 0.284 at typical
=========================  ==========================  ==============================

What the chip takes again and what stays is in the integration notes, section
Release 3.0.

Open items
~~~~~~~~~~

- TM2.c, as since release 1.1: the chip must bring TopMetal2 to its global
  density over the block.
- The pins' antenna figures in the LEF differ from release 1.1's, since they
  follow the new routing (``abstract_antenna`` in signoff/pending). The chip
  takes release 3.0's LEF for its antenna check.
- The held outline is filled to 62.35% at the floorplan, against 62% at the
  start: the cells with scan grew by about 20,500 um2, and a 62% outline
  would need about 5,119,000 um2 of die, over the 5,090,000 um2 allowed
  (``placement_utilization`` in signoff/pending).
- Setup at the slow corner is 88 ps under release 2.0's, on core 0's program
  memory read path, whose clock leads its registers by 0.328 ns.
- Not run: dynamic IR drop.

Changes since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- SAT in bit 25 of the status word is in the RTL, model, test cases, testbench
  and vectors, as release 2.1's patches gave it.
- A status request or a newly set error flag in the cycle in which the output
  merge takes a status word sends a further status packet; it had been lost
  (bench run status_capture).
- The output merge moves one word a cycle while packets wait: each queue keeps
  its head word in a register, and the merge pops into a two-entry buffer. It
  had moved one body word every second cycle (bench run output_rate).
- After ``stream_rst_n`` the router sends its abort to every core, and each
  loader obeys it whatever waits at its head, so a packet that waited at a
  core for a full half no longer keeps the core's input blocked (bench run
  stream_flush; interface specification, section Resets).
- No register behind a memory input has an asynchronous clear. The cores, bus
  slices, router and the ``sb_halt_req`` register take a copy of the core
  reset that asserts at a clock edge; the FIFO, the output merge,
  ``sb_halted`` and ``sb_error`` keep the immediate one. A core reset asserted
  during a memory write could before write a word at another address (``make
  memory-inputs``; specification, section Core reset and the memories).
- ECO 2's stage, checks and sign-off left the build and CI; they run with the
  Makefile of commit f0ce1dd.
- The global route's overflow gate reads the congestion report through
  tools/route_overflow.sh, which sets aside a report that holds an earlier
  route's markers, with a failing case in CI.

Release 2.1
-----------

Release 2.1 of the ``fluorite`` hard macro is ECO 2 on release 2.0: each
core's status word gains a sticky saturation flag, SAT in bit 25, which a
clamped pack sets and a clear errors command or ``core_rst_n`` clears
(interface specification, section Saturation flag). It is a metal-only change:
28 of release 2.0's spare cells are wired in by new metal and vias, and no
cell, fill or base layer moves. The chip keeps release 2.0's base layers, pins,
outline and LEF, and takes the metal and via masks, netlist, SPEF, Liberty and
scan test again (integration notes, section Release 2.1). The RTL, model,
testbench, cases and vectors of the change are patches in eco/sat_flag/, and
the layout change is a stage on release 2.0's routed database (``make eco2``;
specification, section ECO 2). Release 2.1 is commit d9a97a1, on release
2.0's layout (final DEF 241e72de...), and its final DEF has the SHA-256
0c8177ed....

``signoff run signoff/fluorite-eco2.toml --release`` gave SIGNOFF FAIL on
TopMetal2's density (TM2.c) alone, as release 2.0 did, with 30 checks passing:
frozen (no change to base layers, pins, pin order or outline), the ECO's goals
(no cell added, removed, resized or moved), the lock and the 22 recorded
figures among them (run record release-2.1). The commits after those runs
change checks and documents, and no file that the layout reads: CI on 0a1a6c7,
from a clean clone with an empty HOME, passed in 13 min 55 s and built release
2.0's and ECO 2's final DEFs again, byte for byte, and d9a97a1 gave the views'
constraint check the list of used spares.

=========================  ==========================  ==============================
Figure                     Target                      Release 2.1
=========================  ==========================  ==============================
Setup, slow corner         7.692 ns (130 MHz)          +0.294 ns (func), +5.427 ns (shift)
Hold, every corner         at least 0                  +0.077 ns, fast corner
FIR throughput             at most 32 cycles a sample  32.0 on every core
Spare cells used           --                          28 of 1,296, 93 nets routed again
Static IR drop             at most 3% a rail           0.127% on VDD, 0.118% on VSS
Electromigration           the technology LEF's        at most 28% of a limit
                           DC limits
Power, typical, workload   --                          86.88 mW (release 2.0: 86.84)
Idle / partial power       at most 0.15 / 0.40         0.148 / 0.292 at the slow corner,
                                                       0.15002 / 0.293 at typical
=========================  ==========================  ==============================

Open items
~~~~~~~~~~

- TM2.c, as since release 1.1.
- Setup at the slow corner is 114 ps under release 2.0's, on core 2's result
  register behind slot 1's clamp decision, which the flag taps with about 210
  um of wire to the nearest spare group; every net of that slot's fit already
  had eight loads (run record release-2.1).
- Idle at the typical corner is 0.15002 of full load against 0.15, listed in
  signoff/pending as ``eco2_power:idle/typ``: the four flags are clocked in
  every cycle.
- The equivalence proof's failing case against release 2.0's RTL ended
  undecided three times, at 7200 s on 2 threads and 3300 s on 8, so it was
  not seen to fail.
- ``make signoff`` from a clean checkout, which rebuilds release 2.0 and signs
  off both, was not run whole; the ECO's steps ran one by one on release 2.0's
  layout.

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- SAT in bit 25 of the status word, from spare cells; bits 31:26 stay zero.
- The model takes the testbench's sideband cues as ``sb_halt_req``, so that
  START_PC written while the sideband holds a restarted core is taken as in the
  RTL, with a case in status_pc that the old model fails.
- The placement, scan, constraint, clock tree and equivalence checks read the
  list of used spares that the ECO stage writes, each with failing cases; the
  GDS's base layers are compared with the release's; ECO 2's LEF is compared
  with release 2.0's.
- The power check reports a miss listed in signoff/pending as open, and fails
  on a listed item that is met.

Release 2.0
-----------

Release 2.0 of the ``fluorite`` hard macro is the block of the chip's next
revision: a full implementation of the RTL with release 1.2's function, the
program counter in bits 24:16 of each core's status word, now in the sources
(RTL frozen again at commit c259a6d). It keeps release 1.1's outline, pins, pin
order, layers and supply straps, so the chip drops it in where release 1.1 and
1.2 stood, and it carries 72 groups of spare cells for metal-only changes after
tape-out.

From a clean checkout of commit 547df17, beside the lock, ``make signoff
SIGNOFF_ARGS=--record`` built the layout, ran the whole sign-off, built the
views and ran the project's own checks, in 66 minutes (run record release-2.0).
The verdict is SIGNOFF OPEN: 28 checks pass, and drc fails only on TopMetal2's
global density (TM2.c), the chip's layer, as since release 1.1. ``signoff run
signoff/fluorite.toml --release`` on the same build gave SIGNOFF FAIL on that
rule alone, with 29 checks passing, the lock and the 22 recorded figures among
them. The kit's extra DRC rules found no marker on the GDS. Three of the
project's own checks failed on the spare flops, whose clocks are tied low, and
passed on the same build once commits e6537c4 and ea9c4f9 let them count the
spare flops apart. Release 2.0 is commit f45260e: the commits after 547df17
change checks, test cases, the model and the testbench, and no file that the
layout reads, and CI on f45260e built the same final DEF (SHA-256
241e72de...). Its figures are in runs/signoff.csv.

=========================  ==========================  ==============================
Figure                     Target                      Release 2.0
=========================  ==========================  ==============================
Setup, slow corner         7.692 ns (130 MHz)          +0.408 ns (func), +5.427 ns (shift)
Hold, every corner         at least 0                  +0.076 ns, fast corner
FIR throughput             at most 32 cycles a sample  32.0 on every core
Cells                      about 100,000               75,111 from synthesis; 91,697 and
                                                       1,368 spares in the layout
Static IR drop             at most 3% a rail           0.127% on VDD, 0.118% on VSS
Electromigration           the technology LEF's        at most 28% of a limit
                           DC limits
Power, typical, workload   --                          86.84 mW (release 1.1: 85.38)
Idle / partial power       at most 0.15 / 0.40         0.147 / 0.291 at the slow corner,
                                                       0.149 / 0.292 at typical
=========================  ==========================  ==============================

What the chip takes again and what stays is in the integration notes, section
Release 2.0.

Open items
~~~~~~~~~~

- TM2.c, as since release 1.1: the chip must bring TopMetal2 to its global
  density over the block.
- The pins' antenna figures in the LEF differ from release 1.1's, since they
  follow the new routing (``abstract_antenna`` in signoff/pending). The chip
  takes release 2.0's LEF for its antenna check.
- Setup at the slow corner is 34 ps under release 1.1's, on core 2's program
  memory read path, whose clock the tree stage hung only 0.349 ns ahead of its
  registers.
- The idle ratio has 0.001 to spare at the typical corner.
- Not run: dynamic IR drop, and a routed trial of a change with the spares.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The program counter is in the RTL, model, test cases, testbench and vectors
  (specification, section RTL freeze). ECO 1's patches, stage, configurations
  and make rules left the project's main line; the functional ECO's patch
  synthesis and insertion script stay for a change that needs new cells.
- The outline is held at release 1.1's, although the RTL has 3,868 um2 more of
  cells (specification, section Floorplan).
- 72 spare groups of 19 cells (1,368 cells, 1.5% of the function's cells) on
  a grid of 248.6 x about 220 um over the middle band (specification, section
  Spare cells). The placement check fails on a missing group, a spare input off
  its tie cell or a spare cell not fixed, on the placed and on the final layout.
- The post-route ECO repairs setup to 0.42 ns and hold to 0.04 ns on its own
  extraction, so that sign-off keeps release 1.1's margins.
- The power grid's electromigration is analysed on sign-off's IR currents
  (``make em-check``), and the abstract is compared with release 1.1's
  (``make lef-check``).
- The testbench's status_pc run also reads the field while the core waits on
  a half, so that its running one-word loop case can't pass on a stalled core,
  and covers a program write behind a halt word, a halt word at 511, the fifth
  loop word, a halt word as a one-word loop body, START_PC written while the
  sideband holds a restart, and status with halt in one command (design
  review, cases V7 to V13). The interface specification states each outcome,
  and the model reads the word after a halt word as the RTL does.
- The placement, scan, constraint, clock tree and equivalence checks count
  the spare cells apart, each with a failing case, and the post-route ECO's
  failing case takes out hold cells until hold fails.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

Each release rebuilds from its own commit, beside the lock, with an empty
build folder. ``make signoff`` builds the layout and runs the whole sign-off
and the project's own checks, and ``signoff run CONFIGURATION --release`` then
gives the release bars.

=======  =========  =====================================================  ====================
Release  Commit     Commands                                               Last rebuilt by run
=======  =========  =====================================================  ====================
3.1      f687b34    ``make signoff``, then ``signoff run                   release-3.1
                    signoff/fluorite.toml --release``
3.0      8557a18    ``make signoff``, then ``signoff run                   release-3.0
                    signoff/fluorite.toml --release``
2.1      d9a97a1    ``make signoff`` (builds release 2.0 and ECO 2 on      release-2.1 (ECO 2's
                    it), then ``signoff run signoff/fluorite-eco2.toml     steps on release
                    --release``                                            2.0's layout)
2.0      f45260e    ``make signoff``, then ``signoff run                   release-2.0
                    signoff/fluorite.toml --release``
1.2      2b3b6df    ``make signoff`` (builds release 1.1 and ECO 1 on      release-1.2
                    it), then ``signoff run signoff/fluorite-eco1.toml
                    --release``
1.1      88757bd    ``make signoff``, then ``signoff run                   release-1.2 (as the
                    signoff/fluorite.toml --release``                      base of ECO 1), and
                                                                           release-2.0 (layout
                                                                           and views)
1.0      c33fc97    ``make signoff`` at 01158d0, which c33fc97 only adds   release-1.0
                    the recorded figures to
=======  =========  =====================================================  ====================


Release 1.2
-----------

Release 1.2 of the ``fluorite`` hard macro is ECO 1 on release 1.1: each
core's status word now gives the core's program counter in bits 24:16
(interface specification, section Program counter). The change is a stage on
release 1.1's routed database, so the chip keeps the release's abstract, pins
and placement (specification, section ECO 1). From a clean checkout of commit
46e67a3, beside the lock, ``make signoff SIGNOFF_ARGS=--record`` built
release 1.1 again to the same final DEF, signed it off, built ECO 1 on it and
signed that off with its own configuration, signoff/fluorite-eco1.toml, and
passed every check of the project's own on both layouts (run record
release-1.2).

ECO 1's sign-off gives release 1.1's verdict, SIGNOFF OPEN: 29 checks pass,
among them frozen, which finds no change to release 1.1's ports, pins, pin
order, outline, clock tree or placement, and goals, and drc fails only on
TopMetal2's global density (TM2.c), as in release 1.1. Its figures are in
runs/signoff.csv as ``fluorite-eco1``, commit 2b3b6df. ``signoff run
signoff/fluorite-eco1.toml --release`` on that commit and build gave SIGNOFF
FAIL, as for release 1.1: 30 checks pass, the lock, the frozen layout, the
goals and the 22 recorded figures among them, and drc fails on TM2.c alone,
since the release bars allow no open item. Release 1.2 is commit 2b3b6df.

=========================  ==========================  ==============================
Figure                     Target                      Release 1.2
=========================  ==========================  ==============================
Setup, slow corner         7.692 ns (130 MHz)          +0.441 ns (func), +5.263 ns (shift)
Hold, every corner         at least 0                  +0.042 ns, fast corner
FIR throughput             at most 32 cycles a sample  32.0 on every core
Cells added                under 200 (goal)            84
Release cells moved        none (goal)                 none; none resized or removed
Nets routed again          counted (goal)              183 by sign-off's count
Static IR drop             at most 3% a rail           0.118% on VDD, 0.125% on VSS
Power, typical, workload   --                          85.46 mW (release 1.1: 85.38)
Idle / partial power       at most 0.15 / 0.40         0.138 / 0.287 at the slow corner
=========================  ==========================  ==============================

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Status word bits 24:16 give the core's program counter, the address of the
  next word to fetch. Nothing else at the ports, in the registers or in the
  packet format changes. Release 1.1 reads zero there.
- The RTL, model, testbench and vector changes are patches in eco/pc_status/
  on the frozen sources. The testbench gains the run ``status_pc``, which stops
  each core in each way the interface specification lists and checks the field.
- In the layout, 84 cells were added, 11 of the patch's and 10 buffers for each
  core, with no cell of release 1.1 moved, resized or removed and no flip-flop
  added. 160 nets were routed again by the ECO stage (183 by sign-off's count,
  with the router's moves around them).
- The fill keeps at least half of each layer's least spacing from the outline,
  and the views' GDS check fails on fill that comes closer. The fill rules are
  those of release 1.1, and the ECO's final stage fills by them.
- The clock tree and power checks take the views' SPEF of each corner in CI as
  well, and every report names the extraction it read.
- ``make drc-extra`` runs the kit's extra DRC rules, which sign-off leaves out
  of a release of this size, with a committed configuration
  (signoff/fluorite-eco1-extra.toml). On release 1.2's GDS the main and extra
  rules found no marker, in 6640 s (run record release-1.2).

What the chip takes again and what stays is in the integration notes, section
Release 1.2.

Open items
~~~~~~~~~~

- TM2.c: the chip must bring TopMetal2 to its global density of 25% with its
  own straps and fill, over the block too. Tried again with signoff 1.6d on
  both layouts, and once more on ECO 1's; it still fails.
- Hold at the fast corner has 42 ps, on a program memory's data input.
- The timing models leave out the 5% on-chip variation of the clock-to-output
  arcs and the inputs' driving cell, which the chip adds.
- Not run: dynamic IR drop and electromigration.

Release 1.1
-----------

Release 1.1 of the ``fluorite`` hard macro adds fill that meets the kit's
density rules, and turns those rules on in sign-off. From a clean checkout of
commit 88757bd, beside the lock, ``make signoff SIGNOFF_ARGS=--record`` built
the layout, ran the whole sign-off, built the hand-off views and passed every
check of the project's own (run record release-1.1). The verdict is SIGNOFF
OPEN: 28 checks pass, and drc passes every rule of the main deck and every
density rule but TopMetal2's global density (TM2.c). TopMetal2 belongs to the
chip and stays empty in the block, so that rule is the chip's, and it stands in
signoff/pending with a reason starting 'tool:'. ``signoff run
signoff/fluorite.toml --release`` on the same checkout and build then gave
SIGNOFF FAIL: 29 checks pass, the lock and the 22 recorded figures among them,
and drc fails on TM2.c alone, since the release bars allow no open item. No
release of this block can pass those bars while the kit's deck holds a block
to TopMetal2's density.

The logic, the outline, the placement, the clock tree and the routes are those
of release 1.0. Timing, IR drop and power are unchanged to the figures given
there (setup +0.442 ns, hold +0.041 ns, IR drop 0.118% and 0.125%, 85.38 mW
at typical), and the final DEF differs only in its fill cells and fill shapes.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Metal1 to Metal5 take fill shapes from 5 x 5 down to 1 x 1 um at 0.6 um
  spacing, the rows the kit's wider fill cells first, whose dummy Activ covers
  34 to 37% of them, and the die margin and channels Activ fill squares in the
  GDS's top cell. The global densities are 36.2% for Activ, 22.9% for GatPoly
  and 36.5 to 52.0% on Metal1 to Metal5, and every 800 um window passes
  (design review, case F2; run record density-1).
- The clock tree stage keeps each memory clock lead at 0.3 ns or more where a
  point on its shortlist allows it (design review, case F3). In this layout
  the tree is unchanged.
- ``make density-report`` gives each layer's global density of the final GDS,
  and ``make fill-pictures`` draws two windows of its fill.

Open items
~~~~~~~~~~

- TM2.c: the chip must bring TopMetal2 to its global density of 25% with its
  own straps and fill, over the block too.
- Hold at the fast corner has 41 ps, on a program memory's data input.
- The timing models leave out the 5% on-chip variation of the clock-to-output
  arcs and the inputs' driving cell, which the chip adds.
- Not run: dynamic IR drop and electromigration. The kit's extra DRC rules,
  which sign-off leaves out of a design of over 10,000 cells, were run apart on
  this layout and found no marker (run record release-1.1).

Release 1.0
-----------

Release 1.0 of the ``fluorite`` hard macro is commit c33fc97. From a clean
checkout of commit 01158d0, ``make signoff SIGNOFF_ARGS=--record`` built the
layout, ran the whole sign-off with SIGNOFF PASS, built the hand-off views and
passed every check of the project's own. Commit c33fc97 adds only the figures
that this run recorded, and ``signoff run signoff/fluorite.toml --release`` gave
SIGNOFF PASS on it with the same build,
30 checks passing and the recorded figures matched (run record release-1.0).

The block holds four cores at 130 MHz in a die of 4484.16 x 1134.00 um
(5,085,037 um2, within the limit of 5,090,000 um2), with 74,609 cells from
synthesis and twelve memories. The RTL is the one frozen at commit 3546986.

=========================  ==========================  ==============================
Figure                     Target                      Release 1.0
=========================  ==========================  ==============================
Setup, slow corner         met at 7.692 ns             +0.442 ns
Hold, every corner         met                         +0.041 ns, fast corner
Utilization                62% at the start            61.9% at the floorplan
Static IR drop             3% per rail                 0.118% VDD, 0.125% VSS
Idle power                 at most 0.15 of full load   0.138 slow, 0.140 typical
Partial-load power         at most 0.40 of full load   0.287 slow, 0.287 typical
Full-load power            none                        38.98 mW of cells, slow
FIR throughput             at most 32 cycles a sample  32.0
=========================  ==========================  ==============================

What chip integration takes over, and how each view was checked, is in the
integration notes. ``make views`` builds the views from the checkout.

Changes since the sign-off of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is the 62% that the specification asks for: channels of 6 um
  between memories and pin windows of 112 um, each derived in the
  specification, so that the die meets its area limit (run record
  floorplan-62).
- A post-route ECO stage repairs setup, hold, slew and capacitance at the
  sign-off corners on the routed database. On this layout it found nothing and
  changed nothing.
- The views carry a SPEF for each corner with sign-off's RC scaling, and each
  timing model comes from its own SPEF. The models agree with the routed
  netlist within 10 ps at every port.
- Power is measured at the slow corner as well as typical, and the clock tree
  at all three corners.
- CI runs its checks side by side and takes about 13 minutes. Every run is
  pinned to 8 threads.

Open items
~~~~~~~~~~

- The kit's density rules fail on the GDS (design review, case F2): Metal2 is
  under 25% in every 800 um window, Metal3 in four, and Metal1 to Metal4 and
  Activ are under their global 35%. Sign-off does not run these rules on a
  block, so its verdict does not show them. The block needs denser metal fill
  and Activ and GatPoly fill before it goes into a chip that is taped out.
- The memory clock lead of the north-west program memory is 0.401 ns in this
  layout, 0.2 ns above its bound, but another build of the same floorplan placed
  it 31 ps above the bound (design review, case F3). The clock check in CI stops
  a build that breaks it.
- Hold at the fast corner has 41 ps, on a program memory's data input.
- The timing models leave out the 5% on-chip variation of the clock-to-output
  arcs and the inputs' driving cell, which the chip adds.
- Not run: the kit's extra DRC rules (sign-off leaves them out of a design of
  over 10,000 cells), dynamic IR drop and electromigration.
