# lpm_cluster, constants at the hardened tiles' outputs, read after the mode's own SDC (ps, fF)

# Each tile answers with status 0 (hit) or 1 (miss), so bit 1 of its result
# status is tied low inside the tile, and the tile's timing view has no arc to
# that pin. The top still registers the bit, so without this its eight result
# registers have no timed path at all.
set_case_analysis 0 [get_pins u_tile*/res_status[1]]
