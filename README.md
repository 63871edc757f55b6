# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Routed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/signoff-frozen.png)

The design is described in [the specification](doc/spec.rst), what is seen at
its ports in [the interface specification](doc/interface.rst), and the review
of the plan with the run that covers each finding in
[the design review](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst), and the tools that run each step in
[tools/](tools/README.rst).

## Targets and results

Timing is sign-off's, on the routed layout with its own extraction, at the
slow corner (1.08 V, 125 C) for setup and every corner for hold, with 5% OCV
and the specification's uncertainties, in both modes. Power is at the typical
corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | signoff-frozen |
| Core clock, setup | 130 MHz (7.692 ns) | +0.224 ns (func), +5.366 ns (shift) | signoff-frozen |
| Hold | met at every corner | +0.053 ns, fast corner | signoff-frozen |
| Stream clock | 54 MHz | met | signoff-frozen |
| Scan shift | 25 MHz on both clocks | met; 16 chains shift 12,880 bits unchanged | signoff-frozen |
| Cell count | about 100,000 | 74,609 cells and 12 memories at four cores | signoff-frozen |
| Utilization | 62% at the start | 58.5% at the floorplan, 59.9% placed (open) | signoff-frozen |
| Signal layers | Metal1 to Metal5 | nothing above Metal5, TopMetal2 empty | signoff-frozen |
| Static IR drop | 3% per rail | 0.109% on VDD, 0.118% on VSS | signoff-frozen |
| Idle power | at most 15% of full load | 0.142 of 48.8 mW | signoff-frozen |
| Partial-load power | at most 40% of full load | 0.291 | signoff-frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, three corners | signoff-frozen |

## Status

The design is signed off: the whole sign-off run on the layout of the frozen
RTL gives SIGNOFF PASS (run record signoff-frozen), and the project's own
checks pass on it: scan shift through all 16 chains, the four-state reset run,
the clock tree, the route and constraint checks, the equivalence proof and the
power ratios. The RTL is frozen at commit 3546986, as the specification
states.

Open: utilization, 59.9% placed against 62%, which the twelve memory strips
hold down at 4:1 (signoff/pending, run records place-gated and
signoff-frozen). The idle ratio meets its target with 0.008 to spare.

## Test

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test; sign-off's lock, design, bench, mutant and
coverage checks; the flow at full size from synthesis through detailed routing,
fill and GDS; the placement, constraint and route checks, each with its failing
case; the equivalence proof of the final netlist against the RTL, with its
failing case; the scan shift, four-state reset and clock tree checks; and
sign-off's early run on the placed layout. It takes about 25 minutes on 4
threads.

`make signoff` builds the layout from the checkout, runs the whole sign-off
and the project's own checks (scan shift, four-state reset, clock tree and the
power ratios). `make views` writes the hand-off views (GDS, LEF, Liberty at
three corners, netlist, DEF, SPEF and both modes' SDC) into build/views/.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK,
KLayout, Yosys, Verilator, Python 3 and gcc, and the synthesis, layout,
simulation and equivalence tools named in [tools/](tools/README.rst).
`make -C model vectors` regenerates the testbench vectors from the test cases.
