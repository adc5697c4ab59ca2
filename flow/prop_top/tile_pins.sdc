# Read by the top's third ECO after prop_top.sdc (ECO_SDC). The cells behind the tiles' input pins take the kit's
# 320 ps (max_transition in every cell's Liberty), but the tile's views give those pins no limit, so the flow's repair
# never sees the slew that the top's wires bring to them (own check flat_slew: 762 first-cell pins over 320 ps, worst
# 738.2 ps, on the closing ECO's database). A limit on the whole design gives the tile pins one; every standard cell's
# pins already have the same limit from their Liberty, and the SRAM pins stay under 223 ps. Times are in ps.
set_max_transition 320 [current_design]
