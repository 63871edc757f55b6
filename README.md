# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Routed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/closure-1.png)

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
the layout of release 1.0, commit c33fc97.

| Target | Specification | Measured | Run |
|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | release-1.0 |
| Core clock, setup | 130 MHz (7.692 ns) | +0.442 ns (func), +5.263 ns (shift) | release-1.0 |
| Hold | met at every corner | +0.041 ns, fast corner | release-1.0 |
| Stream clock | 54 MHz | met | release-1.0 |
| Scan shift | 25 MHz on both clocks | met; 16 chains shift 12,880 bits unchanged | release-1.0 |
| Cell count | about 100,000 | 74,609 cells and 12 memories at four cores | release-1.0 |
| Outline | 4:1, at most 5,090,000 um2 | 4484.16 x 1134.00 um, 5,085,037 um2 | release-1.0 |
| Utilization | 62% at the start | 61.9% at the floorplan, 63.4% placed | release-1.0 |
| Signal layers | Metal1 to Metal5 | nothing above Metal5, TopMetal2 empty | release-1.0 |
| Static IR drop | 3% per rail | 0.118% on VDD, 0.125% on VSS | release-1.0 |
| Idle power | at most 15% of full load | 0.138 at the slow corner, 0.140 at typical | release-1.0 |
| Partial-load power | at most 40% of full load | 0.287 at the slow corner, 0.287 at typical | release-1.0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, three corners | release-1.0 |

## Status

Release 1.0 is commit c33fc97. From a clean checkout, `make signoff` gives
SIGNOFF PASS with the outline goal met, and the project's own checks pass on
the same layout. `signoff run signoff/fluorite.toml --release` then gave
SIGNOFF PASS, 30 checks passing and the recorded figures matched (run
record release-1.0, release notes). The RTL is frozen at
commit 3546986, and signoff/pending is empty.

Open: the kit's density rules, which sign-off does not run on a block, fail
on the GDS (design review, case F2). Metal2 is under 25% in every 800 um
window and Metal1 to Metal4 and Activ are under their global 35%, and the
chip can't fill inside the block. The block needs denser fill before it goes
into a chip for tape-out. A trial with smaller fill shapes passes every metal
rule, and Activ fill is still missing (run record density-trial). The hold margin at the fast corner is 41 ps, on a
program memory's data input, and the idle ratio has 0.012 to spare at the slow
corner.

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
commit 03127b6, against 26 minutes with every check in one line.

`make signoff` builds the layout from the checkout and runs the whole
sign-off, then builds the hand-off views (GDS, LEF, Liberty and SPEF at three
corners, netlist, DEF and both modes' SDC) into build/views/, compares the
timing models with the routed netlist, and runs the project's own checks on
the same layout: placement and utilization, constraints, routing,
equivalence, scan shift, four-state reset, clock tree at three corners, port
registers, and the power ratios at the slow and typical corners.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. It took 76
minutes from a clean checkout.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenSTA, OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2
PDK, KLayout, Yosys, Verilator, Python 3 and gcc, and the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst).
`make -C model vectors` regenerates the testbench vectors from the test cases.
