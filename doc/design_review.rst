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
