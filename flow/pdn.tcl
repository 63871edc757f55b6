# Supply nets; both memory supplies go on VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, whose shapes are the
# block's supply pins. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6

# Metal5 runs parallel to the rails, so a strap that covers a rail of the other net cuts every via
# stack from that rail to TopMetal1. Each strap therefore lies in the middle of a row (offset 1.89 um
# from the rows' origin to its centre, pitch 20 rows), 0.67 um clear of both rails.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 1.89

# A rail's stack to TopMetal1 as wide as the strap would take 8 vertical tracks on Metal2 and Metal4
# under every strap, and the global router overflowed there. Two cuts a layer carry a rail's current.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid: Metal5 straps across the memories' Metal4 supply pins. A 20 um pitch puts at least two
# pairs over the 47 um of VDD! at each memory's pin edge.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
