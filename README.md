# Fluorite-DSP

Fluorite-DSP is a cluster of four identical dual-MAC SIMD media DSP cores
behind one 32-bit AXI4-Stream input (54 MHz) and one 32-bit AXI4-Stream output
(130 MHz), built as one hard macro in IHP SG13G2. Each core runs 64-bit
horizontal control words from its own 512-word program memory, with two vector
MACs, a 40-bit vector ALU, switching and packing networks, two address
generators and two-port X and Y data memories that the input stream fills in
ping-pong halves. A 64-tap FIR runs at 32 cycles per output sample on every
core.

![Placed layout at four cores: memory rows along the long edges, pin windows at the middle](runs/place-gated.png)

The design is described in [the specification](doc/spec.rst), what is seen at
its ports in [the interface specification](doc/interface.rst), and the review
of the plan with the run that covers each finding in
[the design review](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst), and the tools that run each step in
[tools/](tools/README.rst).

## Targets and results

Layout figures are at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold, with 5% OCV and the specification's uncertainties. "Work tree
on X" means that commit with the RTL and flow then being written, as each run
record says.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| FIR throughput | at most 32 cycles per output sample | 32.0 on every core | sign-off bench, run workload | 58f9e51 |
| Core clock, setup | 130 MHz (7.692 ns) | +0.277 ns, routed, sign-off's extraction | route-4-cores | work tree on 9ccc6e8 |
| Hold | met at the fast corner | +0.034 ns, routed | route-4-cores | as above |
| Stream clock | 54 MHz | met, routed | route-4-cores | as above |
| Cell count | about 100,000 | 77,459 cells and 12 memories at four cores | place-gated | work tree on 9ccc6e8 |
| Utilization | 62% at the start | 58.9% at the floorplan, 60.4% placed (open) | place-gated | as above |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | route-4-cores | as above |
| Static IR drop | 3% per rail | not run | | |
| Idle power | at most 15% of full load | not run | | |
| Partial-load power | at most 40% of full load | not run | | |
| Sign-off | SIGNOFF PASS | not run in full; slack, electrical, crossings, placement, macros, grid, routing, antenna and clocks pass | route-4-cores | work tree on 9ccc6e8 |

## Status

Closed: the whole RTL at four cores passes its testbench and the mutant check
in sign-off, the core count is chosen from measured cell counts, and the
design is placed on the planned floorplan with scan flops and clock gates,
within 5% of the core clock period (WNS -0.128 ns, run place-gated).
The clock tree, with the memories clocked early, and routing to a GDS have
been run once, and sign-off's slack, electrical, crossing, placement, grid,
routing, antenna and clock checks pass on that layout.

Open: utilization, which the memory rows hold below 62% now that the clock
gates have removed the enable multiplexers (signoff/pending); a full sign-off
run, with DRC, LVS, IR drop and power; the idle and partial-load power ratios;
clock gates on the router and bus slices, which the idle target is expected to
need; CI through routing with the equivalence proof; coverage. The design is
not signed off.

## Test

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test, sign-off's lock, design, bench and mutant
checks, the flow at full size through placement, the placement check (and its
failing case), and sign-off's early run on the placed layout.

The project needs the `signoff` command (the sign-off checks), OpenROAD,
OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK,
Verilator, Python 3 and gcc, and the synthesis and layout tools named in
[tools/](tools/README.rst). `make -C model vectors` regenerates the
testbench vectors from the test cases.
