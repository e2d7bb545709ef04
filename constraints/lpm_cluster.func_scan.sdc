# lpm_cluster, functional mode: the tiles' scan tails (ps, fF)
#
# Each tile's chain 7 ends on a ring_clk write-data flop and leaves through
# the tile's scan_out[7] pin to one of the cluster's scan_out ports. In this
# mode nothing samples scan_out: the tester reads it in scan shift only, and
# the shift mode times these paths with both clocks from the tester clock.
# Under the functional crossing bound (1,000 ps from ring_clk to core_clk,
# with the 100 ps output delay of the scan ports) the path from the tile's
# ring-side flop across the spine to the south edge has no meaning, so it is
# false here. Sign-off reads this file after the functional SDC, and so do
# the top's ECO and finish stages and the flat timing of the functional mode.
set_false_path -from [get_clocks ring_clk] -to [get_ports scan_out*]
