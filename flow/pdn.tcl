# Supply nets; both memory supplies go on VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and vertical TopMetal1 straps, whose shapes are the block's supply pins.
# TopMetal2 stays empty for the chip. Metal5 straps over the logic would block the rails' via stacks
# up to TopMetal1 and take horizontal tracks, so they run over the memories only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across the memories' Metal4 supply pins. A 20 um pitch puts at least two
# pairs over the 47 um of VDD! at each memory's pin edge.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
