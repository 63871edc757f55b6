# Abstract of the final layout for the chip
read_db $::env(VIEWS_ODB)

# Metal1 to TopMetal1 all hold wires or metal fill across the block, so each of them is blocked over the
# whole outline. The signal pins at the edges and the supply pins on the TopMetal1 straps are written
# over that blockage, and TopMetal2 is left free for the chip.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
