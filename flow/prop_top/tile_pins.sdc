# Read by the top's third ECO after prop_top.sdc (ECO_SDC). The cells behind the tiles' input pins take the kit's
# 320 ps (max_transition in every cell's Liberty), but the tile's views give those pins no limit, so the flow's repair
# never sees the slew that the top's wires bring to them (own check flat_slew: 762 first-cell pins over 320 ps, worst
# 738.2 ps, on the closing ECO's database). A limit on the whole design is the default for every pin whose Liberty
# gives none or a looser one: the tiles' pins, the SRAMs' inputs and the top's output ports. On the closing ECO's
# database only tile input pins are over it (764 at SS). It stands 5 ps under 320 ps for the tile's own wire from
# the pin to its first cells (0.4 ps on the worst pin). Times are in ps.
set_max_transition 315 [current_design]
