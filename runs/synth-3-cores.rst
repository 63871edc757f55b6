Synthesis at three cores and the core count
===========================================

The first synthesis ran at ``NUM_CORES = 3`` with the settings that the flow
keeps (``tools/synth.tcl``): slow corner, every register kept as written, the
instantiated clock gates held, no gates inferred. The RTL was the work tree on
top of commit 26cbab9, while its modules were still being written. The
cluster took 73,550 standard cells and nine memories.

=========  ======  ==========  ========
Region     Cells   Area (um2)  Memories
=========  ======  ==========  ========
core 0     22,272     297,135         3
core 1     22,677     300,626         3
core 2     22,581     300,905         3
outside     6,020     112,207         0
total      73,550   1,010,872         9
=========  ======  ==========  ========

A core is everything under ``g_core[i].u_core``. Outside are the stream FIFO,
the packet router, the output merge, the reset synchronizers and the column
bus slices. The slices grow with the core count, which the estimate below
leaves out.

Core count
----------

The total at another core count is the outside cells plus that many mean
cores (22,510):

=========  =======  ==============
NUM_CORES  Cells    From 100,000
=========  =======  ==============
2           51,040         -48,960
3           73,550         -26,450
4           96,060          -3,940
=========  =======  ==============

Four cores come nearest 100,000 cells, so we propose ``NUM_CORES = 4``. Two
cores are farthest, and the partial-load condition on two cores does not
arise. The synthesis at four cores gave 95,391 cells (22,181 a core and 6,667
outside), within 1% of the estimate.

Four cores also suit the floorplan. At three cores the memory rows do not fit
the 62% outline (see the three-core placement record), while at four cores
they do, with one program and two data memories in each half row. Two data
memories then lie half over a neighbouring core's column, which needs the
extra register stage from their capture registers to E1 in the RTL.

Clock gates
-----------

Inferring gates on register enables was tried with ``sg13g2_slgcp_1``. With
every register kept, synthesis kept the multiplexer behind each gate as well, so
the gates only added cells. They are left off, and the ten instantiated gates
of each core stay.

========================  ======  ==============  =============
Run                       Cells   Area (um2)      Gated bits
========================  ======  ==============  =============
with inferred gates       73,076       2,360,058  33 (7 gates)
without                   73,046       2,356,970  0
========================  ======  ==============  =============

Timing estimate
---------------

At three cores synthesis met the core clock by its estimate of the layout,
with 0.08 ns to spare. At four cores it estimated that the accumulator write
select (``g_core[1].u_core.u_mac0.e2_acc`` to ``acc1``) missed by 1.63 ns, and
relaxed the whole clock to what it could reach. The log lines are kept with
the tools' notes (tools/README.rst, section Synthesis).

After placement and repair the same paths have 0.3 ns to spare (see the
four-core placement record), so the estimate was pessimistic there. The
select fans out to both 40-bit accumulators of each MAC, and is the first
thing to look at if the MAC paths tighten.

Not checked
-----------

The netlist was not proved against the RTL yet. Synthesis warns that
``output_merge`` reads ``packet_valid``, ``packet_kind``, ``packet_length``,
``word_data`` and ``word_last`` past their last core at three cores:
the index can reach 3 there.
