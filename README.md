# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Routed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/release-1.1.png)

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
the layout of release 1.1, commit 88757bd (run record release-1.1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | release-1.1 |
| Core clock, setup | 130 MHz (7.692 ns) | +0.442 ns (func), +5.263 ns (shift) | release-1.1 |
| Hold | met at every corner | +0.041 ns, fast corner | release-1.1 |
| Stream clock | 54 MHz | met | release-1.1 |
| Scan shift | 25 MHz on both clocks | met; 16 chains shift 12,880 bits unchanged | release-1.1 |
| Cell count | about 100,000 | 74,609 cells and 12 memories at four cores | release-1.1 |
| Outline | 4:1, at most 5,090,000 um2 | 4484.16 x 1134.00 um, 5,085,037 um2 | release-1.1 |
| Utilization | 62% at the start | 61.9% at the floorplan, 63.4% placed | release-1.1 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5, TopMetal2 empty | release-1.1 |
| Static IR drop | 3% per rail | 0.118% on VDD, 0.125% on VSS | release-1.1 |
| Idle power | at most 15% of full load | 0.138 at the slow corner, 0.140 at typical | release-1.1 |
| Partial-load power | at most 40% of full load | 0.287 at the slow corner, 0.287 at typical | release-1.1 |
| Density | the kit's rules | Activ 36.2%, Metal1 to Metal5 36.5 to 52.0%, every window met; TopMetal2 empty for the chip | release-1.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, and drc fails only TopMetal2's density (TM2.c), the chip's layer | release-1.1 |

## Status

Release 1.1 is commit 88757bd. From a clean checkout, `make signoff` builds
the layout, runs the whole sign-off with the kit's density rules on, and the
project's own checks pass on the same layout. Sign-off gives SIGNOFF OPEN:
28 checks pass, and the only open item is the density rule of TopMetal2
(TM2.c, at least 25% over the die). The specification gives TopMetal2 to
the chip, so the block leaves it empty and can't meet that rule itself. The
sign-off command holds a block to it all the same, so the item stands in
signoff/pending with a reason starting 'tool:', and the views' GDS check,
which fails on any TopMetal2 shape, stands in for the block's part. Since a
release allows no open item, `signoff run --release` gave SIGNOFF FAIL on that
rule alone, with 29 checks passing and the recorded figures matched. Every other DRC rule and
density rule of the kit passes, with fill in the flow (run records density-1
and release-1.1, design review case F2). The RTL is frozen at commit 3546986.

Release 1.0 (commit c33fc97) gave SIGNOFF PASS on the same logic and routes,
with the density rules not run, which then failed on its GDS.

Open: the chip must bring TopMetal2 to its density over the block. The hold
margin at the fast corner is 41 ps, on a program memory's data input, and the
idle ratio has 0.012 to spare at the slow corner. Dynamic IR drop and
electromigration were not run. The kit's extra DRC rules, which sign-off
leaves out of a design of this size, were run apart on the layout and found
no marker.

## Test

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test; sign-off's lock, design, bench, mutant and
coverage checks beside the flow at full size from synthesis through detailed
routing, the post-route ECO stage, fill and GDS; then, side by side, the
placement, constraint and route checks, each with its failing case, and
sign-off's early run on the placed layout; the equivalence proof of the final
netlist against the RTL, with its failing case, and the registers behind every
port; the scan shift, four-state reset and clock tree checks; and the ECO's
failing case. Every run is pinned to 8 threads (`THREADS` in the Makefile), so
that CI and `make signoff` build the same layout. A clean-clone run takes
about 13 minutes on this machine (15 cores, 48 GB): 12 min 42 s on
commit 03127b6, against 26 minutes with every check in one line, and 11 min
15 s on commit 1dd029f, with the Activ fill in the final stage.

`make signoff` builds the layout from the checkout and runs the whole
sign-off, then builds the hand-off views (GDS, LEF, Liberty and SPEF at three
corners, netlist, DEF and both modes' SDC) into build/views/, compares the
timing models with the routed netlist, and runs the project's own checks on
the same layout: placement and utilization, constraints, routing,
equivalence, scan shift, four-state reset, clock tree at three corners, port
registers, and the power ratios at the slow and typical corners.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. It took 80
minutes from a clean checkout of commit 88757bd.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenSTA, OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2
PDK, KLayout, Yosys, Verilator, Python 3 and gcc, and the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst).
`make -C model vectors` regenerates the testbench vectors from the test cases.
