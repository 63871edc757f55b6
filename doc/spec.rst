Fluorite-DSP specification
==========================

Fluorite-DSP is a cluster of ``NUM_CORES`` identical media DSP cores for a
handheld radio and camera SoC. Each core is a horizontally microcoded machine
with two vector MACs, a vector ALU, switching and packing networks, two address
generators and its own program and data memories. Packets arrive on one 32-bit
AXI4-Stream input on ``stream_clk`` (54 MHz). Their headers send them to the
cores' data memories, program memories and control registers. Results and status
leave on one 32-bit AXI4-Stream output on ``core_clk`` (130 MHz). The cluster is
delivered as one signed-off hard macro in IHP SG13G2.

The cores run voice and channel coding at the baseband sample rate, and motion
search and transforms for the video path. The host gives each core one channel
or one slice of a frame and feeds it through the two halves of its data
memories, so that loading and computing overlap. The datapath follows the MDSP
core of "Design and Implementation of a DSP Chip for Portable Multimedia
Applications" (section III, Figs. 3 to 8). The way the work is shared between
cores follows "On Implementation of MPEG-2 like Real-Time Parallel Media
Applications on MDSP SoC Cradle Architecture" (sections 3 and 4.3).

What is seen at the ports is given in the interface specification (Fluorite-DSP
interface): ports, resets, packets, half states, registers, the control word,
the latencies and the outcome of each conflict. This document describes the
design behind it and does not repeat those tables. The failing cases found when
the plan was reviewed, with the fix and the run that covers each, are in the
design review (Fluorite-DSP design review).

Cluster
-------

The block is one flat level, ``fluorite``, with top module ``fluorite``. At
about 100,000 cells it fits one sign-off run, and a flat level needs no timing,
IR-drop or clock-latency budget across a partition edge. The RTL hierarchy is
kept through synthesis so that the floorplan scripts can find each core's cells
by instance name.

The parameter ``NUM_CORES`` on ``fluorite`` sets the size. Three cores are
planned, and two to four are allowed. The value is chosen by trial synthesis,
from the cell count against the sign-off capacity (about 150,000 cells at 130
nm) and from the partial-load power at two cores (section Power). The chosen
value and the cell counts of the trial synthesis are recorded in the run
records.

The targets below are the specification's and stand in the sign-off limits.

==================  ==========================================================================
Target              Value
==================  ==========================================================================
Core clock          ``core_clk`` 130 MHz (7.692 ns), setup uncertainty 0.23 ns
Stream clock        ``stream_clk`` 54 MHz (18.518 ns), asynchronous to ``core_clk``, setup
                    uncertainty 0.5 ns
Hold uncertainty    0.05 ns on both clocks
Corners             slow (1.08 V, 125 C) with 5% OCV for setup and hold, fast for hold
Modes               ``func``, and ``shift`` (scan shift, both clock ports at 25 MHz)
Throughput          64-tap FIR at 32 cycles per output sample on each core
Outline             4:1 rectangle, long edges north and south, 62% starting utilization
Layers              signals on Metal1 to Metal5, supply grid on Metal5 and TopMetal1,
                    TopMetal2 left to the chip
Static IR drop      3% per rail
Idle power          at most 15% of full-load standard-cell power
Partial-load power  at most 40% of full-load standard-cell power
==================  ==========================================================================

The core
--------

Each core is one instance of ``dsp_core``, with ``CORE_INDEX`` giving its index.

Units
~~~~~

=================  ==================  ===============================================================
Unit               Module              Function
=================  ==================  ===============================================================
Sequencer          ``sequencer``       PC and fetch, four-deep loop stack, halt, run and restart,
                                       stall control
Program memory     ``sram_512x64``     512 control words of 64 bits, read by fetch, written by
                                       program packets while the core is halted
Address            ``agu`` (X and Y)   four 9-bit address registers each, with start, step, jump
generators                             and length or mask, for linear, modulo and bit-reversed order
Data memories      ``sram_512x32_2p``  X and Y, 512 words of 32 bits in two halves each. Port A is
                   (X and Y)           the core's (read or write), port B the loader's (write only)
Loader             ``loader``          skid buffer on the packet bus, writes data items through port
                                       B, writes program words and registers, keeps the half states
Operand registers  ``operand_regs``    X0, X1, Y0, Y1, loaded straight from the memory outputs
Switching network  ``switch_net``      the 16 operand patterns into the multipliers, and the delay
                                       register D
Vector MACs        ``vmac`` (two)      one 16x16 or two 8x8 products, signed or unsigned, Q15 shift,
                                       operand isolation. Accumulators A0, A1 (MAC0) and A2, A3
                                       (MAC1) of 40 bits
Vector ALU         ``valu``            lane add and subtract with wraparound or saturation, min, max,
                                       absolute difference, and the second-stage SAD adder
Packing network    ``pack_net``        rounding right shift, saturation, packing into R
Output queue       ``emit_queue``      16 result words with end marks
Control registers  ``core_regs``       CMD, START_PC, MODE and the AGU registers, run and halt
                                       state, error flags, pending status packet
=================  ==================  ===============================================================

Pipeline
~~~~~~~~

A word passes eight stages, one a cycle. Each field of the control word acts in
the stage of its unit.

=====  ===========================================================================================
Stage  Work
=====  ===========================================================================================
F1     The PC addresses the program memory. The next PC is the body start of the innermost loop
       when the PC is that loop's end word and passes remain, and PC + 1 otherwise.
F2     The program memory reads, and the control word register at the macro's pins captures it.
D      Decode into registered unit enables, which drive the unit clock gates, and into AGU
       operations. A loop word is pushed onto the loop stack here, and the stalls for the next
       cycle are computed here.
A      Each AGU register in use addresses port A and then updates. Claims and releases act, and
       a write word writes R.
M      The data memories are read, and the operand registers at the macros' pins capture the
       data. D takes the old X0 whenever X0 is loaded.
E1     Switching network, operand isolation and multiply to a carry-save product. The ALU reads
       its accumulators and computes its first stage.
E2     Accumulate with saturation into A0 to A3, and the ALU's second stage (saturation,
       min and max select, sum of four absolute byte differences).
W      The packing network writes R, and a push puts R into the output queue.
=====  ===========================================================================================

A loop word is recognised in D, two cycles after it was fetched. By then the
word after it has been fetched, which is why that word runs once before the
body, and the body's first word is being fetched in the same cycle. The loop end
is compared with the fetch PC in F1. A taken loop end therefore costs no cycle,
and even a one-word body is caught on its first fetch (interface specification,
section Loops).

Accumulate loop
~~~~~~~~~~~~~~~

A MAC that depends on the previous word's MAC issues back to back. The multiply
ends in E1 as a carry-save pair, and E2 needs only a 3:2 compression into the
40-bit accumulator, one 40-bit carry-lookahead add and the saturation select.
The estimate is about 0.5 ns for the compression, 1.5 to 2 ns for the add, about
1 ns for overflow detection and the clamp, and about 0.6 ns for the lane and
operation selects. With clock-to-output and setup the loop is about 4.6 ns, well
inside the 7.46 ns left of the period after setup uncertainty. The loop closes
on the accumulator register itself. The next word's E2 uses the new value
without a bypass, and the distance from MAC to MAC is one.

Each address generator also updates every cycle. A 9-bit add with the modulo
correction or the reversed-carry add is about 2.5 ns. The selected register
reaches port A's address pins through a 4:1 select, and those pins have negative
setup.

Exposed pipeline
~~~~~~~~~~~~~~~~

There are no interlocks between words. The program keeps each result away from
its users by at least the distance in the interface specification, section
Pipeline and latencies. Stalls can only stretch the time between two words in
different stages, never shorten it, because a half wait lets the older words run
on while the younger ones wait. A program that reads a register while a write to
it is still in flight would see the old or the new value depending on stalls.
The shadow rule therefore forbids any program that relies on reading an old
value inside a result's distance, and the reference model rejects such programs.

Stalls
~~~~~~

Two conditions stop words. Both are computed one cycle ahead, from the half
states, the queue's fill level and the registered decode of the words in flight,
so the stall reaches the stage registers and the memory enables straight from a
flop.

A half wait is raised for a word at A whose access or claim needs a half that is
not full yet. That word and the younger words (D, F2 and F1) hold. The program
memory's enable is dropped to keep the word in F2 at its output, and no word is
lost or fetched twice (design review, case R5). The older words in M, E1, E2 and
W go on and complete, and bubbles enter M behind them. Results that are already
computed can therefore leave the core while it waits for its next input half,
which a host may hold back until it has seen those results (case S5).

A queue-full stall is raised when the word entering W pushes into a full queue.
It holds every stage, including the program memory's output, until a word has
left the queue. The pushing word is the oldest in flight, and nothing could
complete past it anyway.

Halt, run and restart
~~~~~~~~~~~~~~~~~~~~~

A halt from ``sb_halt_req`` or the CMD halt bit freezes the core in place. The
root clock gate closes and the core's memory ports are deselected. Each word in
flight keeps its stage, including a word that waits for a half or for the queue.
``sb_halted`` rises the next cycle. The status request of a CMD write reaches
the output queue a cycle after the write, so that the status word shows what a
halt or run in the same write has done, ``sb_halted`` included. Run opens the gate again, and the pipeline
goes on as if it had not stopped, with any stall judged afresh. Because nothing
is discarded, a halt can come at any point of a loop without losing or repeating
a pass (design review, case S1). A halt word differs only in where it stops. The
words behind it are held in F1 and F2 while it and the older words drain, and
the core stops once the halt word has completed W.

Only a restart throws words away. It empties the pipeline, clears the loop stack
and sets the PC and the address registers to their start values before the core
runs.

While a core is halted its loader, half states, control registers and the read
side of its output queue stay clocked. The core can then be loaded, configured,
asked for status and drained. The outcomes of configuration items, data for
full halves and run commands while halted are in the interface specification,
sections Program and control packets, Data memory halves and Halt and run.

Example: 64-tap FIR
~~~~~~~~~~~~~~~~~~~

The FIR workload shows how a core keeps both MACs busy in each cycle. An
output is y[n] = h[0] x[n] + h[1] x[n-1] + ... + h[63] x[n-63]. It needs 64
products, and two MACs give one output per 32 cycles when no cycle is lost.

Samples are stored two to a word with the earlier one in bits 15:0. X word w
holds x[2w] and x[2w+1]. The 64 Q15 coefficients fill words 0 to 31 of half Y0,
with h[2j] in bits 15:0 of word j. The core does not release Y0.

MAC0 computes y[2p] and MAC1 computes y[2p+1], where X word p holds x[2p] and
x[2p+1]. In each cycle both MACs take the same coefficient (a broadcast) with
samples one apart. For an even tap 2j both samples are in word p-j, the aligned
case (switch pattern 2). For an odd tap 2j+1, MAC0 needs x[2p-2j-1] in the high
half of word p-j-1 and MAC1 needs x[2p-2j] in the low half of word p-j. Word p-j
was in X0 just before word p-j-1 was loaded and now sits in the delay register,
the straddled case (pattern 5). Each X word from p down to p-32 is read once per
pair and each coefficient word once, 33 and 32 reads in 64 cycles.

The 64 words that run for one output pair are built from six program words.

=========  ========  =====  ===============  =======  =====================  ==================
Word       Runs      Tap    MACs             Pattern  X register 0           Y register 0
=========  ========  =====  ===============  =======  =====================  ==================
``head0``  once      0      load             2        read word p, step      read word 0, step
``head1``  once      1      add              5        read word p-1, step
``even``   30 times  2j     add              2                               read word j, step
``odd``    30 times  2j+1   add              5        read word p-j-1, step
``tail0``  once      62     add              2                               read word 31, step
``tail1``  once      63     add, pack, push  5        read word p-32, jump
=========  ========  =====  ===============  =======  =====================  ==================

X register 0 is linear with step -1 and jump +33. The 32 steps and the jump
of one pair move it on by one word, and its addresses wrap modulo 512 around
both halves of X. Y register 0 is modulo with start 0, length 32 and step 1. The
word ``tail1`` packs {A2, A0} to 16 bits with a shift of 15 and pushes R, which
then holds y[2p] in bits 15:0 and y[2p+1] in bits 31:16, the same format as the
input.
MODE is zero (signed 16x16 products, no Q15 shift, signed packing). The sum of
64 products of two Q15 values stays within 2^36, well inside the 40-bit
accumulators.

For pair p = 3 of X0 (outputs y[6] and y[7]) the first four cycles and the last
two run as follows. Negative sample indices belong to the previous block, which
the circular buffer keeps at the top of X1.

=====  ===============  ====================  ======  ================  ========  ========
Cycle  Word             X0                    D       Y0                MAC0      MAC1
=====  ===============  ====================  ======  ================  ========  ========
0      ``head0``        X[3] (x7, x6)                 Y[0] (h1, h0)     x6 h0     x7 h0
1      ``head1``        X[2] (x5, x4)         X[3]    Y[0]              x5 h1     x6 h1
2      ``even``, j = 1  X[2]                  X[3]    Y[1] (h3, h2)     x4 h2     x5 h2
3      ``odd``, j = 1   X[1] (x3, x2)         X[2]    Y[1]              x3 h3     x4 h3
62     ``tail0``        X[484] (x-55, x-56)   X[485]  Y[31] (h63, h62)  x-56 h62  x-55 h62
63     ``tail1``        X[483] (x-57, x-58)   X[484]  Y[31]             x-57 h63  x-56 h63
=====  ===============  ====================  ======  ================  ========  ========

The last products are h[63] x[6-63] and h[63] x[7-63], as they should be.

To repeat pairs without a lost cycle, ``head0`` is a loop word whose two-word
body is ``even`` and ``odd`` with 30 passes, and ``head1`` is its delay word, so
a pair takes 2 + 60 + 2 = 64 cycles. The words ``tail0`` and ``tail1`` of the
first pair then serve as the loop word and delay word of a pair loop whose
six-word body is the next pair. A block of twelve program words therefore runs
n + 1 pairs in exactly 64 (n + 1) cycles.

======  =========  ===========================================================
Offset  Word       Sequencer field
======  =========  ===========================================================
0       ``head0``  loop, body at offsets 2 and 3, 30 passes
1       ``head1``
2       ``even``
3       ``odd``    end of the inner loop
4       ``tail0``  loop, body at offsets 6 to 11, n passes
5       ``tail1``
6       ``head0``  loop, body at offsets 8 and 9, 30 passes
7       ``head1``
8       ``even``
9       ``odd``    end of the inner loop
10      ``tail0``
11      ``tail1``  end of the pair loop
======  =========  ===========================================================

Each half takes two blocks. Block A runs pairs 0 to 31 with n = 31. These pairs
still read the previous block from the other half. Block B runs pairs 32 to 255
with n = 223, and its first word also releases the other half. The last read of
the other half was made by the word before it, and a release acts after the
word's own access, so the loader may refill the other half from then on. An
outer loop, with its loop word and delay word at addresses 0 and 1, has the four
blocks of X0 and X1 as its 48-word body (addresses 2 to 49) and up to 256
passes. Address 49 ends both the pair loop and the outer loop, and address 50
holds a halt word. The deepest nesting is three.

A half is 256 pairs, which take 256 x 64 = 16,384 cycles and give 512 outputs,
so the core spends exactly 32 cycles per output sample. Its 256 result words
leave as 16 packets of 16, closed by the queue's 16-word auto-close, and the
program does not set ``push_last``.

Before the first run the host loads Y0, the last 32 words of X1 with the history
(zeros at the start of a stream) and the first 256 words into X0. The next X1
packet may follow at once. It waits at the router until block B of X0 releases
X1, 2048 cycles into the half, and then takes 257 stream cycles, about 620 core
cycles. At four cores the four packets take about 2,500 core cycles, well
inside the 14,336 cycles between the release and the first read of X1. A waiting
packet holds ``s_axis_tready`` low once the FIFO is full, which delays no core
because each half still arrives in time. The four cores use 4 x 257 words per
126 us, about 15% of the input's 54 Mwords/s, and 4 x 16 x 17 words per 16,384
cycles, about 7% of the output.

Around the cores
----------------

==============  =================  ==============================================================
Unit            Module             Function
==============  =================  ==============================================================
Stream FIFO     ``stream_fifo``    16 words of 33 bits (tdata and tlast), written on stream_clk,
                                   read on core_clk, flush handshake for both resets
Packet router   ``packet_router``  parses headers and passes each body to the cores named by the
                                   mask over the packet bus
Bus slice       ``bus_slice``      register slice with a skid entry, one on the packet bus for each
                                   core column
Output merge    ``output_merge``   takes complete packets from the cores' queues in turn and
                                   drives the output port
==============  =================  ==============================================================

Stream FIFO and resets
~~~~~~~~~~~~~~~~~~~~~~

The stream FIFO sits in the band at the mouth of the north window, under the
stream pins. Its pointers
cross in Gray code through ``sync_2ff``. A round trip of the pointers takes
about two stream cycles of synchronization, one stream and three core cycles of
registers, about five stream cycles in all. The 16 words cover that three times
over, and the rest absorbs the router's pauses at headers and broadcasts.

Each reset is asserted asynchronously only inside its own domain and released
through ``reset_sync``. The other domain learns of it through a flush handshake.
The reset sets a flush request flop in the same domain, which stays set after
the reset has gone. The request crosses through a synchronizer, the other side
flushes at a clock edge of its domain and acknowledges through a synchronizer,
and neither side leaves the flush before the other has acknowledged. The
pointers, ``s_axis_tready``, the router state, the bus slices and the packet
tracker thus clear together at a clock edge and meet their timing. This holds
for a pulse of any length, including one shorter than a clock period of either
domain, and no stale write pointer survives a short reset (design review, case
S4). After ``core_rst_n`` alone the write side discards the rest of the packet
in flight up to its tlast. The next word that the router sees is then a header.
After ``stream_rst_n`` alone the router sends one abort item to every core, and
each loader obeys it as soon as it reaches its input, whatever waits at its
head: its entries empty, its open packet ends and a half that was loading
returns to empty.

The only crossings are the two Gray pointers, the flush requests and
acknowledges, and the two resets. They are listed for the crossing check.

Core reset and the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory samples its enables, address and write data at its clock edge, with
setup and hold times of up to about 1 ns at the slow corner, and its clock
leads the registers by 0.35 to 0.58 ns. A register cleared asynchronously in
that window could make the memory write a word, or part of it, at another
address. The core reset synchronizer therefore also gives a clocked copy of
the reset: two more flops take the output of the first pair, so the copy
asserts and releases at core_clk edges only, on the second or third edge after
``core_rst_n`` falls. The cores, the bus slices, the packet router and the
``sb_halt_req`` register take the clocked copy. The stream FIFO, the output
merge and the ``sb_halted`` and ``sb_error`` registers take the first pair's
output, so the output port is quiet at once.

No register behind a memory input has an asynchronous clear. The loader's
write flags, the core's port A and program memory enables, the program counter
and R clear at a clock edge while the clocked copy is asserted, and the root,
fetch and result clock gates stay open during the reset so that they do. The
loader's address and data registers and the address generators' A-stage
address have no reset, since they matter only with an enable. A write whose
enable was set before the reset thus completes at its own address, and none
starts after it. ``make memory-inputs`` holds the final netlist to this: it
traces every memory input back through logic to its registers and fails on an
asynchronous set or clear that is not tied off.

Packet router and bus
~~~~~~~~~~~~~~~~~~~~~

The router reads the FIFO on core_clk and sends each body over a packet bus that
runs east and west along the middle band to the core columns. The bus has one
register slice for each column, and each loader takes words through a skid
buffer. Valid and ready are registered at both ends of each hop, and no
combinational path runs from one column to another. A hop spans one column,
about 1119 um at four cores, and is estimated at about 1.5 ns with repeaters. A
broadcast moves an item when the skid buffers of all named cores have room.

Output merge
~~~~~~~~~~~~

The output merge sits in the band at the mouth of the south window. Each core's queue hands words to it
from flop to flop, so no combinational path runs from a column to the window. It
takes packets from the cores in turn (round-robin) and starts a packet only when
its end mark is in the queue. A packet thus does not wait on the core that makes
it, and it can be no longer than the queue, 16 words. Longer packets would let
one core hold the output for a whole FIR half of 16,384 cycles while the other
queues fill and their cores stall (design review, case R4). Each queue keeps the
word at its head in a register, and the merge pops one word a cycle from those
registers into a two-entry buffer, issuing a pop only when the buffer is sure to
have room for its word. Words therefore leave at one a cycle while packets wait,
and the next header follows the last word of a packet without a gap. The output
port is a two-entry skid buffer, and ``m_axis_tready`` reaches only the enables
of its two registers.

Memories and timing budget
--------------------------

Each core has one RM_IHPSG13_1P_512x64_c2_bm_bist for its program, behind
``sram_512x64``, and two RM_IHPSG13_2P_512x32_c2_bm_bist for X and Y, behind
``sram_512x32_2p``. Both ports of a data memory are on core_clk.

Read path
~~~~~~~~~

At the slow corner a read takes 6.4 ns (512x64) and 6.6 to 6.7 ns (512x32
two-port) from the clock pin. The 5% late derate makes these 6.7 and 7.0 ns. The
period less setup uncertainty is 7.692 - 0.23 = 7.46 ns, so about 0.4 ns is left
for the wire and the capturing flop's setup at a data memory, and about 0.7 ns
at the program memory. Each memory output therefore goes straight into a
register placed at the macro's pins with no logic in between (the control word
register and the operand registers). The clock pin of each read port (port A and
the program memory) is tapped about 0.5 ns earlier on the clock tree than its
capturing registers, which raises the margin to about 0.9 ns. The clock tree
stage tries several points on the tree for each memory clock pin and takes the
one nearest that lead, but none whose estimated lead is under 0.3 ns while
another on its shortlist reaches it (design review, case F3). The clock check
on the routed layout holds every lead to 0.2 to 0.8 ns at the slow corner.

Memory inputs
~~~~~~~~~~~~~

Address and data have negative setup times and most of a cycle. The enables
(MEN, WEN, REN) need 0.3 to 1.0 ns of setup, and the early clock adds 0.5 ns, so
an enable path has about 7.46 - 0.5 - 1.0 = 5.96 ns from its launching clock.
The stall and the unit enables come from flops through a gate or two, and have
nearly 6 ns to spare.

Hold into the memories binds at the fast corner. There the kit's data hold is
0.34 to 0.40 ns, and the early memory clock, which scales with the tree, leads
the registers by only 0.17 to 0.25 ns, so it adds to the hold that the path must
cover. The launching flop's clock-to-output covers about 0.2 ns, and the rest is
fixed with delay cells close to the pins, so the band along each macro's pin edge
must keep room for them. The worst case in the routed layout is a loader's
program word register, on the program memory's own gate, into that memory's
data input, at +0.041 ns (run record closure-1). At the slow corner the data
hold is about 1.0 ns and the lead about 0.5 ns, and the same paths have 0.16 ns
to spare. The byte masks are
tied high in the wrappers and have no timing. Each memory's DLY pin is tied to 1
and its BIST pins to 0.

Ports
~~~~~

Each port has a flop with no logic between it and its pin, except where the
table of port registers in the integration notes lists a few levels. A buffer
sits next to each pin, in the window's rows, and the flops themselves lie at the
window's mouth in the band. The budget inside the block is the period less the
outside delay and the setup uncertainty.

=====================================================  ==========  =======  ============================
Ports                                                  Clock       Outside  Inside
=====================================================  ==========  =======  ============================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``  stream_clk  7.4 ns   18.518 - 7.4 - 0.5 = 10.6 ns
``s_axis_tready``                                      stream_clk  7.4 ns   10.6 ns
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``  core_clk    3.1 ns   7.692 - 3.1 - 0.23 = 4.36 ns
``m_axis_tready``, ``sb_halt_req``                     core_clk    3.1 ns   4.36 ns
``sb_halted``, ``sb_error``                            core_clk    3.8 ns   7.692 - 3.8 - 0.23 = 3.66 ns
``scan_in``, ``scan_out``                              either      25%      10 ns in shift (40 ns)
=====================================================  ==========  =======  ============================

The sideband outputs leave room for a clock-to-output and the wire from the
south window, and for no logic. ``sb_error`` is the OR of all cores' error
flags, and that OR is placed before its register. The port flops of each
interface are balanced on the clock tree, because sign-off checks the skew at
port registers.

Half ownership
~~~~~~~~~~~~~~

The two ports of a data memory never address the same half in one cycle, and the
macro's behaviour on a collision is not relied on. Each half has one owner at a
time. The loader owns a half that is empty or loading, and writes only into a
half that is loading. The core owns a full half, reads or writes only full
halves, and makes a word that needs any other half wait at A. The loader hands a
half over when its last item is written. The core hands it back by a release,
and takes an empty half by a claim when it needs room for results. A release
acts at A after the word's own access, and the loader's first write into the
released half comes a cycle later at the earliest. A claim of a loading half
waits until the loader has made it full. When a claim and the loader's first
item meet on one empty half in the same cycle, the claim wins and the packet
waits as it would for a full half. The check at A and the loader's write enable
both come from the same registered half states, one cycle ahead.

Floorplan
---------

The core area is the standard-cell area after scan insertion plus the macro
area, divided by the starting utilization of 0.62. The program memory is 784.48
x 191.34 um (0.150 mm2) and a data memory 685.49 x 219.77 um (0.151 mm2). The
plan's estimate for three cores was 100,000 cells of about 18 um2 (1.80 mm2) and
nine memories (3 x 0.150 + 6 x 0.151 = 1.354 mm2), so (1.80 + 1.354) / 0.62 =
5.09 mm2, a 4:1 core of 4510 x 1128 um. The scripts compute the outline from the
synthesized cell area and the macros, never from this estimate.

Trial synthesis gave about 22,200 cells a core and 6,700 outside the cores, so
four cores (95,391 cells) come nearest the planned 100,000 and are built (run
records synth-3-cores and place-4-cores). In the netlist of the frozen RTL the
cells with their scan flops take 1.297 mm2 and the twelve memories 1.806 mm2, so
the core is (1.297 + 1.806) / 0.62 = 5.005 mm2. At 4:1 the height rounds up to
296 rows of 3.78 um and the width to the 0.48 um site, which gives a core of
4475.52 x 1118.88 um. The 4 um margin rounds to 4.32 um on the short edges and
7.56 um on the long ones, so the die is 4484.16 x 1134.00 um, or 5.085 mm2. At
the floorplan the cells and memories fill 61.9% of the core. The tie cells that
the floorplan adds for the netlist's constants are not counted (run record
closure-1).

The memories lie in two rows of strips along the long edges, flush with the core
boundary. Each macro has its signal pins on one long edge (on Metal2), on its
south edge in R0. With the north row placed in R0 and the south row in MX, all
pin edges face the middle band, where the cores' logic sits between the rows.
The rows are 219.77 um deep, which leaves a middle band of 1118.88 - 2 x 219.77 =
679.3 um.

Each row holds two program memories and four data memories, 2 x 784.48 + 4 x
685.49 = 4310.9 um of macro. The core is 4475.5 um long, so the pin window, the
four channels between neighbours and the site snapping of the macros (up to 12
sites, 5.8 um) must share 164.6 um. Each width is taken from what must pass or
fit there.

A channel carries no signal. No memory has a signal pin on a short side, and the
memories' supply pins run upright on Metal4 over the macro, where the Metal5
straps join them. A memory's n-well reaches its outline, so the rows stop 3 um
short of each macro's side. At 2 um a cell's n-well could come within the 1.8 um
p-well width of NW.b1 from the memory's n-well where the site grid falls
closest, and the first full sign-off found two such markers 2.03 um from a
memory (run record signoff-4-cores). A channel is therefore both halos, 6 um,
and holds no row and no cell. The two n-wells that face each other across it
are both on VDD. No supply shape lies in a channel. The fill puts 3 um columns
on Metal1 and Metal3, 1 and 2 um columns on Metal2 and Metal4, and a column of
1.6 um Activ squares into each channel (run record density-1).

The south window takes ``core_clk``, ``core_rst_n``, the output and the sideband
pins, 46 at four cores, with the output merge in the band at its mouth. The north window
takes the 37 stream pins. The stream FIFO (716 cells, 0.041 mm2) does not fit
in the window's rows, so it sits in the band at the window's mouth, with 146 of
its cells in the window. The pins are on Metal2 at a 2 um pitch, about four tracks each, so that the chip can reach them
on a relaxed pitch. The south window's pins then span 92 um. Beside them 10 um
stay free on each side, 3 um of halo and 7 um in which the routes from the
outer pins turn into the band without running along a memory's edge. That makes
the window 112 um. Between the halos it has (112 - 6) / 0.48 = 220 vertical
tracks on each of Metal2 and Metal4, and the 46 pins take 46 of those on Metal2.
The TopMetal1 straps of VDD and VSS alternate every 37.8 um, so a 112 um window
holds two or three of them. Both windows hold three, whose rail stacks take
about 9 of the 220 tracks on each of Metal2 and Metal4. The window's rows take the
port buffers and the clock roots. The registers behind them sit in the band at
the window's mouth, and the port budgets cover the distance (run record
closure-1).

The window and the channels take 112 + 4 x 6 + 5.8 = 141.8 um, so 22.8 um are
left, less the 0.8 to 1.1 um that the snapping took. They fall beside the window
groups, which lie 19.5 to 20.3 um from their outer neighbours instead of 6 um
(run record closure-1). The grid removes the row slivers in these gaps. Gaps narrower than
200 um carry soft placement blockages, and the window stays open to placement.
The plan asked for channels of at least 40 um. With them the rows would need a
core of 4597 um and the die would miss its area limit, and the channels would
carry nothing that needs the room.

Positions are packed from the core edges and from the window:

=====  ==================================  ======  ==================================
Row    West of the window                  Window  East of the window
=====  ==================================  ======  ==================================
North  P0 (flush west), X1, Y1             112 um  Y2, X2, P3 (flush east)
South  X0 (flush west), Y0, P1             112 um  P2, Y3, X3 (flush east)
=====  ==================================  ======  ==================================

The columns are 1118.9 um wide, and a core's three memories (2155 um of length)
no longer fit under its own column, so they are placed by data flow (design
review, case R7). Ten of the twelve lie over their own core's column. X1 reaches
328 um over core 0's column and X2 as far over core 3's. The review asked for an
extra register stage from such a memory's capture register to E1. It is not
built: the capture registers are the operand registers, placed at the macro, and
the path from them through the switching network to the MAC's E1 register had
0.3 ns to spare after placement at four cores, with the straddling memories in
place (run record place-4-cores). An extra stage would change every latency of
the exposed pipeline. The routed timing decides it: at the 62% outline the
worst setup path, from an operand register into a MAC, has +0.442 ns at the slow
corner (run record closure-1), so the stage is not built. The outline is fixed
with the RTL: it has 1,691 um2 of cell area in hand before the core grows by a
row and the die passes its limit, so any later change of the RTL that adds
cells needs a new outline and goal. The macro script computes
positions from the macros' lengths, the window and the channels, and not from
the width divided by ``NUM_CORES``.

Release 2.0 keeps that outline although its RTL has more cells. The program
counter in the status word (interface specification, section Program counter)
added 502 cells and 3,868 um2 with scan flops, 2,177 um2 more than the margin,
and the script would have grown the core to 4490.88 x 1122.66 um. The chip holds
the block's abstract, so ``OUTLINE_CORE_SIZE`` holds the core at release 1.1's
4475.52 x 1118.88 um, and the script still reports what the netlist alone would
give. The outline script counts every cell of the netlist with its scan flop,
and puts the start at 62.04%, 0.04 points over the target. The placement check
leaves out the tie cells that the floorplan adds for the netlist's constants,
as it has since release 1.0, and reads 61.96%, within its band of 61.78 to 62%.
The spare cells come on top, 19,204 um2 or 0.38% of the core. The placed
layout fills 63.9% of it (release 1.1: 63.4%), and the final one 65.2% (run
record release-2.0).

Releases 3.0 and 3.1 keep the outline too. Their changes (section RTL freeze)
bring release 3.1's cells with scan to 1,315,400 um2, about 18,400 um2 over
the frozen netlist, so the outline script reads 62.33% and the placement check
62.29%, over the 62% at the start (release 3.0: 62.35%). A 62% outline would
need a die of about 5,119,000 um2, over the limit of 5,090,000 um2, and a new
abstract at the chip, so the miss stands in signoff/pending as
``placement_utilization``. The placed layout fills 64.1% of the core and the
final one 65.6%, and it routed with no overflow and no marker (run record
release-3.1).

Spare cells
~~~~~~~~~~~

A change after tape-out should need new metal and via masks only. The layout
therefore carries groups of unused cells that such a change can wire in. Each
group has eighteen cells and a tie cell:

========================  =====  =================================================
Cell                      Count  Typical use
========================  =====  =================================================
``sg13g2_inv_2``          2      inversion, a local buffer pair
``sg13g2_nand2_1``        1      logic fix, AND-OR built from NANDs
``sg13g2_nand3_1``        1      logic fix
``sg13g2_nor2_1``         1      logic fix
``sg13g2_nor3_1``         1      logic fix
``sg13g2_and2_1``         1      a gating term, like ECO 1's ``offer_status & pc``
``sg13g2_and3_1``         1      a gating term
``sg13g2_or2_1``          1      a merge term
``sg13g2_or3_1``          1      a merge term
``sg13g2_a21o_1``         2      AND-OR, the cell of each bit of ECO 1
``sg13g2_mux2_1``         1      a select
``sg13g2_buf_2``          1      a buffer
``sg13g2_buf_4``          1      a long-wire buffer, as ECO 1 put on each input
``sg13g2_dlygate4sd3_1``  2      hold fix
``sg13g2_sdfrbp_1``       1      a register, the design's own scan flop
``sg13g2_tielo``          1      ties every input of the group
========================  =====  =================================================

Every input of a group is tied to the group's ``sg13g2_tielo``, the flop's
clock, data, scan data, scan enable and reset included, and every output is
open. With its reset held low the flop stays cleared, so its output is a known
0 and it never toggles. A change that uses it moves the clock and reset pins
onto the nets it needs, and it can then be stitched into a chain or left off
them. The spare flops are on no scan chain: the placement check counts them
apart from the design's flops, and the scan shift check traces only the chains.

The groups sit on a grid of 18 columns and 4 lines over the middle band.
Columns are 4475.52 / 18 = 248.6 um apart. The outer lines take the three rows
nearest each memory row, where the memories' pins come in and where the
memories' hold pads and enable logic sit, and the inner lines lie at a third
and at two thirds of the band, so the lines are 217 to 219 um apart. A group is
24.48 x 11.34 um, three rows of cells. The flow adds the groups after global
placement (flow/spare_cells.tcl), before the cells are legalized around them.
Each group is fixed, and each cell but the flop is marked dont_touch, so that
repair and resizing leave them as they are. The flop is only fixed, because a
dont_touch flop stops the clock tree builder.

The pitch follows from where the logic lies and where ECO 1 needed its cells.
The cores' logic fills the middle band evenly, so a regular grid serves every
core, the cluster logic between the cores and both pin bands alike (the
placement check counts the groups of each). ECO 1's 84 cells fell into eight
clusters: for each core nine buffers within 70 x 30 um beside the program
counter's registers, and nine AND-OR gates, two inverters and a buffer spread
up to 410 um along the output merge. At 248.6 x 220 um no point of the band is
more than about 235 um from a group's centre (Manhattan). Laid over release
2.0's groups, every cell of ECO 1 has a group within 229 um (median 152 um).
ECO 1 done again with spares is the harder case, because each of its cells needs
a spare of its own and the four cores' merge clusters share the groups along the
output merge. Giving each of its 84 cells the nearest free spare of its
function, an AND-OR gate or else an AND and an OR, puts the AND-OR bits a median
293 um and at most 560 um from where ECO 1 placed them, the buffers a median
221 um and at most 412 um, and the inverters within 180 um (run record
release-2.0). Such a change therefore fits the spares, with wires of a few
hundred microns that its timing must allow for, and a change of more than a few
dozen cells in one spot needs new base layers. A finer grid would buy shorter
wires with more cells: halving both pitches quadruples the spares to 6% of the
cells. The 72 groups make 1,368 cells, 1.5% of the 91,697 function cells of
the final layout (run record release-2.0).

A group's ``sg13g2_tielo`` drives the group's 40 inputs. The net carries no
signal and no timing, sign-off's electrical check passes it, and the net is
marked dont_touch so that repair does not buffer it.

Every spare cell is named ``spare_LINE_COLUMN_NUMBER_CELL``, and its tie cell
``spare_LINE_COLUMN_tie``. The checks tell the spares apart by that name: the
placement check counts them and their flops apart from the design's cells and
flops, the scan checks trace only the sixteen chains, and the equivalence proof
finds that the spares reach no compared point and that the netlist's registers
beyond the RTL's are exactly the 72 spare flops. A spare flop's clock is tied
low, so its inputs are timed by no clock, and the constraint and clock tree
checks allow a register without a clock only where it is a spare flop on its
group's tie cell.

A change that uses a spare flop as a register moves its clock pin to a leaf of
the branch that the register's neighbours use, so that it is gated with them,
and its reset pin to the core's reset net. The kit's flops have no enable, so
an enabled register takes the group's multiplexer as well. The change then
stitches the flop into the nearest chain (scan data from the chain, scan enable
from ``scan_en``), and the scan, clock tree and hold checks run again, since the
new sink moves its leaf's arrival and the chain's length.

Clocks, gating and test
-----------------------

``core_clk`` enters in the south window. Its trunk runs north into the middle
band and then east and west to the centre of each core column, where the tree
for that core splits into two branches. ``stream_clk`` enters in the north
window and clocks only the write side of the FIFO, the stream port flops and the
stream side of the flush handshake.

=================  ===============================  ==============================================
Branch             Gate                             Clocks
=================  ===============================  ==============================================
Ungated            none                             loader and skid buffer, half states,
                                                    ``core_regs`` with run and halt control, port
                                                    B of X and Y, read side of the output queue
Root-gated         root clock gate at the column's  fetch, sequencer and loop stack, AGUs, operand
                   centre, closed while halted      registers, switching network, MACs, ALU,
                                                    packing network, write side of the output
                                                    queue, port A of X and Y
Program memory     own gate, open while the core    the program memory
                   runs or a program write is
                   pending
Cluster            none, and a gate on each wide    FIFO read side, router, bus slices, output
                   data register below              merge, port flops
Stream side        none, and a gate on each FIFO    FIFO write side, stream port flops, flush
                   word                             handshake
=================  ===============================  ==============================================

Below the root gate, the registered decode enables drive the unit clock gates.
Each is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` with ``scan_en`` on
its scan enable, and its enable comes from flops. Each core has 72: the memory
capture registers (X0 with the delay register, X1, Y0, Y1 and the control word
register, which therefore take the memory outputs with no logic in front), each
MAC's pipeline register and accumulators, the ALU's stage registers, R, the
address registers, the loop stack entries and the fields that hold during a
half wait, and on the ungated branch the configuration registers, the output
queue entries and the skid buffer. Outside the cores the same wrapper gates the
registers that load only with a word or an item: the router's header fields,
address and count, low half, hold, stage and bus registers, the two data
registers of each bus slice and of the output port slice, the FIFO's head
register, and each of the 16 FIFO words on ``stream_clk``. Without these the
idle case measured 27.6% of full load (run record power-gated), since about
1,400 flops took a clock edge on every cycle. That makes 320 gates in the
cluster, 32 of them outside the cores. The kit's
flops have no enable pin, so synthesis is not asked to infer more gates: with
every register kept it would keep the enable multiplexer behind each one
(tools notes, section Synthesis). Operand isolation holds the
multiplier inputs still whenever a MAC is idle. An idle core or an ALU-only
program thus burns no multiplier power. The memories are deselected whenever
they are not read or written.

Every flop of the design is a scan flop (``sg13g2_sdfrbp_*``) on one of 16
chains, and the layout's 72 spare flops are on none (section Spare cells). Chains 0 to
13 hold core_clk flops and chains 14 and 15 hold stream_clk flops. No chain
mixes clocks or needs a lockup latch. No chain ends on the first stage of a
synchronizer. In ``scan_mode`` each reset synchronizer is bypassed by its reset
port, and ``scan_en`` forces all clock gates open. Shift runs at 25 MHz on both
clock ports. The scan ports are tied off in the RTL, and the chains are stitched
after placement.

Power
-----

The block has one supply pair, VDD and VSS, and each memory's VDD! and VDDARRAY!
pins are on VDD. The grid has Metal1 rails along the standard-cell rows,
horizontal Metal5 straps and vertical TopMetal1 straps, whose TopMetal1 shapes
are the block's supply pins. The Metal5 straps cross each memory's Metal4
supply pins and connect to them there.

Static IR drop is judged with the supply fed where the chip's TopMetal2 straps
would cross the TopMetal1 pins, one row every 200 um, five rows over the
1118.9 um height of the core. The limit is 3% on each rail, about 32 mV at 1.08 V. The block
is one level, and the whole 3% belongs to it.

Fill and density
~~~~~~~~~~~~~~~~

The block's abstract covers every layer up to TopMetal1, so the chip can't fill
inside it, and the block meets the kit's density rules on its own, TopMetal2
aside. The gaps in the rows take the kit's fill cells, the widest first:
``sg13g2_fill_8`` and ``fill_4`` carry dummy Activ and GatPoly over 34 to 37% of
their area. Metal1 to Metal5 take fill shapes from 5 x 5 um down to 1 x 1 um,
0.6 um from other fill and from other metal (the kit allows 1 to 5 um and
0.42 um), since a single shape size left Metal2 under 25% in every 800 um window
(design review, case F2). TopMetal1 takes the kit's own fill shapes between the
straps. The margin between the core and the die edge and the channels take
Activ fill squares of 5, 3 and 1.6 um in the GDS's top cell, 1.2 um clear of every
cell. With these the global densities are 36.2% for Activ (at least 35%),
22.9% for GatPoly and 36.5 to 52.0% on Metal1 to Metal5 (run record density-1).
TopMetal2 stays empty for the chip, so its global density rule (TM2.c, at least
25%) is the chip's to meet, with its own straps and fill over the block.

The idle case (all cores halted, clocks running) and the partial case (core 0 on
the 8-bit absolute-difference search, the others halted) are compared with full
load, all cores on the FIR. Write full load as S + N C, where S is the power
that all three cases have (clock trunk, ungated branches, stream side) and C is
one FIR core's power above that. The partial case is then S + a C, with a the
search core's power relative to a FIR core, and its ratio to full load is never
below a / N. A search core still fetches, reads X and Y in most cycles and
clocks its tree, and a is likely 0.6 to 0.8. At two cores the bound alone is 0.3
to 0.4 and leaves almost nothing for S, so two cores are chosen only if the
partial run measures under 40% at two (design review, case R8). At four cores
the idle target is the tighter one. S must stay below 0.15 (S + 4 C), that is
below about 0.71 C, while the partial target allows S up to 1.33 C at a = 0.8.

On the routed layout with extracted parasitics, full load measures 38.7 mW of
standard-cell power at the slow corner, where the targets are set, with idle at
0.138 of it and partial load at 0.287. At the typical corner the figures are
48.1 mW, 0.140 and 0.288 (run record closure-1). Leakage is 0.077 mW of the
idle run's 5.36 mW even at 125 C. Most of the idle power is the clock tree down
to the root gates (67% at the slow corner) and the 286 flops that must see every
edge while halted (24%).

Verification
------------

The C reference model comes first. It is bit-exact for every unit and for whole
programs, and its generator writes the expected results that the testbench
reads. It checks the program rules of the interface specification (loop nesting,
delay words and the shadow rule) and rejects a program that breaks one. Test
inputs that the project writes itself are in tests/cases/.

The testbench ``fluorite_tb`` is written from this specification and the
interface specification by someone other than the RTL's author. It has nineteen
runs, each selected by ``+test=NAME`` and each with a watchdog. Sign-off takes
at most twelve runs, so design.json gives three entries that name several runs,
which run from reset one after the other: ``+test=startup,status_pc,saturation,saturation_status``,
``+test=halves,output_rate,status_capture,status_halt`` and ``+test=stream_reset,stream_flush``.

==================  ==============================================================================
Run                 Covers
==================  ==============================================================================
workload            the 64-tap FIR on all cores with X halves streamed continuously. Prints
                    ``FIGURE fir_cycles_per_sample X`` for the worst core over a steady-state window
                    of whole halves, and gives the full-load activity
partial             core 0 on the 8-bit absolute-difference motion search, the others halted,
                    for the partial-load activity
idle                all cores halted, clocks running, no traffic after set-up, for the idle
                    activity
units               directed programs for every unit: MAC modes, ALU operations and lanes, pack
                    operations and shifts, all 16 switch patterns, AGU linear, modulo,
                    bit-reversed, jump and reload, nested loops (four deep, one-word loop, shared
                    end word, 256 passes), output end marks and the 16-word auto-close, and the
                    MACs and the absolute-difference sum driven past their 40-bit and 16-bit lane
                    limits in plain, q15 and lane modes
startup             all cores loaded and started straight after reset, and a broadcast of
                    program, data and control to halted cores
status_pc           the program counter in the status word of every core, each from its own
                    origin: after reset, at a halt word in straight-line code and at a loop's
                    end word with a pass to go and on the last pass, by a halt command, by
                    ``sb_halt_req`` and a restart that it holds with START_PC written again
                    while it holds, while the core waits on a half, in a running one-word loop
                    with passes to go, after a program write behind a halt word, at a halt
                    word at 511, at the fifth loop word, at a halt word that is a one-word
                    loop's body, and with status and halt in one command
halts               halts of a core waiting on an empty half and of a core stalled on a full
                    queue, halt then program back to back, sideband halt and release at many
                    points of a looping program with results equal to the uninterrupted run,
                    control-word halt and resume
stalls              half waits and queue-full stalls at every word position of a loop, including
                    a one-word loop and a loop end word
halves              claims and releases with core writes, a loader waiting on a claimed half, a
                    result leaving the core while a younger word waits for the next half
errors              configuration to a running core, data for a full half of a halted core,
                    LENGTH and RANGE errors, clear errors, status command, headers whose core
                    mask is empty
backpressure        ``m_axis_tready`` held low and toggled while all cores stream results, and
                    gaps in ``s_axis_tvalid``
core_reset          ``core_rst_n`` alone in mid-traffic, on a tlast word and as a pulse shorter
                    than a clock period, with an access in the first cycle after release
stream_reset        ``stream_rst_n`` alone in mid-traffic, with pulses shorter than a stream_clk
                    period and between stream edges, and an access in the first cycle after
                    release
stream_flush        ``stream_rst_n`` alone while items wait at a core: a long data packet for a
                    running core's full half, a broadcast to a core with a full half and one with
                    an empty half, and whole data and program packets queued at the loader. Each
                    core must then answer a status command, load its other half and run to its
                    halt word, and nothing that waited may act
saturation          the sticky saturation flag: a FIR that leaves it clear, packs on each side of
                    every limit at every width, and a clamp in the cycle of a clear errors
                    command, with the sideband, a run, a halt, a restart and ``core_rst_n``
saturation_status   the saturation flag in status packets that the model writes, from halted
                    cores
output_rate         four result packets waiting in the queues leave at one word a cycle once
                    ``m_axis_tready`` rises, with one cycle allowed at each change of core
status_capture      a status request and a newly set error flag in the cycle in which the output
                    merge takes a status word, over the phases of the two clocks: a further
                    status packet must show the new state
status_halt         status and halt in one command while a status packet of the core waits
                    behind a full output, with ``m_axis_tready`` rising at each of 24 cycles
                    around the command: the last status packet must show running 0 and
                    halted 1 and equal a later status command's word
==================  ==============================================================================

The generator writes its vectors under tb/vectors/CASE/, and the testbench reads
them with ``$readmemh`` from the project root. Each file has one word a line in
9 hex digits, a flag digit and then 8 digits of data. In ``stream.hex``, the
input stream, flag bit 0 is tlast and bit 3 marks the end of the list. In
``expect.hex``, all packets of core 0 in order, then core 1's and so on, headers
included, flag bit 0 is tlast, bit 1 marks a word whose data is don't-care
except the header's kind and core fields, and bit 3 marks the end of the list.
The testbench splits the output into packets, sorts them by the header's core
field and compares each core's packets in order, since packets of different
cores may interleave. Where a run injects halts it compares each core's result
words end to end instead, because a halt can close a packet early. The testbench
sets ``NUM_CORES`` in one place, and it must equal the default of ``fluorite``,
which the generator also takes.

Sign-off runs on the level ``fluorite`` with signoff/fluorite.toml, which includes
the specification's limits. It checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners with extracted parasitics and 5% OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement, routing, antennas, the power
grid and IR drop, DRC and LVS. It reads the workload's figure as
``bench_fir_cycles_per_sample`` with a limit of 32.0. The project's own scripts cover the
rest: a scan shift simulation through every chain, a short four-state simulation
in which no control output is unknown after reset, the idle and partial power
figures from the routed netlist with extracted parasitics, the clock tree's
insertion delay, skew and memory clock leads, and the placement check. That
check holds the placed design and the flow settings to the floorplan and scan
targets (utilization, windows and channels, pin sides, macro orientations,
chains, routing layers). The route check holds the routed layout to no open
net, no loose supply pin, legal macros, no router marker and no negative slack,
and the constraint check finds every endpoint of both modes constrained and
every name in the constraints matched. The final netlist is proved equal to the
RTL. Whatever is not met yet stands in signoff/pending with its figure.

In the full sign-off of the frozen RTL (run record signoff-frozen), sign-off's
prover showed three of the testbench's survivors to be equivalent to the RTL,
set two aside by its own rule, and left one survivor. For each of them a reason
is known why no sequence at the ports can show it:

- A carry of the MAC's adder tree into the lane boundary (``vmac``, tree level
  2) never sees two inputs set in lane mode, because the rows it adds hold only
  the high lane's product there. The gate is redundant in that mode (proved
  equivalent).
- ``level_ends[4]`` of the loop stack is read only while a loop word is pushed,
  and then both forms are equal (proved equivalent).
- The program memory's enable held high changes nothing, because read and write
  enables are never set without it, so the macro does nothing on such an edge
  (set aside).
- MAC0's accumulator select in the M stage without a reset is always replaced,
  or travels beside an op field that is reset to none, before it is used (set
  aside).
- The loop stack's entry 1 gate opened on every fetch while entry 0 is valid
  only reloads an invalid entry's contents, which nothing reads. This is the
  survivor. It changes the state held in an invalid entry, so no proof of
  equivalence exists, and no test can see it.

RTL freeze
----------

The RTL was first frozen at commit 3546986. Its last two changes then came from
reports: the data registers outside the cores were gated for the idle power
target (run record power-gated), and the FIFO words were declared as a packed
array, since sign-off's RTL check could not map the unpacked array with sixteen
gated write clocks (run record signoff-gated). The closure of the 62% floorplan
and releases 1.0 and 1.1 changed no RTL.

Release 2.0 changes it once more: each core's program counter goes to bits
24:16 of its status word (interface specification, section Program counter).
Release 1.2 had added that field by a functional ECO on release 1.1's layout,
and the chip now holds that function, so the next revision's block must carry
it in its sources. The change is ``core_regs``' status word and the fetch
address that ``dsp_core`` passes to it, with the model, the status_pc case and
its vectors, and the testbench's masks of a running core's field. The RTL is
frozen again at commit c259a6d. Every later change to rtl/ needs a reason from
a report, a review or a failing test, and is listed here with that reason.

Release 3.0 changes the RTL for these reasons, each with a test that fails on
the RTL before it:

- The saturation flag, which the chip took with release 2.1 (ECO 2), comes
  into the sources as ECO 2's patches gave it.
- A status request on the edge at which the output merge takes the status word
  was lost, with the packet showing the state before it (bench run
  status_capture).
- The output moved one body word every second cycle, so a workload that needs
  more than half of the port stalled on its queues (bench run output_rate).
- After ``stream_rst_n`` a packet waiting at a core for a full half kept the
  core's input blocked, since the router's abort waited behind it (bench run
  stream_flush).
- ``core_rst_n`` could clear a register behind a memory input inside the
  memory's setup and hold window and write a word at another address (section
  Core reset and the memories, ``make memory-inputs``).

Release 3.1 changes the RTL for one reason, with a test that fails on the RTL
before it:

- With status and halt in one CMD write while a status packet of the core was
  already pending, the status word could be taken on the edge at which
  ``halted`` rose, showing running 0 and halted 0, with no further packet. A
  CMD write's status request now comes a cycle after the write (bench run
  status_halt).

Changes after tape-out
----------------------

A change after tape-out should touch the metal and via masks only, and use the
spare cells (section Spare cells). Such a change wires the spare cells it needs
into the routed database, takes their inputs off the tie net, routes the
changed nets again, and keeps every base layer, so that the GDS's FEOL layers
and every cell in its place are unchanged (the integration notes list the
layers). It must therefore not run the post-route ECO stage (flow/eco.tcl) as
a build does, since that stage adds and resizes cells. Its timing is closed
with spares alone, by swapping a spare for a stronger one or adding a spare
delay cell, and antenna repair may only add metal jumpers, not diodes. Its
sign-off configuration holds the layout to the release's with sign-off's
[frozen] check and ``keep = ["base_layers", "pins", "pin_order", "outline"]``,
which fails on any cell added, moved or resized.

Release 1.2 was made the other way, before the layout had spare cells. ECO 1
added the program counter as a stage on release 1.1's routed database: a small
synthesized patch of nine ``sg13g2_a21o_1`` and two inverters for each core,
placed in free sites beside the nets it joined, with an ``sg13g2_buf_4`` on
each input from a release net, 84 cells in all, and no release cell moved
(run record eco1). Its patch synthesis (tools/) and insertion script
(flow/eco_functional.tcl) stay for a change that needs new cells; its make
rules, patches and sign-off configuration are at release 1.2's commit 2b3b6df,
which the release notes name with the commands that rebuild it.

ECO 2: the saturation flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds a sticky saturation flag to each core's status word (bit 25,
SAT in the interface specification) as the first change made from the spare
cells. The function is one register a core:

.. code-block:: text

   saturated <= root_enable & clamped | saturated & ~do_clear
   clamped    = ~(fits0 & fits1 & fits2 & fits3)
   status[25] = offer_status ? saturated : the head entry's bit 25

``fitsK`` is the packing network's decision that slot K's rounded value fits
its target width, the same signal that selects between the value and its limit.
An unused slot is held at zero and always fits, so ``clamped`` is low when no
pack is done. ``root_enable`` is the core's root clock gate enable, since the
packing network and R run on the root clock and a pack held in W while that
clock is stopped has not happened yet. The register runs on the free core clock
beside the error flags, so that a clear errors command acts while the core is
stopped. A clamp at the edge of a clear leaves the flag set.

Release 3.0 holds the flag in its sources. For release 2.1 the RTL, model,
testbench, cases and vectors of the change were patches in eco/sat_flag/, which
make applied to a copy of the frozen sources, and the layout change was a stage
on release 2.0's routed database (flow/eco_spares.tcl with
eco/sat_flag/layout.tcl). Both run with the Makefile of commit f0ce1dd. No net
is named by hand:

=====================  ===================================================================
Net                    How the stage finds it
=====================  ===================================================================
``fitsK``              every net whose value equals slot K's fit decision, or its
                       complement, over 4,096 random states of the packing network's
                       registers, computed as the RTL does (eco/sat_flag/nets.py)
``~do_clear``          the one net in the cones of all five error flags that, held low,
                       makes every flag drop its value and, held high, keeps every set flag
``root_enable``        the enable pin of the core's root clock gate, by name
``offer_status``       the queue's register, by name
status bit 25          the net whose value equals ``offer_status ? 0 : entry[head][25]``
=====================  ===================================================================

A net at the kit's fanout limit of eight loads takes no tap. For each slot the
stage times the release at the slow corner and takes, among the nets that
carry the fit decision or its complement, the one whose paths have the most
setup slack, since the tap's wire slows them. At most one slot of a core takes
its complement. In cores 1 and 2 every net of slot 1's fit has eight loads, so
slot 1 comes from its complement there.

Each core takes five cells and the flop from the spare group nearest its fit
decisions, whose paths are the late ones, an inverter from the group nearest
the error flags' hold term, and an AND-OR gate from the group nearest the
queue's bit 25:

=====================  =============================================================
Spare                  Use
=====================  =============================================================
``sg13g2_and2_1``      the two earlier fit decisions, or ``sg13g2_mux2_1`` where one of
                       them is a complement: it passes the other fit while the
                       complement is low and its input tied low otherwise
``sg13g2_nand3_1``     ``clamped``: the two later fit decisions, the latest on input A,
                       and the AND
``sg13g2_inv_2``       ``do_clear``, beside the hold term's weak driver, so that the
                       inverter drives the long wire to the group
``sg13g2_nor2_1``      the hold term, from the flop's ``Q_N`` and ``do_clear``
``sg13g2_a21o_1``      the next state, ``root_enable & clamped | hold``
``sg13g2_sdfrbp_1``    the flag
``sg13g2_a21o_1``      status bit 25: ``saturated & offer_status | bit 25``, which takes
                       every load of the old bit 25 net
=====================  =============================================================

The flop's clock goes to the nearest leaf of the free core clock that clocks
neighbouring flops of the same core and has fewer than eight sinks. Its reset
and scan enable come from the nearest such flop whose nets have room for a
sink, and it is stitched into the chain of a flop on its leaf, just ahead of
it, so that chain grows by one. The stage writes the used cells to
spares_used.tsv beside its database, and the placement, scan, constraint, clock
tree and equivalence checks read that list to tell used spares from unused
ones. The stage then routes only the nets whose pins changed, repairs antennas
with metal jumpers only, and fails on any cell added, moved, resized or
removed. The final stage draws the metal fill again around the new wires.

The taps cost the release's own paths through the fit decisions some slack,
since each adds about 200 um of wire from the packing network to the nearest
group (the groups are 248.6 um apart). Release 2.1's run record gives the
figures.
