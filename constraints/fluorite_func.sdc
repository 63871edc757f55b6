# Fluorite-DSP, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name stream_clk -period 18.518 [get_ports stream_clk]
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

# Test ports held off: scan_mode 0 keeps the reset synchronizers in the path and scan_en 0 selects the
# functional data pin of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the registers' mean clock arrival
set core_outside [at_mean_arrival core_clk]
set stream_outside [at_mean_arrival stream_clk]

# Stream input, north edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$stream_outside -max 7.4 $stream_inputs
set_input_delay {*}$stream_outside -min 0.0 $stream_inputs
set_output_delay {*}$stream_outside -max 7.4 [get_ports s_axis_tready]
set_output_delay {*}$stream_outside -min 0.0 [get_ports s_axis_tready]

# Stream output, south edge
set_input_delay {*}$core_outside -max 3.1 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.1 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Halt and status sideband, south edge
set_input_delay {*}$core_outside -max 3.1 [get_ports {sb_halt_req[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {sb_halt_req[*]}]
set status_outputs [get_ports {sb_halted[*] sb_error}]
set_output_delay {*}$core_outside -max 3.8 $status_outputs
set_output_delay {*}$core_outside -min 0.0 $status_outputs

# Scan ports, west edge: chains 0 to 13 on core_clk, 14 and 15 on stream_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set stream_scan_in [get_ports {scan_in[14] scan_in[15]}]
set stream_scan_out [get_ports {scan_out[14] scan_out[15]}]
set core_scan [expr {0.25 * 7.692}]
set stream_scan [expr {0.25 * 18.518}]
set_input_delay {*}$core_outside -max $core_scan [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_outside -min 0.0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$stream_outside -max $stream_scan $stream_scan_in
set_input_delay {*}$stream_outside -min 0.0 $stream_scan_in
set_output_delay {*}$core_outside -max $core_scan $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$stream_outside -max $stream_scan $stream_scan_out
set_output_delay {*}$stream_outside -min 0.0 $stream_scan_out

# Asynchronous resets: asserted without a clock and released through the reset synchronizers, so
# only their delay is bounded, to one core clock period, and their removal check is dropped.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {core_rst_n stream_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n stream_rst_n}]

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
