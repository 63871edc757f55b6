# Fluorite-DSP layout settings for OpenROAD-flow-scripts, by stage
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/kit.mk

export DESIGN_NAME = fluorite
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/fluorite_func.sdc
export DESIGN_SDC = $(SDC_FILE)

# Memories, with slow and fast views
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_GDS = $(MEMORY_GDS)
export ADDITIONAL_SLOW_LIBS = $(MEMORY_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(MEMORY_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(MEMORY_TYP_LIBS)
export CORNERS = slow fast

# Floorplan: a 4:1 outline at 62% with scan flops counted in, unless the memory rows need more length
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export OUTLINE_UTILIZATION = 62
export OUTLINE_ASPECT = 4
export OUTLINE_MARGIN = 4
# Release 1.1's core, which the chip holds as the block's abstract
export OUTLINE_CORE_SIZE = 4475.52 1118.88
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops in place of the plain ones, once the outline is set
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# Pins in the middle of the long edges, scan on the west edge. The south window holds 46 pins at a
# 2 um pitch, with 10 um beside them on each side.
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_WINDOW = 112

# Memories along the long edges, rows cut round them. Rows stop 3 um short of a memory's side: at 2 um
# a cell's n-well could come within the 1.8 um p-well width (NW.b1) of the memory's own n-well where
# the site grid falls closest. No signal pin lies on a memory's short side, so a channel between two
# memories only keeps both halos, and no row is left in it.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 3 4
export MACRO_CHANNEL = 6
export MACRO_NOTCH = 200
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement: chains stitched after global placement, then the port buffers, which the stitching hook
# puts in so that the scan ports get theirs too. The cells fill about 40% of the rows beside the
# memories, and at a density of 0.65 their clusters left single gcells of the global route overfull.
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = core_clk 14 stream_clk 2
export SCAN_SYNC_FIRST_STAGE = \.stage1\W
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_timing.tcl

# Spare cells for metal-only changes: a group of each list on a grid of 18 columns and 4 lines over the
# middle band, the outer lines in the rows that face the memories' pins. Every input of a group is
# tied to its own tie cell.
export SPARE_COLUMNS = 18
export SPARE_LINES = 4
export SPARE_TIE = sg13g2_tielo
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_nor3_1 \
                     sg13g2_and2_1 sg13g2_and3_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_a21o_1 sg13g2_a21o_1 \
                     sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
                     sg13g2_sdfrbp_1

# Clock tree: leaf clusters within the kit's fanout limit of 8, memory clock pins off the tree until
# it stands, then hung back ahead of their registers before setup and hold repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export PRE_CTS_TCL = $(FLOW_DIR)/memory_clock_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_timing.tcl
export MEMORY_CLOCK_LEAD = 0.5
# Least lead that the step takes while a trial reaches it (design review, case F3)
export MEMORY_CLOCK_LEAD_FLOOR = 0.3

# Hold margin kept for the memories' data and mask inputs, whose hold times are long
export HOLD_SLACK_MARGIN = 0.1

# Routing: global route with repair on its wires and antenna repair, then detailed route. Decap cells
# break the kit's Metal1 spacing, so only fill cells go into the gaps. The wider ones come first:
# fill_8 and fill_4 carry dummy Activ over 34 to 37% of their area, fill_2 and fill_1 over 29 and 24%,
# and the kit holds the die to 35% of Activ (AFil.g).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Post-route ECO on its own extraction, which reads setup 0.04 to 0.09 ns and hold 7 to 8 ps under
# sign-off's on the same layout (release 1.1: 0.349 against 0.442 ns; a program memory's read path here:
# 0.371 against 0.409). Its targets hold release 1.1's slack at sign-off, +0.442 ns of setup at the slow
# corner and +0.041 ns of hold at the fast one.
export ECO_SETUP_TARGET = 0.42
export ECO_HOLD_SLACK_MARGIN = 0.04

# Metal fill, with rules that the Makefile derives from the kit's
export USE_FILL = 1
