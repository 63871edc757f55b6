Fluorite-DSP design review
==========================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Cases R1 to R9
come from the review of the plan. Cases S1 to S5 come from the review of the
revised halt, half and reset rules. Each row gives the failing case in brief,
its severity, the fix that the specification now describes, and the testbench
run (``+test=NAME``) or check that covers it.

The same review recomputed several budgets and found them sound: the FIR at 32
cycles per sample, the memory read path with the early memory clock, the
accumulate loop at about 4.6 ns, the port budgets, a packet bus slice at about
2 ns, the macro areas and the 5.09 mm2 core, and the cell count at four cores
against the sign-off capacity.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``core_rst_n`` every core is halted and its root clock gate is off.
       The first program packet meets a loader with no clock, the FIFO fills,
       ``s_axis_tready`` stays low, and the run bit can't be written either. A
       broadcast to halted cores blocks the input the same way.
     - high
     - An ungated branch in each core clocks the loader and skid buffer, the half
       states, the control registers with run and halt, port B of X and Y and
       the read side of the output queue. The program memory has its own gate,
       open while the core runs or a program write is pending.
     - startup
   * - R2
     - A core stalled on an empty half is halted. The frozen words never
       complete, ``sb_halted`` never rises, and the next program packet is
       dropped as a write to a running core. A program sent right behind a halt
       packet reaches the core before the drain ends and is dropped as well.
     - high
     - A halt stops the pipeline in place at once, stalled or not (see S1), and
       ``sb_halted`` rises the next cycle. A configuration item for a core with a
       halt pending waits until the core has halted.
     - halts
   * - R3
     - ``core_rst_n`` alone falls just before a ``stream_clk`` edge that carries
       a tlast word. ``s_axis_tready`` drops outside its budget, the source and
       the packet tracker disagree on whether the word was taken, and a data
       word can be obeyed as a header. ``stream_rst_n`` alone clears the bus
       slices in mid-cycle while the loaders run on, and a skid buffer can catch
       a word with some address bits cleared.
     - high
     - Each reset is asserted asynchronously only in its own domain. The other
       domain sees it as a synchronous flush at its own clock edge, where tready,
       pointers, router state, slices and tracker clear together. The FIFO
       flush is a handshake (see S4).
     - core_reset, stream_reset, crossing check in sign-off
   * - R4
     - With one result packet per input half (256 words, one push every 64
       cycles) the merge waits 16,384 cycles on one core while the others fill
       their queues and stall, about 90 cycles per sample against 32. An open
       packet that spans an input half can deadlock the cluster with
       ``s_axis_tready`` low for good.
     - high
     - A result packet is at most 16 words, and a push that fills 16 words closes
       it. The merge starts a packet only when its end mark is in the queue. A
       halt closes an open packet, marked truncated.
     - workload (throughput figure), backpressure, units (auto-close)
   * - R5
     - A stall froze only the data memories' enables. The program memory read
       on, one word was lost and the next one ran twice, and a FIR dropped one
       MAC and repeated another.
     - medium
     - Each stall also drops the program memory's enable to hold its output.
       The stall is computed a cycle ahead from registered state.
     - stalls
   * - R6
     - Core columns are 1503 um wide and core 1's two north macros need 1510 um
       with a channel. The middle of the north edge lies on a macro. The 37
       stream pins have no way in, and the FIFO can't sit at the edge.
     - medium
     - A window of at least 100 um is kept free of macros at the middle of both
       long edges. Macro positions are computed from the macros' lengths, the
       windows and the channels, with P1 west and Y1 east of the north window.
     - placement check, sign-off (placement and routing)
   * - R7
     - At four cores the columns are 1296 um wide. X and Y side by side need
       1411 um and a program and a data memory 1510 um. A core's memories
       can't stay under its own column, and widening the columns drops
       utilization to 52%.
     - medium
     - At four cores the memories are placed by data flow, and the macro
       script never divides the width by ``NUM_CORES``. The extra register
       stage from a straddling memory's capture register to E1 is not built:
       after placement at four cores that path has 0.3 ns to spare, and a stage
       would change every latency. It is added to all cores if routed timing
       fails there.
     - placement run place-4-cores (four cores chosen), placement check,
       sign-off timing after routing
   * - R8
     - Partial over full load is never below a / N, with a the search core's
       power relative to a FIR core. At two cores and a likely a of 0.6 to 0.8
       the 40% target leaves almost nothing for shared power.
     - medium
     - Two cores are chosen only if the partial case measures under 40% at two.
       Four cores were built. The routed layout measures partial load at 0.291
       and idle at 0.142 of full load, the latter only after the data
       registers outside the cores were gated.
     - partial, idle, ``make power-ratios`` (run records power-gated and
       signoff-frozen)
   * - R9
     - The plan gave every memory input negative setup. The enables need 0.3 to
       1.0 ns of setup, and data needs about 1.0 ns of hold at the slow corner.
       Neither fails with a registered stall, but hold repair needs room.
     - low
     - The specification states both. The stall and the enables reach the
       memories from registers, and the band at each macro's pin edge keeps room
       for delay cells.
     - sign-off timing at both corners
   * - S1
     - A halt during a stall discarded the stalled word and the words behind it
       and restarted from the kept PC, which repeated work and lost loop passes.
     - high
     - Every halt freezes all stages in place, and run resumes from there. Only a
       restart discards the words in flight.
     - halts
   * - S2
     - A data packet for a full half of a halted core waited at the router, held
       back the run command behind it, and hung the cluster.
     - high
     - A core held only by ``sb_halt_req`` runs on when it falls, and the packet
       then finds its half released. Data for a full half of a core halted by a
       halt word, a command or reset is dropped up to its tlast with error
       HALTED and a status packet.
     - errors, halts
   * - S3
     - The full flags protected only the halves that the loader fills. A half
       that the core wrote could be loaded at the same time.
     - medium
     - Each half is empty, loading or full. A claim gives an empty half to the
       core, the core reads and writes only full halves, and a release acts at
       stage A after the word's own access.
     - halves
   * - S4
     - A short core reset ended before the stream side had flushed, and stale
       words were read as headers, and a very short pulse could miss the write
       pointer altogether.
     - high
     - The flush is a handshake across a synchronizer in both directions, and
       neither side leaves flush before the other has acknowledged.
     - core_reset, stream_reset, crossing check
   * - S5
     - Waiting for the next input half also held back results that were already
       computed, which could deadlock with a host that waits for them.
     - high
     - A half wait holds only the waiting word and younger ones, and older words
       complete. The specification forbids programs that read an old value
       during a result's latency (the shadow rule), and the reference model
       checks it.
     - halves

Review of the 62% floorplan
---------------------------

The memory arrangement changed once the RTL was frozen: the channels between
memories went from at least 40 um to 6 um, the pin windows from 120 to 112 um,
and the core to 4475.5 x 1118.9 um, so that the outline meets its area limit
(run record floorplan-62). Because that changes the plan, the arrangement was
reviewed again in the same way, apart from its design, working
concrete cases with the specification and the routed layout of run record
closure-1: tracks through the windows against the pins and the registers behind
them, density and congestion in the narrower band, hold at the memories' inputs,
IR drop, and DRC beside the memories. The cases that hold are summed up below
the table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The outline is computed from the netlist at every build, and 1,691 um2
       of cells (27 scan flops) push the core to a 297th row and the die to
       5,119,464 um2, over the limit. The extra register stage that case R7
       left open for a failing routed path would add about 16,000 um2.
     - medium
     - R7 is closed: the routed path has +0.442 ns at the slow corner, so the
       stage is not built. The specification states that the outline is fixed
       with the RTL, and that a change of the RTL that adds cells needs a new
       outline and goal. The outline script still computes the core, so such a
       change fails the die area goal at once.
     - sign-off's goals check, the placement check's utilization
   * - F2
     - Sign-off does not run the kit's density rules on a block, and the
       abstract blocks every layer up to TopMetal1, so the chip can't fill
       inside it. The kit's density deck on the GDS of run record closure-1
       finds Metal2 at 20.6 to 24.0% in all 22 windows of 800 x 800 um (M2Fil.h,
       at least 25%), Metal3 at 24.2 to 25.0% in four windows (M3Fil.h), and
       global densities of 29.3%, 25.5%, 28.8% and 31.0% on Metal1 to Metal4
       and 32.8% on Activ (at least 35%). The flow's fill has one shape size a
       layer, which finds few places between the routes, and there is no Activ
       or GatPoly fill. The 6 um channels are not the cause: a channel is 0.2%
       of a window.
     - high
     - Open in release 1.0; fixed in release 1.1. Metal1 to Metal5 take fill
       shapes from 5 x 5 down to 1 x 1 um at 0.6 um spacing (run record
       density-trial), the rows take the kit's wider fill cells first, whose
       dummy Activ covers 34 to 37% of them, and the die margin and channels
       take Activ fill squares in the top cell. Globally Activ is at 36.2%,
       Metal1 to Metal5 at 36.5 to 52.0%, and every window passes. The
       density rules are on in sign-off. TopMetal2's global density (TM2.c)
       stays the chip's, since the block leaves that layer empty, and is
       listed open with that reason.
     - sign-off's drc check with the density rules (run records density-1,
       release-1.1)
   * - F3
     - The program memory in the north-west corner (P0) is the memory nearest
       the lower bound of the memory clock lead. In the build with a 116 um
       window its lead was 0.189 ns at the clock tree stage and 0.231 ns
       routed, 31 ps above the bound of 0.2 ns. In the built 112 um layout it is
       0.400 ns. A later build could fail the clock check at P0 for a reason
       unrelated to its change.
     - low
     - Fixed in release 1.1: the step that hangs the memory clocks back on the
       tree takes no point whose estimated lead is under 0.3 ns while another
       on its shortlist reaches it, and marks a pin where none does. In the
       current layout every chosen point already had 0.354 ns or more, so the
       tree is the one of release 1.0.
     - clock-check in CI, which fails a build that breaks the bound; the
       clock tree stage's memory clock report
   * - F4
     - The specification's floorplan section said that at most two rail stacks
       stand in a window, that the window groups lie 17.6 to 18.3 um from their
       neighbours, and that the TopMetal1 straps cross the channels and the fill
       fills them. The built layout has three stacks in each window, gaps of
       19.5 to 20.3 um, no supply shape in any channel, and only Metal2 and
       Metal4 fill there.
     - low
     - The specification gives the built figures.
     - run record closure-1
   * - F5
     - The specification put the stream FIFO just below the north pins and a
       flop next to every pin. The FIFO's 0.041 mm2 is 1.75 times the window's
       rows, and the registers behind ``s_axis_tdata`` and ``sb_halt_req`` lie
       up to 540 and 926 um from their pins.
     - low
     - The specification says that the windows hold the port buffers and the
       clock roots, and the FIFO and output merge sit in the band at the
       windows' mouths. Port timing covers it: output setup +2.724 ns, input
       hold +0.064 ns, port skew 0.152 ns on core_clk.
     - sign-off's slack and clocks checks, port-registers
   * - F6
     - The specification worked the memories' data hold at the slow corner,
       where it does not bind. At the fast corner the memory clock lead is only
       0.17 to 0.25 ns, and the worst path, a loader's program word into a
       program memory's data input, has +0.041 ns.
     - low
     - The specification works the budget at the fast corner and names the
       worst path. Hold repair keeps its margin.
     - sign-off's slack check at the fast corner

The cases that hold, with the review's figures from the routed layout:

- Windows: 220 tracks on each of Metal2 and Metal4 between the halos, of which
  the north window's routes use about 35% and the south window's under 13%.
  Each data pin's first buffer lies 9 to 25 um from it. The clock roots sit 133
  um (core_clk) and 9 um (stream_clk) inside their windows.
- Band: the standard cells fill 46.1% of the band's rows, 46.3% of the north
  window's and 7.9% of the south window's, under the placement density of 0.55.
  Global route uses 21% of the tracks, its tightest gcell lies in the band over
  cores 2 and 3, and detailed routing ends with no marker.
- Hold at the memories and the memory clock lead hold, as in F3 and F6.
- IR drop is 0.118% on VDD and 0.125% on VSS. The channels take no supply shape
  from any memory, and each memory is crossed by 18 or 20 TopMetal1 straps.
- DRC: no marker of the main deck, NW.b1 included. Only the two memories'
  n-wells, both on VDD, face each other across a channel. Antennas: none.
- The pins are 0.20 x 0.72 um on Metal2, 10.9 to 11.5 um from the memories'
  outlines, and the abstract carries their antenna data.

Not run in this review: the kit's extra DRC rules, dynamic IR drop and
electromigration.

Review of the spare cells and the program counter
-------------------------------------------------

Release 2.0 adds spare cells to the layout and carries the program counter of
the status word in the RTL. Both plans were reviewed once more by working
concrete cases from the requirements, the specification and the interface
specification alone, without the RTL, the flow or the testbench. The cases
that held: the halt word rules at 40, 23 and 22 (reads 42, 21 or 25, and 20),
a halt word in a delay slot and as the fifth loop word, a halt command during
a halt word's drain, the running one-word loop, the field after reset, the
count of 1,368 spare cells, a group's 147 sites in its 153, the column pitch
of 248.64 um, a cleared spare flop, a ``buf_4`` fix on a long bus hop, and the
grown outline of 4490.88 x 1122.66 um that the held outline replaces.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A metal-only hold fix with one spare delay cell, followed by the
       post-route ECO stage as in a build: that stage adds and resizes cells,
       so the base layers change, and antenna repair may add diodes.
     - high
     - A change after tape-out does not run the ECO stage. It closes timing
       with spares alone, repairs antennas with jumpers only, and its own
       sign-off configuration holds the layout with [frozen]
       ``keep = ["base_layers", ...]`` (specification, section Changes after
       tape-out).
     - ECO 2 (run record release-2.1): no cell added, moved or resized,
       [frozen] base layers passing, 0 antenna violations after routing, and
       the GDS's base layers equal to release 2.0's
   * - V2
     - The held outline with 2,177 um2 more cells than its margin reads 62.04%,
       over the 62% start, and the spares add 0.38% on top.
     - medium
     - The specification gives both counts: 62.04% by the outline script, 61.96%
       by the placement check without the floorplan's tie cells, and 63.9%
       placed and 65.2% final with the spares. Release 3.1's cells read 62.29%
       by the placement check (release 3.0: 62.35%), over the 62% start; the
       die-area limit keeps the outline, and the miss stands in
       signoff/pending.
     - placement check (run records release-2.0, release-3.0 and release-3.1)
   * - V3
     - One tie cell drives a group's 40 inputs, against the kit's default
       fanout limit of 8.
     - medium
     - The tie net is dont_touch and carries no timing. Sign-off's electrical
       check judges it.
     - sign-off's electrical check (run record release-2.0)
   * - V4
     - The 72 spare flops have unclocked inputs and no chain, while the
       specification said that every flop is on a chain and the final netlist
       equals the RTL.
     - medium
     - The specification names the spares (``spare_LINE_COLUMN_*``) and says how
       each check counts them. The equivalence job reports the spares and fails
       unless the netlist's extra registers are exactly the spare flops. The
       constraint and clock tree checks allow no other unclocked register; both
       had failed on the spare flops in release 2.0's first ``make signoff``.
     - placement check, scan-check, equivalence, constraints, clock-check, each
       with a failing case; sign-off's constrained check
   * - V5
     - A new enable bit in core 2's sequencer built from a spare flop: which
       clock branch, no enable pin, a new sink on a leaf, full scan.
     - medium
     - The specification gives the branch (the neighbours' gated leaf), the
       multiplexer as enable, the core's reset, stitching into the nearest
       chain, and the checks to run again. The flop is not dont_touch, so the
       final placement check holds its master.
     - ECO 2's four flags (run record release-2.1): each on the free leaf that
       its RTL register's clock gives, the core's reset, stitched into a chain,
       with the scan, clock tree, constraint and hold checks run again
   * - V6
     - ECO 1 done again with spares: every cell needs its own spare, and the
       four merge clusters share the groups along the output merge.
     - medium
     - The specification gives the distances of a one-to-one assignment (AND-OR
       bits a median 293 um and at most 560 um away, buffers at most 412 um) in
       place of counts of nearby groups.
     - analysis in run record release-2.0; ECO 1 itself was not routed with
       spares, and ECO 2's 28 cells were (run record release-2.1), with taps
       of about 200 um that cost R's paths up to 114 ps
   * - V7
     - A core stopped by a halt word at h has h + 1 waiting in F2. The host
       writes new words at h + 1 and h + 2 and runs it: the table said only
       "unchanged", not which version of each word runs.
     - medium
     - The interface specification says that the write reaches h + 2 and
       later words, and that h + 1 runs as it was read.
     - status_pc (program write behind a halt word)
   * - V8
     - A restart commanded while ``sb_halt_req`` is high, then START_PC written
       again before the release: which START_PC the field shows and the core
       starts from.
     - medium
     - START_PC is taken when the restart's CMD write acts. A later write
       changes neither the field nor the start.
     - status_pc (START_PC written while held)
   * - V9
     - A halt word at 511 reads h + 2 = 513, which has no meaning in nine bits.
     - medium
     - Fetch wraps from 511 to 0, so the field reads 1 and a run goes on from 0.
     - status_pc (halt word at 511)
   * - V10
     - Status and halt in one CMD write: the running bit and the field could
       come from different cycles.
     - low
     - Every field of one status word is taken in the same cycle, after the
       halt has acted.
     - status_pc (status and halt in one command)
   * - V11
     - A bus-wide hold fix at a data memory's edge: the 2 or 3 facing groups
       hold 4 to 6 delay cells, one a bit at the fast corner.
     - low
     - The specification says that a change of more than a few dozen cells in
       one spot needs new base layers.
     - specification, section Spare cells
   * - V12
     - The inner lines' places are not given exactly enough to recompute.
     - low
     - The placement check holds every group within a quarter pitch of its
       column and counts the groups of each region and line.
     - placement check
   * - V13
     - status_pc left out rows of the table: the fifth loop word and a halt
       word as the body of a one-word loop.
     - low
     - The interface specification works the one-word loop case (b, b + 1 on
       the second-to-last pass, b + 2 on the last).
     - status_pc (fifth loop word, halt word as a loop body)

Review of ECO 2
---------------

ECO 2 was reviewed while its stage was being written, by working cases from
the requirements, the specification, the interface specification and the RTL
through the change's scripts and its layout, with timing runs, a simulation of
the chosen nets over values on and just past every limit, and a trace of the
scan chains. The cases that held: SAT from cycle n + 1 after a clamping pack in
cycle n; a pack held in W by a full queue, a halt or a program write setting
SAT only as the core moves on; a restart discarding a pack without setting it;
a clamp and a clear at one edge leaving it set; ``core_rst_n`` clearing it
through the core's synchronized reset, with no pack possible before a run; one
core's clamp reaching no other core's bit; the spare cells' logic equal to the
function net by net in every core, the complement through the multiplexer
included; the hold-term search; the need for a free clock leaf, since a gated
one would lose a clear errors sent to a halted core; and hold at the fast
corner, scan shift into and out of the flags included.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 36 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Setup at the slow corner falls under release 2.0's +0.408 ns: each tap
       adds about 200 um of wire to a fit decision's net, which slows R's own
       paths, most where slot 1's complement comes from a ``nor2_2``.
     - high
     - The stage takes, for each slot, the net with the most slack, and times
       the change after routing. No spare can shorten the taps, so the target
       is not met, and the run record names the path and the reason.
     - not met: run record release-2.1
   * - W2
     - Core 1's flag took its reset from a net that then had nine loads,
       against the kit's limit of eight.
     - high
     - Reset and scan enable come from the nearest flop whose net has room.
     - sign-off's electrical check (run record release-2.1)
   * - W3
     - The stage had no timing or limit check after the change.
     - medium
     - A session of its own times the changed database in both modes at both
       corners and fails on any failing endpoint or limit.
     - ECO 2 stage report (run record release-2.1)
   * - W4
     - The equivalence proof had run on an earlier netlist of the change.
     - medium
     - ``make signoff`` proves the handed-over netlist against the patched RTL,
       and runs its failing case against release 2.0's RTL.
     - eco2-equivalence (run record release-2.1); the failing case ended
       undecided, a listed miss
   * - W5
     - The net search ranked equal nets by fanout alone, could take a delay
       cell's output, and its random states hit the limits rarely.
     - medium
     - Delay cells are left out, half of the states round onto a limit or one
       past it, and the stage chooses among the nets by slack. A wrong net
       fails the equivalence proof.
     - eco2-equivalence
   * - W6
     - The four flags are clocked in every cycle while the cores are halted,
       against an idle margin of about 50 uW at the typical corner.
     - medium
     - The power ratios run on ECO 2's layout.
     - eco2-power-ratios (run record release-2.1)
   * - W7
     - Four scan chains grow by one flop, so test programs made for release
       2.0 no longer fit.
     - medium
     - The integration and release notes give the new chain lengths and the
       flags' places.
     - eco2-scan-check; integration notes, section Release 2.1
   * - W8
     - The four-state reset check and the port register check were not run on
       ECO 2's layout.
     - medium
     - Both run there in ``make signoff``.
     - run record release-2.1
   * - W9
     - The free clock test accepted any clock port, and a flop with no free
       leaf of room took the nearest full one.
     - low
     - Only a ``core_clk`` leaf with fewer than eight sinks is taken, else the
       stage fails.
     - ECO 2 stage
   * - W10
     - Paths into a flag pay on-chip variation on the part of the tree that
       the free leaf does not share with the gated branch, about 0.18 ns.
     - low
     - Budgeted in the flag's own paths.
     - sign-off timing
   * - W11
     - The interface specification did not say that a status packet can show
       SAT before the result packet with the clamped word, that MAC and ALU
       saturation never set it, or what ``stream_rst_n`` alone does.
     - low
     - The interface specification says each.
     - interface specification, section Saturation flag
   * - W12
     - No case holds a clamping pack on a full output queue while a clear
       errors command arrives.
     - low
     - A step of the saturation case.
     - saturation case
   * - W13
     - The flag's output runs 1.0 to 1.4 mm to the status gate on a weak flop.
     - low
     - Within the slew and capacitance limits, with the status path's slack
       over 3 ns.
     - sign-off's electrical check
   * - W14
     - The specification described an earlier state of the stage.
     - low
     - Section ECO 2 follows the stage.
     - specification, section ECO 2
