# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Routed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/release-2.0.png)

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
the layout of release 2.0, built and signed off from a clean checkout of
commit 547df17 (run record release-2.0).

| Target | Specification | Measured | Run |
|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | release-2.0 |
| Core clock, setup | 130 MHz (7.692 ns) | +0.408 ns (func), +5.427 ns (shift) | release-2.0 |
| Hold | met at every corner | +0.076 ns, fast corner | release-2.0 |
| Stream clock | 54 MHz | met | release-2.0 |
| Scan shift | 25 MHz on both clocks | met; 16 chains shift 12,880 bits unchanged | release-2.0 |
| Cell count | about 100,000 | 75,111 cells from synthesis, 91,697 in the final layout and 1,368 spare cells, and 12 memories, at four cores | release-2.0 |
| Outline | 4:1, at most 5,090,000 um2 | 4484.16 x 1134.00 um, 5,085,037 um2, release 1.1's | release-2.0 |
| Utilization | 62% at the start | 61.96% at the floorplan (62.04% with the tie cells), 63.9% placed | release-2.0 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5, TopMetal2 empty | release-2.0 |
| Static IR drop | 3% per rail | 0.127% on VDD, 0.118% on VSS | release-2.0 |
| Electromigration | the technology LEF's DC limits | at most 28% of a limit (a cell's Metal1 pin), straps and vias at most 4.4% | release-2.0 |
| Idle power | at most 15% of full load | 0.147 at the slow corner, 0.149 at typical | release-2.0 |
| Partial-load power | at most 40% of full load | 0.291 at the slow corner, 0.292 at typical | release-2.0 |
| Density | the kit's rules | every density rule met but TopMetal2's | release-2.0 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, and drc fails only TopMetal2's density (TM2.c), the chip's layer | release-2.0 |
| Release 2.1 (ECO 2) | the release's limits, metal and vias only | setup +0.294 ns, hold +0.077 ns, idle 0.148 / 0.15002 (slow / typical), 0 cells changed, 28 spares used; `--release` fails on TM2.c alone | release-2.1 |

## Status

Release 2.1 is ECO 2 on release 2.0 (commit d9a97a1): each core's status word
gains a sticky saturation flag, SAT in bit 25 (interface specification,
section Saturation flag), made from 28 of release 2.0's spare cells by new
metal and vias alone, so the chip keeps release 2.0's base layers, pins,
outline and LEF. The change's RTL, model and tests are patches in eco/sat_flag/,
and its layout is a stage on release 2.0's routed database (`make eco2`,
specification, section ECO 2). Its sign-off with [frozen] base layers, pins,
pin order and outline and the goal of no cell added, removed, resized or moved,
`signoff run signoff/fluorite-eco2.toml --release`, gave SIGNOFF FAIL on
TM2.c alone with 30 checks passing, as release 2.0 does. Setup at the slow
corner fell to +0.294 ns, on core 2's result register behind a net that the
flag taps; hold is +0.077 ns. Idle power at the typical corner reads 0.15002
of full load against 0.15, listed in signoff/pending with its figure. The
equivalence proof's failing case against release 2.0's RTL ended undecided,
and `make signoff` from a clean checkout was not run whole for it (run record
release-2.1, release notes). The table above is release 2.0's, which release
2.1 keeps but for those figures.

Release 2.0 is the block of the chip's next revision: a full implementation
of the RTL with each core's program counter in bits 24:16 of its status word
(interface specification, section Program counter), the function that the
chip took with release 1.2's ECO, and is commit f45260e. The RTL is frozen
again at commit c259a6d,
which brought that change into the sources. Release 2.0 keeps release 1.1's
outline, pins, pin order, layers and supply straps, so the chip drops it in
as before. Its LEF equals release 1.1's but for the pins' antenna figures,
which follow the new routing (`make lef-check`, pending as
`abstract_antenna`). The layout carries 72 groups of spare cells for
metal-only changes after tape-out (specification, section Spare cells).

From a clean checkout, `make signoff` built it and signed it off: SIGNOFF
OPEN, with TopMetal2's global density (TM2.c, at least 25% over the die) as
the only open item. The specification gives TopMetal2 to the chip, so the
block leaves it empty and can't meet that rule itself. The sign-off command
holds a block to it all the same, so the item stands in signoff/pending with
a reason starting 'tool:', and the views' GDS check, which fails on any
TopMetal2 shape, stands in for the block's part. `signoff run
signoff/fluorite.toml --release` on the same build then gave SIGNOFF FAIL on
that rule alone, with 29 checks passing, the 22 recorded figures among them,
since a release allows no open item. Every other rule of the kit's main deck
passes, and the kit's extra rules, which sign-off leaves out of a release of
this size, found no marker on the GDS in a run of their own. The project's own
checks pass, three of them after a fix that counts the spare flops apart (run
record release-2.0).

Open: the chip must bring TopMetal2 to its density over the block, and take
release 2.0's LEF for its antenna check. Setup at the slow corner is 34 ps
under release 1.1's +0.442 ns, on core 2's program memory read path, whose
clock came out 0.349 ns ahead of its registers. The idle ratio has 0.001 to
spare at the typical corner. Dynamic IR drop was not run. Releases 1.0 to 1.2
are in the release notes, with the commands that rebuild each.

## Test

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test and the check that the vectors equal what the
model makes from the test cases; sign-off's lock, design, bench, mutant and
coverage checks, beside the flow at full size from synthesis through detailed
routing, the post-route ECO stage, fill and GDS; then, side by side, the
placement checks of the placed and the final layout with the spare cells, the
constraint and route checks, each with its failing case, and sign-off's early
run on the placed layout; the equivalence proof of the final netlist against
the RTL, with its failing case, and the registers behind every port; the scan
shift and four-state reset runs, the clock tree on the views' parasitics, the
views' GDS check and the abstract's comparison with release 1.1's, each with
its failing case; the post-route ECO's failing case, then ECO 2's stage on the
release's routed database with its placement check and its equivalence proof
against the patched RTL; and sign-off's static IR analysis with the
electromigration check on its currents and that check's failing cases. ECO
2's patched model, bench and coverage run beside the flow. Every run is pinned to 8 threads (`THREADS` in the Makefile),
so that CI and `make signoff` build the same layout. A clean-clone run of
`.ci/run` took 13 min 55 s on commit 0a1a6c7 (15 cores, 48 GB), and built the
same final DEFs as release 2.0's `make signoff` and ECO 2's stage.

`make signoff` builds the layout from the checkout and runs the whole
sign-off, then builds the hand-off views (GDS, LEF, Liberty and SPEF at three
corners, netlist, DEF and both modes' SDC) into build/views/, compares the
timing models with the routed netlist and the LEF with release 1.1's, and runs
the project's own checks on the same layout: placement and utilization with
the spare cells on the placed and the final layout, constraints, routing,
equivalence, scan shift, four-state reset, clock tree at three corners, port
registers, the power ratios at the slow and typical corners, and the
electromigration of the power grid on sign-off's IR currents. It then
applies ECO 2 to that layout and signs it off in the same way
(`make eco2-signoff`): sign-off with signoff/fluorite-eco2.toml, the
project's checks with the list of used spares, the base layers and the LEF
against release 2.0's, the equivalence with the patched RTL and its failing
case, the power ratios and electromigration.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. It took 66
minutes from a clean checkout of commit 547df17 on a machine with an empty
build folder (run record release-2.0).
`make drc-extra` runs the kit's extra DRC rules on the GDS, which sign-off
leaves out of a release of this size, in a run of its own with six hours
allowed a tool. On release 2.0's GDS they found no marker in 6964 s at 4
threads, beside the whole sign-off (run record release-2.0).

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenSTA, OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2
PDK, KLayout, Yosys, Verilator, Python 3 and gcc, and the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst).
`make -C model vectors` regenerates the testbench vectors from the test cases.
