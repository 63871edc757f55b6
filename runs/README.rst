Runs
====

Each run below decided something, and its record gives the cause, the figures
and what was left unchecked. Figures are at the slow corner with 5% OCV and
the specification's uncertainty. No run has reached the clock tree yet, so
hold, routing overflow and DRC have no figure. The area is the die's, and in
brackets that of the standard cells after placement.

=============  ===========  =========  =========  ========  ====  ========  ===  =====================
Run            Commit       Reached    WNS (ns)   TNS (ns)  Hold  Overflow  DRC  Area (mm2)
=============  ===========  =========  =========  ========  ====  ========  ===  =====================
synth-3-cores  26cbab9 +    synthesis  +0.08 est  --        --    --        --   (1.011)
place-3-cores  26cbab9 +    placement  +0.013     0         --    --        --   4.909 (1.185)
place-4-cores  26cbab9 +    placement  -0.100     -9.54     --    --        --   5.397 (1.550)
=============  ===========  =========  =========  ========  ====  ========  ===  =====================

"26cbab9 +" is that commit with the work tree's uncommitted RTL and flow, and
"est" is synthesis's estimate of the layout.

Records
-------

- ``synth-3-cores.rst``: cell counts by core at three cores, the proposal of
  four cores, and why no clock gates are inferred.
- ``place-3-cores.rst``: at three cores the memory rows need a longer core
  than 62% gives, so the outline drops to 51.5%.
- ``place-4-cores.rst``: four cores at 62%, with the chains, the placement
  check, its failing case and the worst paths by unit.
