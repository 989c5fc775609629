# Layer adjustments of the top
# The top routes its signals only in the bands and channels between the partitions, whose
# abstracts block M2 to M6. The request station's index nets cross the whole south
# channel to the four tiles, and the detailed route used up to 70% of the M4 tracks and
# 65% of the M6 tracks there (x 140 to 260 um; routed top of 2026-12-27, final.def), above
# the 75% of M4 that the common adjustment of 0.25 leaves to the global route, less the
# rails' via stacks under the M7 straps. The global route then took 28 of the channel's
# nets over a tile on M7, along the north band and back down (grt_initial.odb of 16:03),
# and its repair put 46 repeaters on those detours; u_tile2/rd_req_valid[1] reached
# 1.14 ns of slew at sign-off. With M4 at 0.1 and M6 at 0.0 on the same tree, the first
# global route took no net of the channel out of it, and read -54.2 ps before repair
# against -503.2 ps. A region adjustment of the channel alone raised the capacity that the
# router reported from 2.7 to 114.9 million and read -608.5 ps, so it is not used.
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.0
puts "top layer adjustments: M4 0.1, M6 0.0"
