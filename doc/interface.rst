Fluorite-DSP interface
======================

Fluorite-DSP is a cluster of ``NUM_CORES`` identical media DSP cores behind one
32-bit AXI4-Stream input and one 32-bit AXI4-Stream output. The host side sends
packets into the input, each starting with a header that names the cores it is
for, and reads result and status packets from the output. This document gives
what is seen at the ports, the packet formats, the control registers and the
control word, with the outcome wherever two requests can meet on one address or
resource. The design itself is described in the Fluorite-DSP specification.

Ports
-----

Every stream word carries four valid bytes, so there is no ``tkeep``.

=================  ===  =========  ==========  =====  ==========================================
Port               Dir  Width      Clock       Edge   Function
=================  ===  =========  ==========  =====  ==========================================
``stream_clk``     in   1                      north  input stream clock, 54 MHz
``stream_rst_n``   in   1                      north  stream domain reset, active low
``s_axis_tdata``   in   32         stream_clk  north  input stream data
``s_axis_tvalid``  in   1          stream_clk  north  input stream valid
``s_axis_tlast``   in   1          stream_clk  north  last word of an input packet
``s_axis_tready``  out  1          stream_clk  north  input stream ready
``core_clk``       in   1                      south  core clock, 130 MHz
``core_rst_n``     in   1                      south  core domain reset, active low
``m_axis_tdata``   out  32         core_clk    south  output stream data
``m_axis_tvalid``  out  1          core_clk    south  output stream valid
``m_axis_tlast``   out  1          core_clk    south  last word of an output packet
``m_axis_tready``  in   1          core_clk    south  output stream ready
``sb_halt_req``    in   NUM_CORES  core_clk    south  halt request, one level per core
``sb_halted``      out  NUM_CORES  core_clk    south  core is halted, one per core
``sb_error``       out  1          core_clk    south  some core has an error flag set
``scan_mode``      in   1                      west   test mode: reset synchronizers bypassed
``scan_en``        in   1                      west   scan shift enable, clock gates forced open
``scan_in``        in   16         either      west   scan chain inputs
``scan_out``       out  16         either      west   scan chain outputs
=================  ===  =========  ==========  =====  ==========================================

Both AXI4-Stream ports follow the AXI4-Stream protocol: a word moves on a rising
edge where valid and ready are both high, and a source never withdraws valid or
changes data while it waits for ready.

The scan ports are present in the RTL and tied off there (``scan_out`` is
driven low). The scan chains are stitched after placement. Chains 0 to 13 hold
core_clk flops and chains 14 and 15 hold stream_clk flops.

Resets
------

Both resets are asserted asynchronously and released synchronously, each in its
own domain. A reset of either domain flushes the stream FIFO on both sides.
Neither side leaves the flush until the other side has acknowledged, through a
synchronizer, that it has flushed too. This holds for a reset pulse of any
length, including one shorter than a clock period of either domain. The two
clocks may have any ratio, and ``stream_clk`` may stop. A flush then waits
until both clocks run.

=============================  =================================================================
Event                          Outcome
=============================  =================================================================
``stream_rst_n`` low           ``s_axis_tready`` low. The FIFO is flushed on both sides. The packet
                               router drops the packet it was passing, and every core drops the
                               items that wait at its loader, so a half that was loading returns
                               to empty. Packets whose words were in the FIFO, or whose items
                               still wait at a core, can be lost. The packet that is cut sets no
                               error flag. The cores keep running.
``core_rst_n`` low             Every core is halted and cleared (below), at the second or third
                               ``core_clk`` edge after the fall, so ``core_clk`` must run; a
                               memory write already under way completes. The output stream is
                               empty with ``m_axis_tvalid`` low at once. An output packet in progress is
                               cut without its tlast word, and the next word after the reset is
                               a header. The FIFO is flushed on both
                               sides, ``s_axis_tready`` is low during the flush, and after it the
                               write side discards the rest of the input packet in flight, up to
                               and including its tlast word, so the next word taken is a header.
                               ``s_axis_tready`` falls within four ``stream_clk`` edges of the
                               reset, and words taken in that window are lost with the FIFO.
Both reset                     Both sides stay flushed until both resets have been released.
First cycle after a release    No port accepts a transfer in the first cycle of its own clock
                               after its domain leaves reset or flush. ``s_axis_tready`` and
                               ``m_axis_tvalid`` rise at the earliest one cycle later.
=============================  =================================================================

After ``core_rst_n`` every core is halted (``sb_halted`` high), with its pipeline
empty, its loop stack empty, every half empty, every error flag, SAT and pending
status packet cleared, its accumulators, operand and result registers at zero
and all control registers at zero. Program and data memories keep their
contents, which are undefined after power-up.

Input packets
-------------

An input packet is a header word followed by a body, and its last word carries
``s_axis_tlast``. The header says where the body goes.

==========  =========  ===============================================================
Bits        Field      Meaning
==========  =========  ===============================================================
31:30       kind       0 X data, 1 Y data, 2 program, 3 control registers
29:26       core mask  bit i names core i; bits of absent cores are ignored
25:17       address    data: word address (bit 25 is the half); program: first control
                       word address; control: first register index
16:10       reserved   ignored, written as zero
9:0         count      number of body items minus one (1 to 1024 items)
==========  =========  ===============================================================

A body item is one stream word for data and control packets, and one 64-bit
control word for program packets, sent as two stream words, low half first.
Items go to consecutive addresses or register indices. A packet to several
cores (a broadcast) moves one item at a time, when every named core can take
it.

================================================  ==========================================================
Case                                              Outcome
================================================  ==========================================================
tlast on the last item                            normal end
tlast before ``count`` items                      packet ends at the tlast word, error LENGTH; a data half
                                                  still becomes full
``count`` items before tlast                      the words up to tlast are dropped, error LENGTH
tlast on the header                               nothing written, error LENGTH
tlast on the low half of a program item           that item is dropped, error LENGTH
data item beyond the end of its half              the item is dropped, error RANGE
program item beyond address 511                   the item is dropped, error RANGE
register index not in the map                     the write is ignored, error RANGE
mask names no present core                        the packet is dropped up to its tlast, and nothing is
                                                  reported
================================================  ==========================================================

Errors that the router finds are reported by every core that the mask names,
once for each packet, with all of the packet's flags together.

Data memory halves
~~~~~~~~~~~~~~~~~~

Each data memory (X and Y) has two halves of 256 words, X0, X1, Y0 and Y1, and
each half is in one of three states. The loader writes a half only while it is
loading it, and the core reads or writes a half only while it is full. The two
ports of a data memory therefore never address the same half at once.

=========  ========================================================================
State      Meaning
=========  ========================================================================
empty      owned by the loader, which may start a data packet into it
loading    a data packet is being written into it
full       owned by the core, which may read and write it
=========  ========================================================================

=====================================================  =====================================================
Event                                                  Outcome
=====================================================  =====================================================
first data item for an empty half                      empty to loading
last data item of the packet (or its tlast)            loading to full
data packet for a full half, core running              the packet waits until the core releases the half;
(including a core paused by ``sb_halt_req``)           ``s_axis_tready`` falls once the FIFO fills
data packet for a full half, core halted by a halt     the packet is dropped up to its tlast, error HALTED
word, a halt command or reset
packet waiting for a full half when the core then      the waiting packet is dropped up to its tlast, error
halts by a halt word or a halt command                 HALTED
core claim and first data item meet on an empty half   the claim wins: the half becomes full, and the packet
in the same cycle                                      waits as for any full half
core claims an empty half                              empty to full
core claims a loading half                             the claiming word waits until the half is full
core claims a full half                                no change
core releases a full half                              full to empty
core releases an empty or loading half                 no change
core reads or writes a half that is not full           the word waits (a stall) until the half is full
=====================================================  =====================================================

Each core that a broadcast names judges it alone, so a core that drops it with
HALTED does not keep the other cores from loading it.

Program and control packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the CMD register can be written while a core runs. Every other register and
the program memory are configuration, and a configuration item is judged when it
reaches the core.

======================================================  ==================================================
Core state when a configuration item arrives            Outcome
======================================================  ==================================================
halted (``sb_halted`` high)                             written
halt pending (halt requested, not yet halted)           waits until the core has halted, then written
running with no halt pending                            this item and the rest of its packet are dropped,
                                                        error RUNNING, and a status packet is sent; the
                                                        router still judges the dropped items, so an
                                                        unmapped register index among them also sets RANGE
======================================================  ==================================================

CMD is index 0 and the index only rises, so one control packet can halt a core
and load its registers, and a second packet starts it. A core that has not yet
reached a halt word in flight counts as running with no halt pending.

Control registers
-----------------

Each core has its own registers. A write to an index that is not listed
(3 to 7, or 24 and up) is ignored and sets error RANGE.

=======  ============  ================================================================================
Index    Name          Fields
=======  ============  ================================================================================
0        CMD           write only, one bit each: 0 run, 1 restart (implies run), 2 halt, 3 clear errors, 4 status
1        START_PC      8:0 address of the first control word after a restart
2        MODE          0 mul8 (two 8x8 products), 1 unsigned, 2 q15, 3 lanes16, 4 pack unsigned
8-11     XAGU_A0-3     8:0 start, 17:9 step (signed), 26:18 jump (signed), for address registers 0 to 3;
                       a write changes the start value, not the address register
12-15    XAGU_B0-3     8:0 length minus one (modulo) or mask (bit-reversed), 10:9 mode (0 linear,
                       1 modulo, 2 bit-reversed, 3 linear)
16-19    YAGU_A0-3     as XAGU_A, for the Y address generator
20-23    YAGU_B0-3     as XAGU_B, for the Y address generator
=======  ============  ================================================================================

CMD bits act in this order when several are set: clear errors, send status,
halt, run. Halt wins over run and restart in one write, so a restart written
together with halt does nothing.

=====================================  ==========================================================
CMD write                              Outcome
=====================================  ==========================================================
run, core halted by a halt             the core resumes where it stopped
run with restart                       the pipeline is emptied, the loop stack cleared, the PC set
                                       to START_PC and every address register to its start value;
                                       then the core runs. Every word in flight is discarded, the
                                       one in W too, whose accumulation has already acted, so its
                                       pack and push are lost.
run, core not halted                   no effect (restart still empties the pipeline)
halt                                   the core stops at once, every word in flight held in place
run while ``sb_halt_req`` is high      the core stays halted until ``sb_halt_req`` falls
=====================================  ==========================================================

Halt and run
------------

A core is halted while any of these holds: ``sb_halt_req`` for it is high, or it
has stopped on a halt word, a halt command or reset and has not been run since.
A halt never discards work. It stops every stage of the pipeline with the words
in it, and a later run continues as if nothing had happened. A halt word stops
the core once it has completed its last stage, so every word before it has
completed too, and every word after it is held. ``sb_halted`` rises the cycle
after the pipeline stops, and falls when it moves again. For a halt that acts
at once, ``sb_halted`` is high at most four ``core_clk`` cycles after
``sb_halt_req`` rises. Only a restart discards the words in flight, the word in
E2 included.

When ``sb_halt_req`` falls, a core that it alone was holding runs on, and its
``sb_halted`` is low at most four ``core_clk`` cycles later. A core that is
halted for another reason stays halted.

When a core halts with an open result packet (words pushed and no end mark
yet), its last word is marked as the end, and the packet is sent as a
truncated result. Words pushed after the core runs again start a new packet.
A restart leaves an open result packet open, and the first words pushed after
it join that packet.

Output packets
--------------

Every output packet is a header word followed by 1 to 16 body words, and its
last word carries ``m_axis_tlast``. The output merge takes packets from the
cores in turn (round-robin). A core's pending status packet goes ahead of
every result packet of that core except two at most, one that the output merge
holds and one that the core's queue offers to it, so at most two of its result
packets whose header is not yet on ``m_axis`` come before it. Packets of
different cores can come in any order, and the result packets of one core come
in the order they were made.

==========  =======  ========================================================
Bits        Field    Meaning
==========  =======  ========================================================
31:30       kind     0 result, 1 truncated result, 2 status
29:28       core     index of the core
27:5        zero
4:0         length   number of body words, 1 to 16
==========  =======  ========================================================

A status packet has one body word. A core sends one on a status command and
one each time an error flag becomes set. An error whose flag is already set
sends none. The packet's contents are taken when the output merge takes its
word, which can be before ``m_axis`` accepts it, and an event from then on
sends a further packet. At most one is pending per core, so several events
before the word is taken give one packet.

=======  =====================================================================
Bits     Status word field
=======  =====================================================================
0        running (the core was run and has not stopped on a halt since); it reads 1
         while ``sb_halt_req`` alone holds the core, also after a run or restart
         that ``sb_halt_req`` has held from the start
1        halted (``sb_halted``)
2        ``sb_halt_req``
7:4      full state of X0, X1, Y0, Y1 (bit 4 is X0)
15:8     error flags: 8 RUNNING, 9 HALTED, 10 LENGTH, 11 RANGE, 12 LOOP
24:16    program counter, the fetch address when the status word is taken
25       SAT, a pack has clamped a value since SAT was last cleared
31:26    zero
=======  =====================================================================

``sb_error`` is high while any core has an error flag set. A core's flags are
cleared by its clear errors command or by ``core_rst_n``.

Program counter
~~~~~~~~~~~~~~~

Bits 24:16 of the status word hold the core's fetch address, which is the
address of the next control word to be fetched (stage F1, section Pipeline and
latencies). It is the one program counter that this specification defines:
START_PC loads it, the loops compare it with their end words, and a run goes on
fetching from it. Software can therefore compare it with its own addresses. It
is not the address of the oldest word in flight, since that would need nine
more flip-flops for every stage of every core.

===================================  ==========================================================
Core                                 Program counter
===================================  ==========================================================
running                              The fetch address in the cycle that the status word is
                                     taken, so it depends on timing. In a one-word loop at b
                                     that still has passes to go, fetch reads b in every cycle,
                                     and the field reads b.
stopped by a halt word at h          The second word after h in program order: h + 2 in
                                     straight-line code, with the branch of a loop end word
                                     taken where it applies. A decoded halt word holds F1 and
                                     F2, so the first word after h waits in F2. The fifth loop
                                     word, which acts as a halt word, reads the same.
halt command or ``sb_halt_req``      The next word to fetch. The words before it in program
                                     order that are in flight (F2 to W) complete after the
                                     next run.
restarted                            START_PC as it stood when the restart's CMD write acted,
                                     until the core's first fetch. A restart while
                                     ``sb_halt_req`` is high leaves the core halted with that
                                     START_PC in the field, and a later write to START_PC
                                     changes neither the field nor the word it starts from.
                                     The write is taken, since the core is halted, and the
                                     next restart starts from it.
after ``core_rst_n``                 0, where a run without a restart starts fetching.
program written while halted         unchanged
===================================  ==========================================================

The rule for a halt word is fixed, so bring-up software can find the halt word
that stopped a core. For example, a core that stops on a halt word at 40 in
straight-line code reads 42. One that stops on a halt word at 23, which ends a
loop body from 20 to 23 with passes to go, reads 21, and on the last pass it
reads 25. A halt word that is the body of a one-word loop at b reads b while
two or more passes follow it, b + 1 on the second-to-last pass and b + 2 on the
last. Fetch wraps from 511 to 0, so a halt word at 511 in straight-line code
reads 1, and a run goes on from address 0.

A program write while a core is stopped by a halt word at h reaches the second
word after h and later ones, but not the first word after h, which was read
before the stop, waits in F2 and runs as it was read. With status and halt in
one CMD write, the status word is taken after the halt has acted, so it shows
running 0, halted 1 and the next word to fetch. Every field of one status word
is taken in the same cycle.

Releases 1.0 and 1.1 have zero in bits 31:16 of the status word.

Saturation flag
~~~~~~~~~~~~~~~

SAT (bit 25 of the status word) tells software that a core has clamped a
result since it last looked. It is set when a pack clamps, that is when the
rounded value of any slot in use does not fit the target width (section Packing
network), and it stays set until a clear errors command or ``core_rst_n``. For
example, A0 at 300 packed to 8 bits signed gives 127 in R and sets SAT, while
A0 at 127 or at -128 leaves it as it was. Slots that a pack does not use are
held at zero, so they never set it, and neither does a word without a pack.

SAT is set at the edge at which R takes the clamped result. If the packing word
is in W in cycle n, SAT reads 1 from cycle n + 1, the first cycle in which R
holds the result, so a status word taken in cycle n + 1 or later shows it. A
pack that waits in W while the core is halted or stalled on a full output queue
has not completed, and sets SAT only on the edge at which the core moves on.

====================================================  ======================================================
Event                                                 SAT
====================================================  ======================================================
pack clamps a slot                                    set when R takes the result
clear errors command                                  cleared
clear errors at the edge at which a clamping pack     set, as for the error flags
completes
clear errors while a clamping pack waits in W of a    cleared, and set again by that pack when the core runs
halted core
run, halt command, halt word, ``sb_halt_req``         unchanged
restart                                               unchanged, and the packs in flight are discarded
                                                      without setting it
``core_rst_n``                                        cleared
====================================================  ======================================================

A halt command acts at the edge that completes the word in W, so a CMD write
of halt and clear errors to a core that packs with a clamp in every word leaves
SAT set, and a second clear errors write clears it. After ``core_rst_n`` the
pipeline is empty and the core halted, so no pack can complete before a run
command. SAT therefore reads 0 from the first cycle after the reset until a
clamping pack after that run sets it.

SAT is not an error flag. Setting it sends no status packet and leaves
``sb_error`` low, and it is read when the status word is taken, like every
other field. A pending status packet goes ahead of every result packet of its
core except two at most (section Output packets), so a status word can show
SAT before the result packet that holds the clamped word. Only the packing
network sets SAT: the MAC's 40-bit saturation and the ALU's lane saturation
never do. ``stream_rst_n`` alone leaves it as it was. Releases up to 2.0 read
zero in bit 25. SAT comes with release 2.1, which is ECO 2 on release 2.0.

Control word
------------

Each 64-bit control word has one field for each unit. All fields of a word act
in the same pass through the pipeline, each in its own stage.

=======  ===========  ========================================================================
Bits     Field        Values
=======  ===========  ========================================================================
63:62    seq          0 none, 1 loop, 2 halt, 3 none
61:56    loop_len     loop body length minus one (1 to 64 words)
55:48    loop_count   passes minus one (1 to 256 passes)
47:46    xagu_ar      X address register 0 to 3
45:44    xagu_op      0 none, 1 read into X0, 2 read into X1, 3 write R
43:42    xagu_upd     0 none, 1 add step, 2 add jump, 3 reload start
41:36    yagu         as 47:42, for Y, reading into Y0 or Y1
35:34    mac0_op      0 none, 1 load, 2 add, 3 subtract
33       mac0_acc     0 A0, 1 A1
32:31    mac1_op      as mac0_op
30       mac1_acc     0 A2, 1 A3
29:26    switch       operand pattern (table below)
25:22    alu_op       ALU operation (table below)
21:20    alu_d        destination and first source accumulator, A0 to A3
19:18    alu_b        second source accumulator, A0 to A3
17:16    alu_lanes    0 one 40-bit lane, 1 one 32-bit, 2 two 16-bit, 3 four 8-bit
15       alu_sat      1 saturate, 0 wrap around
14:13    pack_op      0 none, 1 two 16-bit results, 2 four 8-bit results, 3 one 32-bit result
12:11    pack_src     accumulator choice (table below)
10:6     pack_shift   right shift 0 to 31, with rounding
5        push         push R into the output queue
4        push_last    the pushed word ends its packet
3:2      half_op      0 none, 1 release, 2 claim, 3 none
1:0      half_sel     0 X0, 1 X1, 2 Y0, 3 Y1
=======  ===========  ========================================================================

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

A word passes eight stages, one a cycle: F1 (fetch address), F2 (program memory
read), D (decode), A (address), M (data memory), E1 (multiply and ALU first
stage), E2 (accumulate and ALU second stage) and W (pack and push). The pipeline
is exposed: the program, not interlocks, keeps results apart. A result is seen
by a word that is at least the distance below after the word that makes it.
Stalls can only make that distance longer in time, never shorter, so a program
must never rely on reading the old value of a register while a write to it is
still in flight (inside the distance). The reference model rejects such
programs.

==========================================  ==========  ==================================================
Producer to consumer                        Distance    Note
==========================================  ==========  ==================================================
memory read to MAC, ALU or SAD              0           a word uses the data it reads itself
address register update to next access      1
release or claim to another word's access   1
memory write to a read of that address      1
MAC to MAC on one accumulator               1           back-to-back accumulation
ALU to MAC on one accumulator               1
MAC or ALU to ALU source                    2           the ALU reads accumulators in E1
MAC or ALU to pack                          0           pack sees its own word's accumulation
pack to push                                0           push sends R after this word's pack
pack to memory write of R                   5           the write takes R in stage A
halt word to held words                     0           every word after a halt word is held
==========================================  ==========  ==================================================

Within one word the order is claim, access, release, and all three act when
the word leaves stage A, so a word that waits has no effect until it goes on. A word that both packs and
pushes pushes the new R. If the ALU and a MAC write one accumulator in the same
word, the ALU's result is kept.

Loops
~~~~~

A loop word at address p starts a loop whose body is the ``loop_len + 1`` words
from p + 2. The word at p + 1 runs once before the body, so the least distance
from a loop word to its end word is two. A loop of one word is allowed. When
fetch reaches the end word of the innermost loop, it branches back to the body's
start without a lost cycle until the body has run ``loop_count + 1`` times, and
then falls through. A loop whose end word is also the end word of the loop
around it is popped in the same cycle, and the outer loop then branches or
falls through. The loop stack holds four loops. A fifth loop word sets error
LOOP and acts as a halt word. It is not pushed, so after a run the words of
its body run once, as plain words. A body must end no later than the body around it,
and the delay word p + 1 must not be the end word of a body.

Address generators
~~~~~~~~~~~~~~~~~~

Each address generator has four 9-bit address registers. A word that accesses
memory uses the register's value, and the update (step, jump or reload) then
takes effect for the next word. An update can be given without an access.
With increment ``i`` (step or jump), length ``L`` (field plus one) and start
``s``:

==============  ==================================================================
Mode            Next address
==============  ==================================================================
linear          ``(a + i) mod 512``
modulo          ``a + i``, minus L if that is ``s + L`` or more, plus L if it is below
                ``s``; for ``|i| <= L``, with the buffer from ``s`` to ``s + L - 1``
                within addresses 0 to 511
bit-reversed    low bits under the mask ``m`` (length field) advance by ``i`` with
                the carry running from the high bit to the low bit:
                ``(a & ~m) | (rev9(rev9(a & m) + rev9(i & m)) & m)``, where rev9
                reverses 9 bits and the sum is modulo 512
==============  ==================================================================

Reload sets the register to its start value. A restart and ``core_rst_n`` do the
same for all eight registers.

Switching network
~~~~~~~~~~~~~~~~~

Each MAC takes a 16-bit a and a 16-bit b operand. L and H are bits 15:0 and
31:16 of an operand register, and bN is byte N. In a pair of bytes such as
``{Y0b0, Y0b1}`` the first byte named is the high byte. D is the delay register,
which takes the old value of X0 each time X0 is loaded, and is cleared by reset
like the operand registers.

=======  ======================  ======================  ==================================
Pattern  MAC0 (a, b)             MAC1 (a, b)             Use
=======  ======================  ======================  ==================================
0        X0L, Y0L                X0H, Y0H                lane pairs
1        X1L, Y1L                X1H, Y1H                lane pairs
2        X0L, Y0L                X0H, Y0L                coefficient broadcast, aligned
3        X0L, Y0H                X0H, Y0H                coefficient broadcast, aligned
4        X0H, Y0L                DL, Y0L                 coefficient broadcast, straddled
5        X0H, Y0H                DL, Y0H                 coefficient broadcast, straddled
6        X0L, Y0L                X1L, Y1L                two streams
7        X0H, Y0H                X1H, Y1H                two streams
8        X0L, Y0L                X1L, Y0L                broadcast over two registers
9        X0L, X0L                X0H, X0H                squares
10       X0L, Y1L                X0H, Y1H                second coefficient register
11       X0L, Y0H                X0H, Y0L                cross products
12       X0L, {Y0b0, Y0b0}       X0H, {Y0b0, Y0b0}       byte broadcast
13       X0L, {Y0b1, Y0b1}       X0H, {Y0b1, Y0b1}       byte broadcast
14       {X0b0, X0b1}, Y0L       {X0b2, X0b3}, Y0H       byte swap
15       DL, Y0L                 DH, Y0H                 delayed pair
=======  ======================  ======================  ==================================

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

MAC0 owns accumulators A0 and A1, MAC1 owns A2 and A3. Each accumulator is a
40-bit two's complement register. The MODE register sets the product.

===================  ==============================================================================
MODE                 Product p and accumulation
===================  ==============================================================================
mul8 = 0             p = a * b, 16 by 16 bits, signed or unsigned; acc = sat40(acc +/- p)
mul8 = 1, lanes16=0  p = a.b0 * b.b0 + a.b1 * b.b1 (bytes); acc = sat40(acc +/- p)
mul8 = 1, lanes16=1  two 16-bit lanes, acc[15:0] with a.b0 * b.b0 and acc[31:16] with a.b1 * b.b1,
                     each lane saturated to 16 bits (signed, or 0 to 65535 when unsigned);
                     acc[39:32] is cleared
===================  ==============================================================================

Operands are signed unless MODE bit 1 (unsigned) is set. The accumulator stays
a signed 40-bit value in every mode, and ``sat40`` clamps to the range of a
40-bit signed number. In lane mode each lane is read and clamped as signed, or
as unsigned when MODE bit 1 is set, so an unsigned subtraction stops at 0. With
mul8 = 0, lanes16 has no effect. With q15 each product, or each byte product in
the byte modes, is doubled before it is added, so -32768 * -32768 gives 2^31,
and a doubled byte product in lane mode is clamped like the lane. Load sets the
accumulator to the product (clamped as above in lane mode), add and subtract
accumulate it. Every MAC write in lane mode clears bits 39:32.

MODE can be written only while the core is halted. A MAC word held in flight by
that halt uses the MODE that was in force when it passed E1, and a pack uses the
MODE in force when it reaches W.

Vector ALU
~~~~~~~~~~

The ALU computes ``Ad = Ad op Ab`` (``alu_d`` and ``alu_b``) on lanes. In the
8, 16 and 32-bit lane modes the lanes cover bits 31:0, and bits 39:32 of the
result repeat its bit 31. X0 and Y0 enter as 32-bit signed values, extended to
40 bits. Saturation (``alu_sat``) clamps each lane to its signed range, and
otherwise each lane wraps around.

=====  =======  ================================================================================
Code   Name     Result
=====  =======  ================================================================================
0      none     no write
1      add      Ad + Ab
2      sub      Ad - Ab
3      min      the smaller of Ad and Ab, signed, lane by lane
4      max      the larger
5      absd     abs(Ad - Ab), the difference taken exactly, then saturated or wrapped
6      sad      Ad + the sum over bytes 0 to 3 of abs(X0.bN - Y0.bN), bytes unsigned; 40-bit,
                saturated; lanes and sat are ignored
7      move     Ab; lanes and sat are ignored
8      clear    zero
9      loadx    X0
10     loady    Y0
11     neg      -Ad
12     shr      Ad shifted right one place, arithmetic, lane by lane
13     addx     Ad + X0
14     subx     Ad - X0
15     addy     Ad + Y0
=====  =======  ================================================================================

clear, loadx, loady, sad and move ignore the lanes and sat fields. min, max and
shr ignore sat. addx, subx and addy split X0 or Y0 into lanes as they split Ab.
With sat, absd clamps to the lane's largest positive value and neg turns the
lane's most negative value into its largest. Without sat, absd gives abs(Ad - Ab)
modulo 2^w for lane width w. In the 8, 16 and 32-bit lane modes bits 39:32 of
the sources are ignored. sad reads Ad as a signed 40-bit value.

Packing network
~~~~~~~~~~~~~~~

Each value v is shifted right by ``pack_shift`` with rounding half up,
``(v + 2^(s-1)) >> s`` (no rounding for s = 0, arithmetic shift, exact, so
``2^39 - 1`` shifted by one gives ``2^38``), and is then saturated to the target
width, signed, or unsigned when MODE bit 4 is set (a negative value then gives
0). The result goes into the 32-bit result register R.

=======  ==========  =======================================================================
Op       pack_src    R
=======  ==========  =======================================================================
16-bit   0           {A2, A0}, each to 16 bits (A0 in bits 15:0)
16-bit   1           {A3, A1}
16-bit   2           {A1, A0}
16-bit   3           {A3, A2}
8-bit    0 or 3      {A3, A2, A1, A0}, each to 8 bits (A0 in bits 7:0)
8-bit    1           {A2.lane1, A2.lane0, A0.lane1, A0.lane0}, 16-bit lanes taken as signed
                     (unsigned when MODE bit 1 is set)
8-bit    2           {A3.lane1, A3.lane0, A1.lane1, A1.lane0}, as for 1
32-bit   n           An to 32 bits
=======  ==========  =======================================================================

Output queue
~~~~~~~~~~~~

Each core has a 16-word output queue. A push at stage W adds R with its end
mark. A push that makes the open packet 16 words long is marked as the end
whether or not ``push_last`` is set. A push into a full queue holds the whole
pipeline until a word has left. The output merge starts a packet only when its
end mark is in the queue.

Stalls
~~~~~~

A word that must wait for a half (an access or a claim at stage A) holds itself
and every younger word; older words go on and complete. A push into a full queue
holds every stage. A halt during a stall holds the pipeline as it is, and the
stall is judged again after the core runs.
