# ECO 2 on release 2.0: the patched sources, the ECO's layout, and what the release's sign-off states
# of the design
design = "$eco_sources/design.json"

[vars]
eco_sources = "build/eco/src"

[files]
synth = "build/flow/results/ihp-sg13g2/fluorite/eco2/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/fluorite/eco2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/fluorite/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fluorite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fluorite_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Stream FIFO pointers, each through its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.write_gray", "u_stream_fifo.read_gray"]
reason = "Gray-coded write and read pointers, one bit changing per word"

# Flush handshake, four-phase levels held until the other side answers
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.stream_req", "u_stream_fifo.stream_ack", "u_stream_fifo.core_req", "u_stream_fifo.core_ack"]
reason = "flush request and acknowledge of each side, levels held until the other side answers through its synchronizer"

# FIFO words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_stream_fifo.buffer"]
to = ["u_stream_fifo.word_data", "u_stream_fifo.word_last"]
reason = "a word is written on the stream clock edge that moves the write pointer, and the core side reads it only once that pointer has passed its synchronizer"

# Reset ports, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "stream_rst_n"]
modes = ["func"]
reason = "each reset port is released through the reset synchronizer of its own domain"

# In shift, scan_mode hands the flops' resets to the ports past the synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "stream_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every flop's reset from the ports"

# Scan flops, chains and the scan ports' connections are made in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"

# Coverage exclusions

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n_in : stage2"]
reason = "scan_mode is raised only in scan test, where it hands every flop's reset to the port past the synchronizer. In function it is held low, as the [[inserted]] entry states, so the bypass arm is a scan-only path that no functional run can take."
