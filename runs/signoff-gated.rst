Full sign-off of the gated RTL
==============================

Commit 1bf1233 (data registers outside the cores gated, rows 3 um short of
the memories' sides), built with ``make final``, whose stages run again
whenever their inputs' content changes, and run through ``signoff run signoff/fluorite.toml --record`` with every check. It
took 47 minutes on 8 threads.

Verdict
-------

::

    ERROR rtl          0 of 1 items passed, 196 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/vmac.sv:26: ERROR: syntax error, unexpected
            TOK_IMPORT
    PASS  drc          3 of 3 items passed, 2794 s
    SIGNOFF FAIL fluorite (not signed off): 28 passed; failed: rtl; not applicable: frozen,
                 rebuilt, levels, faults, record

The NW.b1 markers of the first full run are gone with the wider gap between
rows and memories. Every other check passed, and ``runs/signoff.csv`` holds this
run's figures.

=====  ===================  =========  ========
Mode   Corner               Setup      Hold
=====  ===================  =========  ========
func   slow_1p08V_125C      +0.414     +0.149
func   typ_1p20V_25C        +3.139     +0.086
func   fast_1p32V_m40C      +3.619     +0.027
shift  slow_1p08V_125C      +5.256     +0.150
shift  typ_1p20V_25C        +6.273     +0.086
shift  fast_1p32V_m40C      +6.813     +0.027
=====  ===================  =========  ========

::

    power total 86.39 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir drop/VDD 0.11017 % (at most 3), 1.32 mV
    ir drop/VSS 0.1245 % (at most 3), 1.49 mV
    port_skew/func/slow_1p08V_125C/core_clk 0.20069 ns (at most 0.5)

Setup now ends on a Y memory's read data into its operand register, and the
worst hold at the fast corner is a data input of an X memory, 27 ps.

The RTL check
-------------

The check reads the RTL with two front ends and proves it against the
synthesized netlist. Both stopped on the stream FIFO: its sixteen words, written
under sixteen clock gates into one unpacked array, became a memory with sixteen
write clocks, which the first front end could not map to flops. The second
front end then failed on the package import, a construct it does not read. The
same array also kept sign-off's mutant prover from trying the survivors for
equivalence ("Not mapping memory \u_stream_fifo.buffer (write clock 1 is
incompatible with other clocks)").

Synthesis had built the words as plain flops, and the equivalence check and
the benches on both netlists passed, so the function was right. The array is
now declared packed (``logic [15:0][32:0] buffer``), which every front end
reads as sixteen registers. ``--only design,bench,rtl,crossings`` passes with
it; the next full run is on that RTL.
