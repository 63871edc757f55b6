# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Routed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/release-1.2.png)

The design is described in [the specification](doc/spec.rst), what is seen at
its ports in [the interface specification](doc/interface.rst), and the review
of the plan and of the floorplan with the run that covers each finding in
[the design review](doc/design_review.rst). What the chip needs to place,
power, clock, time and test the block is in
[the integration notes](doc/integration.rst), and each release in
[the release notes](doc/release_notes.rst). Runs and their records are in
[runs/](runs/README.rst), and the tools that run each step in
[tools/](tools/README.rst).

## Targets and results

Timing is sign-off's, on the routed layout with its own extraction, at the
slow corner (1.08 V, 125 C) for setup and every corner for hold, with 5% OCV
and the specification's uncertainties, in both modes. Power is the standard
cells' on the routed netlist with extracted parasitics. Every figure is from
the layout of release 1.2, ECO 1 on release 1.1, built and signed off from a
clean checkout of commit 46e67a3 (run record release-1.2), unless the row
names release-1.1. The ECO's own goals: 84 cells added (at most 200), no cell
of release 1.1 moved, resized or removed, and 183 nets routed again by
sign-off's count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | release-1.2 |
| Core clock, setup | 130 MHz (7.692 ns) | +0.441 ns (func), +5.263 ns (shift) | release-1.2 |
| Hold | met at every corner | +0.042 ns, fast corner | release-1.2 |
| Stream clock | 54 MHz | met | release-1.2 |
| Scan shift | 25 MHz on both clocks | met; 16 chains shift 12,880 bits unchanged | release-1.2 |
| Cell count | about 100,000 | 74,609 cells of release 1.1's synthesis and 84 added by ECO 1, and 12 memories, at four cores | release-1.2 |
| Outline | 4:1, at most 5,090,000 um2 | 4484.16 x 1134.00 um, 5,085,037 um2 | release-1.2 |
| Utilization | 62% at the start | 61.9% at the floorplan, 63.4% placed | release-1.1 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5, TopMetal2 empty | release-1.2 |
| Static IR drop | 3% per rail | 0.118% on VDD, 0.125% on VSS | release-1.2 |
| Idle power | at most 15% of full load | 0.138 at the slow corner, 0.140 at typical | release-1.2 |
| Partial-load power | at most 40% of full load | 0.287 at the slow corner, 0.288 at typical | release-1.2 |
| Density | the kit's rules | every density rule met but TopMetal2's (release-1.2); Activ 36.2%, Metal1 to Metal5 36.5 to 52.0% (release-1.1) | release-1.2, release-1.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, the frozen layout and the ECO's goals among them, and drc fails only TopMetal2's density (TM2.c), the chip's layer | release-1.2 |

## Status

Release 1.2 is ECO 1 on release 1.1, commit 2b3b6df: each core's status word
now gives its program counter in bits 24:16 (interface specification, section
Program counter). The frozen RTL, model, testbench and flow stay as they are,
and `make final` still builds release 1.1 to the same final DEF. The ECO's
RTL, model, test and vector changes are patches in eco/pc_status/, applied by
make to a copy of the sources, and the ECO itself is a stage on release 1.1's
routed database that adds 84 cells and moves none (specification, section
ECO 1). Its own sign-off configuration, signoff/fluorite-eco1.toml, holds the
layout to release 1.1's ports, pins, outline, clock tree and placement, and
its LEF equals release 1.1's.

From a clean checkout, `make signoff` built release 1.1 again to the same
final DEF and signed it off as before, then built ECO 1 and signed it off with
its own configuration. Sign-off gives release 1.1's verdict, SIGNOFF OPEN: 29
checks pass, the frozen layout and the ECO's goals among them, and the only
open item is the density rule of TopMetal2 (TM2.c, at least 25% over the die).
The specification gives TopMetal2 to the chip, so the block leaves it empty
and can't meet that rule itself. The sign-off command holds a block to it all
the same, so the item stands in signoff/pending with a reason starting
'tool:', and the views' GDS check, which fails on any TopMetal2 shape, stands
in for the block's part. It was tried again with signoff 1.6d and still
fails. Since a release allows no open item, `signoff run --release` on ECO 1
gave SIGNOFF FAIL on that rule alone, with 30 checks passing and the recorded
figures matched. Every other DRC and density rule of the kit's main deck
passes, and the kit's extra rules, which sign-off leaves out of a release of
this size, found no marker on ECO 1's GDS in a run of their own (run record
release-1.2). The project's own checks pass on both
layouts, and ECO 1's final netlist is proved equal to the patched RTL and
different from the release's.

The RTL is frozen at commit 3546986, and ECO 1 changes it only through its
patches. Release 1.1 (commit 88757bd) and release 1.0 (commit c33fc97) are
described in the release notes.

Open: the chip must bring TopMetal2 to its density over the block. The hold
margin at the fast corner is 42 ps, on a program memory's data input, and
the idle ratio has 0.012 to spare at the slow corner. Dynamic IR drop and
electromigration were not run.

## Test

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test and that of ECO 1's patched model; sign-off's
lock, design, bench, mutant and coverage checks, and its bench and coverage on
ECO 1's patched RTL, beside the flow at full size from synthesis through
detailed routing, the post-route ECO stage, fill and GDS; then, side by side,
the placement, constraint and route checks, each with its failing case, and
sign-off's early run on the placed layout; the equivalence proof of the final
netlist against the RTL, with its failing case, and the registers behind every
port; the scan shift and four-state reset runs, the clock tree on the views'
parasitics and the views' GDS check with its failing case; and the post-route
ECO's failing case, then ECO 1 on the routed layout with its equivalence proof
against the patched RTL. ECO 1's failing equivalence case, against the
release's RTL, runs in `make signoff` only: its search took from 7 to 43
minutes. Every run is pinned to 8 threads (`THREADS` in the Makefile), so that
CI and `make signoff` build the same layout. A clean-clone run of `.ci/run`
took 17 min 56 s on commit d5135b4 on a quiet machine (15 cores, 48 GB), and
11 min 15 s on commit 1dd029f, before ECO 1.

`make signoff` builds the layout from the checkout and runs the whole
sign-off, then builds the hand-off views (GDS, LEF, Liberty and SPEF at three
corners, netlist, DEF and both modes' SDC) into build/views/, compares the
timing models with the routed netlist, and runs the project's own checks on
the same layout: placement and utilization, constraints, routing,
equivalence, scan shift, four-state reset, clock tree at three corners, port
registers, and the power ratios at the slow and typical corners. It then
builds ECO 1 on that layout and does the same for it with
signoff/fluorite-eco1.toml: the whole sign-off, its views into
build/views-eco/ (whose LEF must equal release 1.1's), the equivalence with
the patched RTL and its failing case, and the scan, reset, clock tree, port
register and power checks with the patched RTL and testbench.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. It took 245
minutes from a clean checkout of commit 46e67a3 on a machine with an empty
build folder, 43 of them in ECO 1's failing equivalence case (run record
release-1.2).
`make drc-extra` runs the kit's extra DRC rules on ECO 1's GDS, which sign-off
leaves out of a release of this size. On release 1.2's GDS they found no
marker in 6640 s at 4 threads, with 104 minutes in their largest part, which
runs on one thread (run record release-1.2). Its first run ran past sign-off's
default time-out of 180 minutes, so the configuration allows six hours a tool.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenSTA, OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2
PDK, KLayout, Yosys, Verilator, Python 3 and gcc, and the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst).
`make -C model vectors` regenerates the testbench vectors from the test cases.
