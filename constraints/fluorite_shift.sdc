# Fluorite-DSP, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks, both at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name stream_clk -period 40.0 [get_ports stream_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks stream_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk stream_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: scan_mode 1 hands the flop resets to the reset ports and scan_en 1 selects the scan data pin
# of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Every port at a quarter of the period
set core_outside [at_mean_arrival core_clk]
set stream_outside [at_mean_arrival stream_clk]
set quarter 10.0

# Stream side: stream input, its reset and chains 14 and 15
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast stream_rst_n scan_in[14] scan_in[15]}]
set stream_outputs [get_ports {s_axis_tready scan_out[14] scan_out[15]}]
set_input_delay {*}$stream_outside -max $quarter $stream_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_inputs
set_output_delay {*}$stream_outside -max $quarter $stream_outputs
set_output_delay {*}$stream_outside -min 0.0 $stream_outputs

# Core side: stream output, sideband, core reset and chains 0 to 13
set core_inputs [get_ports {m_axis_tready sb_halt_req[*] core_rst_n scan_en scan_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast sb_halted[*] sb_error
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max $quarter $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $quarter $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# scan_en and scan_mode also reach the stream_clk flops
set_input_delay {*}$stream_outside -max $quarter -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$stream_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# Stream FIFO crossings
set crossing_bound 7.692

# Gray pointers: one bit changes per word and two flops resynchronize it, so only the skew between the
# bits matters. Each bit gets one core clock period at most, and the hold check between the unrelated
# clocks is dropped.
set write_gray [get_pins {u_stream_fifo.write_gray*/CLK}]
set write_gray_sync [get_pins {u_stream_fifo.u_write_gray_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# Same bound and reason for the read pointer into the stream side
set read_gray [get_pins {u_stream_fifo.read_gray*/CLK}]
set read_gray_sync [get_pins {u_stream_fifo.u_read_gray_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# Flush request and acknowledge: four-phase levels that hold until the other side answers through its
# synchronizer, so their delay only has to stay well under the handshake. Bounded as the pointers.
set stream_handshake [get_pins {u_stream_fifo.stream_req*/CLK u_stream_fifo.stream_ack*/CLK}]
set stream_handshake_sync [get_pins {u_stream_fifo.u_stream_handshake_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $stream_handshake -to $stream_handshake_sync
set_false_path -hold -from $stream_handshake -to $stream_handshake_sync

# The same handshake from the core side
set core_handshake [get_pins {u_stream_fifo.core_req*/CLK u_stream_fifo.core_ack*/CLK}]
set core_handshake_sync [get_pins {u_stream_fifo.u_core_handshake_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_handshake -to $core_handshake_sync
set_false_path -hold -from $core_handshake -to $core_handshake_sync

# FIFO words: a word is written on the same stream clock edge as the write pointer moves, and the reader
# sees that pointer only through its synchronizer, so the storage to head register path gets the
# pointers' bound and no hold check.
set words [get_pins {u_stream_fifo.buffer*/CLK}]
set head [get_pins {u_stream_fifo.word_data*/D u_stream_fifo.word_last*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $words -to $head
set_false_path -hold -from $words -to $head
