Runs
====

Each run below decided something, and its record gives the cause, the figures
and what was left unchecked. Setup figures are at the slow corner and hold
figures at the fast corner, with 5% OCV and the specification's uncertainty.
The routed run's figures are sign-off's, the others the flow's. The area is the
die's, and in brackets that of the standard cells at the end of the run's last
stage.

===============  =========  ==========  =========  ========  ======  ========  ===  =============
Run              Commit     Reached     WNS (ns)   TNS (ns)  Hold    Overflow  DRC  Area (mm2)
===============  =========  ==========  =========  ========  ======  ========  ===  =============
synth-3-cores    26cbab9 +  synthesis   +0.08 est  --        --      --        --   (1.011)
place-3-cores    26cbab9 +  placement   +0.013     0         --      --        --   4.909 (1.185)
place-4-cores    26cbab9 +  placement   -0.100     -9.54     --      --        --   5.397 (1.550)
grid-metal5      9ccc6e8 +  placement   +0.010     0         --      --        --   5.361 (1.524)
place-gated      9ccc6e8 +  placement   -0.128     -0.229    --      --        --   5.379 (1.400)
cts-4-cores      9ccc6e8 +  clock tree  +0.228     0         +0.100  --        --   5.379 (1.434)
route-4-cores    9ccc6e8 +  GDS         +0.277     0         +0.034  0         0    5.379 (1.450)
signoff-4-cores  508004c    sign-off    +0.343     0         +0.057  0         2    5.379 (1.451)
power-gated      1bf1233    GDS         +0.409     0         +0.054  0         0    5.379
signoff-gated    1bf1233    sign-off    +0.414     0         +0.027  0         0    5.379 (1.434)
signoff-frozen   3546986    sign-off    +0.224     0         +0.053  0         0    5.379 (1.428)
floorplan-62     24b45b1    GDS         +0.174     0         +0.077  0         0    5.085 (1.431)
floorplan-62     2e87f84    GDS         +0.471     0         +0.077  0         0    5.085 (1.427)
closure-1        2e87f84    sign-off    +0.442     0         +0.041  0         0    5.085 (1.427)
release-1.0      c33fc97    release     +0.442     0         +0.041  0         0    5.085 (1.427)
density-trial    c33fc97 +  GDS         --         --        --      --        --   5.085
density-1        88757bd    GDS, parts  +0.442     0         +0.041  0         1    5.085 (1.427)
release-1.1      88757bd    sign-off    +0.442     0         +0.041  0         1    5.085 (1.427)
eco1             6f6a345 +  GDS         +0.346 f   0         +0.036  0         0    5.085
release-1.2      2b3b6df    sign-off    +0.441     0         +0.042  0         1    5.085 (1.428)
release-2.0      547df17    sign-off    +0.408     0         +0.076  0         1    5.085 (1.459)
release-2.1      fb92ada +  sign-off    +0.294     0         +0.077  0         1    5.085 (1.459)
release-3.0      4737cc4    sign-off    +0.320     0         +0.087  0         1    5.085 (1.481)
release-3.1      5edda76    sign-off    +0.309     0         +0.090  0         1    5.085 (1.479)
===============  =========  ==========  =========  ========  ======  ========  ===  =============

"26cbab9 +" and "9ccc6e8 +" are those commits with the work tree's
uncommitted RTL and flow, "fb92ada +" that commit with the work tree's
uncommitted checks, which the layout does not read, "c33fc97 +" that commit with other fill rules, and "est" is synthesis's estimate of the layout.
From signoff-4-cores on, every run but density-trial and eco1 is of a commit as it stands. The DRC column counts the router's markers up to
route-4-cores and the kit's DRC deck's markers in the sign-off runs; from
density-1 on the deck includes the density rules, whose one marker is TM2.c.
"GDS, parts" is a GDS with sign-off's drc, lvs, timing and layout checks run
on it apart. "6f6a345 +" is that commit with the run record's first
insertion, and "f" marks the figures of the ECO stage's own extraction.
Release-1.2's ``make signoff`` ran on 46e67a3, which differs from 2b3b6df
only in the rows that it added to runs/signoff.csv. The
power-gated figures are the flow's own.
From grid-metal5 on, the runs are at four cores; place-gated and later use
the RTL with explicit clock gates.

Records
-------

- ``synth-3-cores.rst``: cell counts by core at three cores, the proposal of
  four cores, and why no clock gates are inferred.
- ``place-3-cores.rst``: at three cores the memory rows need a longer core
  than 62% gives, so the outline drops to 51.5%.
- ``place-4-cores.rst``: four cores at 62%, with the chains, the placement
  check, its failing case and the worst paths by unit.
- ``grid-metal5.rst``: why the grid generator stopped on the Metal5 straps
  over the logic, and the grid as planned.
- ``place-gated.rst``: the gated RTL at four cores, whose smaller netlist
  leaves the outline at 59% and fails the placement check's utilization.
- ``cts-4-cores.rst``: the clock tree and the memories' early clock.
- ``route-4-cores.rst``: global route overflow and placement density, the
  detailed route, fill, and sign-off's slack and electrical checks.
- ``signoff-4-cores.rst``: the first full sign-off, whose only layout miss
  was two NW.b1 markers where fill cells came 2.03 um from a memory.
- ``power-gated.rst``: idle power at 0.276 of full load, the gating of the
  data registers outside the cores that took it to 0.141, and two clock tree
  trials that were not kept.
- ``signoff-gated.rst``: the second full sign-off, clean on DRC, and the RTL
  check that stopped on the FIFO's unpacked array.
- ``signoff-frozen.rst``: the full sign-off of the frozen RTL.
- ``floorplan-62.rst``: the outline at 62% with 6 um channels and a 112 um
  pin window, which meets the die area limit.
- ``closure-1.rst``: the full sign-off of the 62% floorplan, clean but for the
  recorded figures, the power at both corners, and the post-route ECO stage.
- ``release-1.0.rst``: ``make signoff`` from a clean checkout with the figures
  recorded, then the ``--release`` run.
- ``density-trial.rst``: smaller fill shapes pass every metal density rule of
  the kit; Activ fill is still missing.
- ``density-1.rst``: the smaller fill shapes, the wider fill cells and Activ
  fill in the flow; every density rule of the kit passes but TopMetal2's,
  which is the chip's.
- ``release-1.1.rst``: ``make signoff`` from a clean checkout with the density
  rules on, SIGNOFF OPEN with TopMetal2's density rule as the one open item.
- ``eco1.rst``: ECO 1 on release 1.1's routed database; the first insertion,
  which loaded the program counter flops with long wires and moved a release
  flop in its repair, and the isolation buffers that left nothing to repair.
- ``release-1.2.rst``: ``make signoff`` from a clean checkout, release 1.1
  again and ECO 1 with its own sign-off, then the ``--release`` run on ECO 1,
  and the kit's extra DRC rules on its GDS: a first run whose largest part ran
  past sign-off's time-out, and a second with six hours allowed, which found
  no marker.
- ``release-2.0.rst``: ``make signoff`` from a clean checkout of the RTL with
  the program counter, with release 1.1's outline held and 72 spare groups:
  SIGNOFF OPEN with TM2.c, the three checks that the spare flops failed and
  their fix, the LEF against release 1.1's, the electromigration of the grid,
  the timing group run twice, and why the typical and fast setup figures of
  release 1.1 differed between two records.
- ``release-2.1.rst``: ECO 2, the saturation flag from 28 spare cells on
  release 2.0's routed database: the nets found by function, the timing cost
  of the taps, sign-off with [frozen] and the ``--release`` run, the project's
  checks with the list of used spares, the base layers and the LEF against
  release 2.0's, the idle power miss, why release 2.0's idle ratio rose, and
  the model's START_PC fix.
- ``release-3.0.rst``: ``make signoff`` from a clean checkout of release 3.0's
  RTL on release 1.1's outline: SIGNOFF OPEN with TM2.c, the floorplan's
  utilization over 62% and why the outline stays, the memory input check, the
  power ratios, the LEF against release 1.1's, and the release bars.
- ``release-3.1.rst``: ``make signoff`` from a clean checkout of release 3.1's
  RTL, which mends the status word of a status and halt write: the bench run
  that fails before the mend, SIGNOFF OPEN with TM2.c, the utilization at the
  floorplan, the idle power's rise and where it sits, the LEF against release
  1.1's, and the release bars.
