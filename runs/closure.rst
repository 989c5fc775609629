Closure by class
================

The runs below were made on 2026-12-26 (UTC), after the first whole sign-off of each
level. Each section gives a class of failures from that sign-off, its cause, the fix
and the figures before and after. Quick global routes (three rounds, on the placed
tile, two threads) were used to judge floorplans before a full run, since the full
global route of the tile takes up to 100 rounds.

Tile: return queues and their clock gates
-----------------------------------------

The first sign-off read 686 ps of clock-pin slew and 226.8 ps of pulse-width miss on
the gated return-queue leaves. Each reader's queue holds 64 slots of 64 bits behind
one clock gate a slot, and the placer spread a slot's registers by data bit over the
channels, so a gated net ran up to 370 um round the macro columns.

Fences for all eight queues were tried first, and each plan was judged by a quick
global route of the placed tile. Every wire between a channel and its neighbour must
cross a macro column on M6, where the 528 passing-bus nets take half of the tracks.
A queue fenced in a channel draws its read data and sends its head word across.

.. list-table::
   :header-rows: 1

   * - Queues fenced
     - Overflow after 3 rounds
     - Nets across column B
     - Nets across column C
   * - two in each channel, three in the south-east band (on the tree's database)
     - 8,912
     - 1,316
     -
   * - as above, queue 7 in the south-west band
     - 1,126
     - 1,170
     -
   * - six in the south band, two in the centre channel
     - 17,477
     - 1,001
     -
   * - four in the south-east band, four free
     - 1,155
     - 840
     - 1,168
   * - none
     - 32,811
     - 846
     - 2,445
   * - four in the south-east band, two in the east channel, one south-west, one centre
     - 1,766
     - 1,201
     - 1,205
   * - four in the south-east band, four free, M5 straps 5.4 um apart
     - 756
     -
     -

The flow keeps the fourth plan: readers 0 to 3 in the south-east band above the
return ports, the other four free. The clock gates of the free queues are cloned for
each cluster of their registers that spreads over more than 30 um
(``flow/common/gate_clones.tcl``, 78 gates into 179 clones on the tile, 198 on the
placement of the current run). The cloning also took the write-input and write-queue
gates, whose registers feed all eight macros: their clones spread the enable from
``wr_valid`` over the tile, and global route read -262.8 ps of setup on that port into
the clones' enables. Cloning should be kept to the return queues. After the tree, ``scripts/report_gated_clocks.tcl`` read 321 gates, a register spread of 21.6 um
on the median gate and 29.7 um on the worst, and a clock-pin slew of 12.7 ps on the
median gate and 20.8 ps on the worst, at placement parasitics.

Tile: scan chains across clock gates
------------------------------------

The first sign-off's tile carried 4,090 hold buffers, 2,694 of them on scan inputs.
The chains were stitched by location alone, so nearly every stage ran from one gated
branch into another, and the skew between the branches needed a hold buffer. The
stitch now keeps the registers of one gate together (``stitch_scan_chains`` with
``group_by_gate``, set for the tile). Hold repair after the tree then inserted 931
buffers, 1,154 with the cloned gates, and 1,059 on the placement of the current run
(with the 5.4 um M5 pitch).

Tile: passing bus
-----------------

A lone DFFHQNx1 drove a 60 um, 28.7 fF net, and an HB4 hold buffer at the input pin
drove 30.5 fF with 728 ps of slew. ``flow/taa_bank_tile/place_pre.tcl`` now places
every bit by script ahead of the placer, at the height of its pins: an input buffer in
the west channel, the flop and its inverter in the centre column and an output buffer
in the east channel, each FIRM. Below the macros the buffers stand at the pins. All
528 bits were placed within 0.135 um of their pins' height (median 0.069 um). No
stage drives more than 36 um of M6 over a macro.

Tile: SRAM inputs
-----------------

The SRAMs are clocked from the net above the nearest leaf of the register tree, one
buffer ahead of the flops around them. An SRAM clocked one driver after its leaf was
tried at the tree, to take the HB4 buffers off its inputs. It made their hold harder,
not easier, since the SRAM captures later: hold repair put four HB4 buffers (480 ps at
SS) on the write data of SRAM 6, and global route read -181.7 ps of setup there. On
the first sign-off's netlist at FF, the gated request-FIFO head registers are clocked
at 161.8 ps and the SRAM at 192.0 ps, and the SRAM wants 50 ps of hold, so its enables
are left 25.2 ps with no hold buffer on the path. The flow keeps the SRAM one buffer
ahead, and the grant-to-address target stays listed.

Tile: power grid
----------------

Halving the M5 strap pitch to 2.7 um was judged at global route on the same
placement. It took 4% of the M3 and M4 tracks and 7% of M5, and the overflow after
three rounds rose from 756 to 1,155. The pitch stays at 5.4 um, and the drop stays
listed. The derivation is in the power grid section of the specification.

Tile: router markers between the macro rows
-------------------------------------------

The four M4 spacing markers sat where the last data pin of each lower macro met the
M4 obstruction of the macro above it (for example, macro 0's ``read_data[0]`` against
macro 1 at (17.24, 70.78) um). The rows of macros now stand 0.96 um apart.

Extract: clock tree depth
-------------------------

The stock tree builder gives the extract's 2,168 registers a tree of seven levels on
the 368 by 17 um strip, and balances the 180 gates' branches to it with delay
buffers. Two settings were tried on the placed database, both at the tree:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Latency, min to max (ps)
   * - stock (sign-off run)
     - 159.5 to 411.1
   * - clusters of 30 within 80 um
     - 159.5 to 411.1
   * - as above, buffers at most 150 um apart
     - 155.4 to 390.0

Neither came near the plan's 250 ps, and the flow keeps the stock tree.

Repair after routing
--------------------

Ports without buffers, port-register skew, slew and the last hold misses are repaired
on the routed wires, in the router's own session (``flow/common/post_route.tcl``,
called from ``flow/common/route.tcl``), and the router then runs again on what
changed. A first version ran as a stage of its own on the routed database. Read in a
new session, the database was routed again from the guides over its old wires, and
the router counted 880,220 violations at 30% of its first pass, so that stage was
dropped. In the router's session the second run did not keep the old routes either:
it routed the whole extract again from the guides, in about the time of the first run
(``make route-taa_extract``, 11:05 to 14:21, 7 threads, both runs ending with no
violation). On the tile the second run took 34 minutes, against about an hour for
the first (``make route-taa_bank_tile``, 8 threads, ending at 16:01 with 18 markers).
The repair did this:

.. list-table::
   :header-rows: 1

   * - Step
     - Extract
     - Tile
   * - worst setup and hold on the first route's parasitics
     - +5.6 ps, -12.0 ps
     - -134.2 ps, -0.8 ps
   * - port registers more than 30 ps ahead of the mean (SS)
     - 701 on 83 leaf nets, 147 delay buffers, mean 403.6 ps; 30 registers later than 47 ps
     - 391 on 43 leaf nets, 59 delay buffers, mean 270.5 ps; none later than 47 ps
   * - ports given a buffer
     - 942
     - 785
   * - slew repair
     - 37 nets, 7 buffers and 21 resized cells
     - 62 nets, 13 buffers and 4 resized cells
   * - hold repair
     - 576 endpoints, 582 hold buffers
     - 114 endpoints, 118 hold buffers
   * - nets routed again
     - 3,264, though the router routed the whole design
     - 1,908, though the router routed the whole design

Tile: the second sign-off
-------------------------

The tile was routed on the new floorplan with the repair after routing and signed off
again (``signoff run signoff/taa_bank_tile.toml -j 8 --record``, 16:17 to 16:34):

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off (06:54)
     - Second sign-off (16:34)
   * - setup at SS
     - -149.1 ps, 243 endpoints
     - -32.3 ps, 4 endpoints
   * - hold
     - -29.1 ps at FF
     - -123.3 ps at SS, -93.5 ps at FF (``wr_data_q`` scan inputs)
   * - clock-pin slew at TT
     - 686 ps on 1,006 pins
     - 171.6 ps on 11 pins
   * - port register skew
     - 55.2 ps on 14 registers
     - 125.6 ps on 8 registers (``wr_data_q``)
   * - slew misses at SS
     - 633
     - 195
   * - router markers judged, LVS
     - 4, LVS passes
     - 5, 2 M6 shorts fail LVS
   * - IR drop
     - 0.70%
     - 1.13%
   * - SRAM inputs at SS (address, enable, write enable, write data)
     - +45.1, -23.2, +208.9, +54.1 ps
     - +37.3, +123.4, +348.1, +52.5 ps

The hold, skew and clock-slew misses that are new all sit behind clones of the
write-input gate, whose registers feed every macro; gate cloning should be kept to the
return queues. The IR drop now peaks at a group of the tree's delay buffers in the east
channel at (89.3, 70.5) um. Flat timing on the two new partition sign-offs and the first
top sign-off read setup -144.8 ps at SS and hold -123.3 ps at SS and -93.5 ps at FF
(``make -j4 flat-timing``, 16:42), the hold misses being the tile's own.

Tile: the third sign-off
------------------------

Three causes from the second sign-off were fixed together and the tile was built again
from the floorplan (``make NUM_CORES=8 build/taa_bank_tile/final.gds``, 17:08 to
19:32):

- Only the return queues' clock gates are cloned. The write-input and write-queue gates
  keep one gated net each, with the tree builder's tree below it.
- The rows in each channel between macro columns ran up to 5.2 um from the nearest M5
  strap, and both earlier IR peaks stood at such row ends. A VDD and VSS pair of M5
  straps now stands 0.3 um inside each end of the channel rows (six pairs).
- The tree's delay buffers, stacked on neighbouring rows at one x, are moved apart by
  six rows and padded by eight sites.

Global route left 272 edges over capacity after 40 rounds (251 before), the router 7
markers. Sign-off (``signoff run signoff/taa_bank_tile.toml -j 7 --record``, 19:36 to
19:58):

.. list-table::
   :header-rows: 1

   * - Item
     - Second sign-off (16:34)
     - Third sign-off (19:58)
   * - setup at SS
     - -32.3 ps, 4 endpoints
     - +3.8 ps
   * - hold
     - -123.3 ps at SS, -93.5 ps at FF
     - -8.0 ps at SS, -20.1 ps at FF (3 endpoints, ``wr_data_q[49]``)
   * - clock-pin slew at TT
     - 171.6 ps on 11 pins
     - 394.6 ps on 56 pins (write-queue leaves)
   * - port register skew
     - 125.6 ps on 8 registers
     - 53.8 ps on 2 registers (``wr_data_q[49]``, late)
   * - slew misses at SS
     - 195
     - 159
   * - routing, LVS
     - 5 markers judged, 2 M6 shorts
     - clean, LVS passes
   * - IR drop, VDD and VSS
     - 1.13%, 0.76%
     - 0.47%, 0.37% (passes)
   * - SRAM inputs at SS (address, enable, write enable, write data)
     - +37.3, +123.4, +348.1, +52.5 ps
     - +41.1, +84.3, +336.5, +109.4 ps

The write-queue trees now have their leaf buffers in the centre channel, while the
registers that they clock stand in the channels on either side, so each leaf net
crosses a macro column. ``wr_data_q[49]`` is late because of two delay buffers that the
repair inside the route stage put on its clock from the first route's timing. The
repair inside the route stage is judged on the first route's wires, and the router's
second run lays every net again, which moved hold by up to 25 ps.


Top on the routed partition views
---------------------------------

The top was built again from synthesis on the views of the routed tile (second
sign-off's database) and extract (``make NUM_CORES=6 build/duisburg_taa/grt.odb``, 17:08
to 17:39, then ``build/duisburg_taa/route.odb``, 18:15 to 20:06). Its M7 pairs stand
about 7.2 um apart. The first grid (10.8 um) dropped 2.58%, of which the tile's own grid
gave 0.70%, and a pair every 5.4 um took 29% of the M7 tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree
     - setup -6.5 ps, hold +3.7 ps
   * - global route, 40 rounds
     - 45 edges over capacity, all on one net (``net2272``, a column at x = 221 um on M3
       with no capacity); 180 with pairs every 5.4 um and 593 at the first build
   * - global route, after its repair
     - setup -390.5 ps (``cfg_group_enable`` from the config station in the north band to
       the extract), hold -38.7 ps
   * - first detailed route
     - 45 markers, setup -421.8 ps, hold -63.1 ps
   * - second detailed route, after the repair
     - 84 markers: 58 shorts and 24 spacing markers on M3 against VDD and VSS, at
       x = 180 to 320 um in the north band and along the extract's north edge
   * - final, the flow's extraction
     - setup -210.9 ps (``s_axil_araddr`` to ``s_axil_rdata`` in the register block),
       -134.1 ps (``u_core_sync`` to ``m_group_tvalid`` through the extract), -102.5 ps
       (``pass_in`` into tile 0); hold -56.3 ps (``s_desc_tlast`` into the descriptor
       queue)

The M3 markers sit on the pads of the M2-to-M7 supply stacks where signal wires crowd
(the trunk, the sample and descriptor pins and the extract's north pins). The config
station's registers were placed in the north band, so ``cfg_group_enable`` crosses the
tile row after its register; the station belongs in the south channel with the other
stations, which needs a region and a new placement.

Repair on the finished route (tried, not kept)
----------------------------------------------

The tile's last hold, skew and clock-slew misses come from repair judged on the first
route's wires. A stage after the route was tried that reads the routed database in a
session of its own, extracts it, runs the same repair (with the port-register balance,
a second buffer for each leaf net whose buffer stands more than 15 um from the median
of its registers, and removal of delay buffers that make a port register more than 45
ps late), destroys the wires of the nets that it changed and routes them again
incrementally. On the tile the repair touched 215 nets (27 leaf nets split, one delay
buffer removed); on the extract 468 nets (221 hold buffers). In both runs the detailed
router then stopped with a segmentation fault while it prepared its data, before its
first pass (``make NUM_CORES=8 build/taa_bank_tile/fix.odb``, 20:42 to 20:58, and
``make NUM_CORES=6 build/taa_extract/fix.odb``, 20:23 to 20:57). The stage was taken out
of the flow again, so the tile and extract stand as routed by their route stages. The
ECO stage, which also runs in a session of its own, destroys every signal wire before
it routes.

Top: sign-off on the routed partitions
--------------------------------------

The top's routed database was signed off with the third tile's views and the extract's
(``signoff run signoff/duisburg_taa.toml -j 6 --record``, 21:07 to 22:38). Against the
first top sign-off (07:50 to 09:02):

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off (09:02)
     - This sign-off (22:38)
   * - setup at SS
     - -210.6 ps at ``pass_out``, -142.5 ps into tile 0
     - -246.9 ps (``s_axil_araddr`` into the register block's read data, 131
       endpoints); the passing bus passes
   * - output setup
     - -210.6 ps
     - -84.4 ps (``u_core_sync`` through the extract to ``m_group_tvalid``)
   * - hold at FF
     - -42.3 ps (``m_group_tready`` into the extract)
     - -52.7 ps (``u_tile1/ret_data`` into the return station, 154 endpoints)
   * - shift
     - removal -46.5 ps on ``reg_rst_n``
     - removal -160.2 ps on ``rst_n`` into ``u_core_sync``, hold -108.9 ps into
       ``u_reset_station``
   * - port register skew at SS
     - 62.1 ps (descriptor queue)
     - 122.3 ps (``u_core_sync.stage2``), 103.5 ps on ``reg_clk``
   * - routing, LVS
     - 97 router markers, 16 shorts
     - 37 markers judged, 24 shorts, 2 shorted groups in LVS, all on M3
   * - DRC deck
     - 5 markers
     - passes
   * - IR drop
     - 2.58%
     - 2.04% (VDD), 2.31% (VSS), passes
   * - slew misses at SS
     - 150
     - 95

The tile ports' hold repair was made on the views of the tile's second route and is
timed here with the third's, whose ``ret_data`` outputs leave earlier. Flat timing on
the three sign-off outputs (``make -j4 flat-timing``, 22:31 to 22:36) read setup -246.9 ps
at SS, hold -40.6 ps at SS and -69.3 ps at FF in func, and hold -116.0 ps at SS and
-108.1 ps at FF in shift.

The register block's read path was read on 2026-12-27 from the sign-off's
``timing/func/SS/setup.rpt`` and the cells' places in ``build/duisburg_taa/final.odb``.
The worst path (``s_axil_araddr[3]`` into ``u_reg_block.s_axil_rdata[12]``) takes 1,119 ps
from the pin, against about 870 ps left after the 850 ps input budget of the 1,886 ps
``reg_clk`` period. The address enters at the west edge (x 3, y 157 um), and a chain of
four buffers takes it east along the north band to a BUFx12f at x 265, y 35 um in the
south channel, which drives 66 loads. There the synthesized read multiplexer has its
first levels (OA211, OR3, NAND2 at x 254 to 278 um), next to the status registers that
they select, and a BUFx2 (``wire10051``) drives the result 40 um west and 118 um north
on a 51.6 fF net, 337 ps of slew, into the OA222 of the last level beside the read-data
register at x 181, y 153 um (322 ps in that cell alone). The path crosses the die's
height twice. The clocks take another 111 ps: the input budget is counted from the clock
pin of ``u_reg_block.s_axil_bresp[1]``, 557.6 ps behind ``reg_clk`` after two port-skew
buffers, while the read-data register behind the read gate is clocked at 446.4 ps. At
placement, with ideal clocks and the placer's parasitics, the same path had +46.8 ps
(``build/duisburg_taa/place.log``), so the miss comes from the tree and the routed
wires, and a placement alone cannot judge its fix. The fix is to keep the read multiplexer's cells next to the register block
and send only the status registers' outputs north, each a single wire from a register
(a region for the cells of the read-data registers' fan-in cone up to the first
registers); it needs the top placed again and was not tried.

Late change: ECO on the routed tile
-----------------------------------

The ECO stage (``make NUM_CORES=8 eco-taa_bank_tile``) read the tile's routed database
of 19:32. The patch follows the cloned return-queue gates, each clone taking its gate's
new enable, and came out at 381 changed endpoints, 9 new registers, 2,417 cells added
and 1,071 removed (``build/taa_bank_tile_eco/patch.log``). The new registers went into
the scan chains beside their nearest chain flops (chains of 1,800, 1,792, 1,791 and 1,792
flops).

.. list-table::
   :header-rows: 1

   * - Step (placement parasitics)
     - Worst setup of the changed endpoints (SS)
     - Worst hold (FF)
   * - new cells placed at their pins' centres
     - -367.5 ps
     - -19.3 ps
   * - after repair of the new cells (41 buffers on 11 slew nets, 9 resized, 3 hold buffers)
     - +44.4 ps
     - -19.3 ps

The -19.3 ps hold lies at the scan input of the new register
``u_bank_arbiter.read_eligible_q[2]`` (``eco.log`` of that run), whose scan net comes
from the base's scan path; the repair may touch only new cells and nets, and left it
(RSZ-0064). The first route of the ECO
(21:05 to 22:51) kept the incremental global route with five rounds and the default
layer adjustments; the router read 98,412 markers after its first pass and 79,034 after
its second, about 40 minutes a pass, and was stopped. The stage now destroys every
signal wire and runs the tile's own global route (its layer adjustments, 40 rounds).
In the second run (from 22:51) that global route ended at 23:26 with 5,090 congested
edges in its report, and the router's first pass ended at 50,259 markers (12,645 on the
tile's own route) and its second at 39,297, some 35 minutes a pass. The run was stopped
at 00:31, with six passes left that would not have ended within the session. The
congestion report is densest at x 0 to 40 um and y 20 to 60 um, the south-west of the
tile.

Where the new cells land
~~~~~~~~~~~~~~~~~~~~~~~~

The stage was split in two, ``flow/taa_bank_tile/eco.tcl`` (patch, placement, repair,
``placed.odb``) and ``flow/taa_bank_tile/eco_route.tcl`` (route, fill, final database),
and the first now reports the use of the standard-cell area in 10 um bins around the new
cells. Three placements were run side by side on 2026-12-27 (4 threads each, build
folders ``build/eco_try/s0`` to ``s2``, the last two stopped after global route by
``ECO_GRT_ONLY=1``):

.. list-table::
   :header-rows: 1

   * - New cells
     - Fullest bin holding new cells (x 20 to 30 um, the channel west of the first
       macro column)
     - Changed endpoints after repair, SS / FF (placement parasitics)
     - Congested edges after the tile's own global route
   * - at their pins' centres, then legalized (as in the stopped runs)
     - 180% before legalization, 98.8% after; four bins over 90%
     - +44.4 / -19.3 ps
     - 5,090 (the stopped run of 22:51)
   * - spread by ``global_placement -skip_initial_place -density 0.62``, every base cell
       locked
     - 90.6%
     - +2.9 / +6.2 ps
     - 267
   * - the same at ``-density 0.75``
     - 93.8%, one bin over 90%
     - +12.0 / +6.0 ps
     - 241 (the base tile's own route: 249)

The pile was the cause: the arbiter's new cones meet the eight request FIFOs' nets in
the channel at x 20 to 30 um, which the base already fills to about 77%, and legalizing
from one point spread them along the channel and packed it to 98%. The placer, with
the base locked, takes them into the free sites around it. ``-incremental`` did nothing
here (GPL-0156: every instance placed), hence ``-skip_initial_place``. The density of
0.75 keeps the cells nearer their logic, and was taken (``ECO_DENSITY`` in
``flow/eco.mk``). In the same runs the setup repair stopped once with ODB-0372 (a pin
swap reaching a frozen net through a new cell), so it now runs with
``-skip_pin_swap``, and the new registers' scan inputs get delay cells at the pin
(``HB1xp67``, 22 of them at 0.75 and 26 at 0.62), which takes their hold from -23.2 ps to +6.0 ps.

Route of the spread patch
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran on the 0.75 placement (``make NUM_CORES=8 build/taa_bank_tile_eco/final.odb``
with the base's built stages held by ``make -o``, 2026-12-27 01:41 to 03:14). Global route
ended with 263 edges over capacity (the base: 272), and the router went from 15,052
markers after its first pass to 22 after its ninth (the base: 12,645 to 7), which it
judged finished, with no antenna violation. The changed endpoints fell to -126.7 ps of
setup and -59.7 ps of hold, and the whole tile to -345.8 ps and -327.1 ps.

The worst hold path (``u_write_queue.head_stamp[0]`` into
``u_wait_monitor.granted_stamp_q[0]``, ``eco_hold.rpt``) has 105.2 ps at FF in one
BUFx12f of the register tree, ``clkbuf_4_10__f_clk_regs``, behind the net
``clknet_3_5_0_clk_regs``. That net carries 31.6 fF of wire in the ECO's parasitics and
7.3 fF in the base's, for the same four loads between x 22 and 56 um. Its global-route
guides in ``eco_grt.odb`` are 149 boxes running south from y 62 um to below y 42 um
through the channel west of the first macro column; the base has 29. The tile's own
global route, with 40 rounds of rip-up on a channel that the new cells fill to 85 to 94%,
moves the tree's nets as freely as any other, and so lengthens the tree where the patch
went. The stage now keeps the base's guides on every clock net that the patch did not
touch (1,604 nets; the 4 leaf nets that took a new register get new guides), and the
router follows them. That route was started from the same global route
(``ECO_REUSE_GRT=1``, 12 threads, from 03:22).

With the clock guides kept (``ECO_REUSE_GRT=1``, 12 threads, 03:22 to 04:20) the router
went from 14,796 markers to 1 after its ninth pass, and hold came back to the base's
(-20.0 ps at FF over the tile, -12.5 ps on the changed endpoints), but setup was -334.4 ps
over the tile and -85.4 ps on the changed endpoints. The worst path runs from
``u_macro_array.read_macro_q[2]`` into ``g_reader[5].u_return_queue.g_slot[0].data_q[26]``
through a BUFx6f driving 65.0 fF to 42 loads (424.9 ps into the next AO22) and a BUFx2
on 48.9 fF (314 ps of slew): the return queues' read-data nets, which the fresh global
route also took round the crowded channel. The stage now keeps the base's guides on every
net whose pins all belong to base cells (20,700 nets; 2,947 nets meet a new cell or are
new and take the new global route).

A sign-off of that database was started as a check of the ECO configuration
(``signoff run signoff/taa_bank_tile_eco.toml -j 5 --out build/signoff/eco_try_tile``,
04:30) and stopped after its first checks: ``rebuilt``, ``lock``, ``placement``, ``grid``,
``size``, ``structure``, ``design``, ``frozen`` (the 1,071 removed cells excepted),
``crossings``, ``equiv`` and ``macros`` passed, and ``lvs`` failed on its wire check:
three shapes of the database on M2 (at 9.114, 1.197; 60.996, 10.845; 60.996, 19.395 um)
are not in the GDS. The ECO stage extracted parasitics before it wrote the database and
the DEF, and extraction drops the router's patches (the base's DEF has 48,549 patch
rectangles, this one none); the flow's own final stage writes first for that reason. The
stage now writes the routed database (``eco_route.odb``), the final database and the DEF
ahead of any extraction. The run with the base's guides on every unchanged net, which had
reached the router's first pass with the old order, was stopped at 04:45 and started again
with the new one (14 threads, from 04:46).

The top's ECO database was a copy of the original, which ``frozen`` refuses ("frozen.start
is the final layout itself"). It is now read again from the top's DEF over the changed
tile's abstract (``flow/duisburg_taa/eco_top.tcl``), and ``frozen`` passes its 25 items on
it (``--only frozen``, 04:44).

The base-guide run was stopped at 05:52 after its fifth pass, at 19,868, 8,289, 7,042,
3,468 and 2,796 markers (against 14,796, 3,395, 2,753, 349 and 105 with the clock
guides alone): on the base's guides, the nets beside the new cells could not leave the
paths that the removed cones had left them. The stage keeps the clock guides alone.

Sign-off of the late change's tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database of the clock-guide run (03:22 to 04:20; its database and DEF were
written after extraction, in the stage's old order) was signed off
(``signoff run signoff/taa_bank_tile_eco.toml -j 7 --record``, 2026-12-27 05:52 to 06:15):
SIGNOFF FAIL, 24 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - passes: outline, ports, pins, pin order and the place of every cell but the 1,071
       that the patch removed
   * - bench, goals
     - pass: 3.4764 samples a cycle, longest bank wait 8 cycles, the starved reader 17
       (at most 24)
   * - coverage, mutants, gatesim, equiv, rtl, crossings, structure, design
     - pass; lines and branches 100%, mutants and control mutants 100%
   * - ir, power, grid, placement, macros, corners, parasitics, sdc, constrained, exceptions
     - pass; IR drop 0.46%, 62.4 mW
   * - routing
     - fails: 7,117 minimum-area markers on M2, 659 on M3, 951 on M4, 664 on M5, and
       corner spacing 2,387 on M3 and 2,233 on M4
   * - drc
     - fails: 8,317 V1 enclosures by M2, 873 M3 and 167 M2 corner spacings, 13 V1
       corner spacings
   * - lvs
     - fails: 3 M2 shapes of the database missing from the GDS
   * - slack
     - setup -334.4 ps at SS (2,756 of 15,226 endpoints), -88.5 ps at TT; hold -17.1 ps
       at FF on 16 endpoints (``wr_data_q[49]``)
   * - clocks
     - port skew 51.0 ps (2 of 796), clock-pin slew 384.6 ps at TT on 56 pins
   * - electrical
     - 363 slew misses at SS, worst 871 ps

Routing, DRC and LVS fail on the patches that the extraction dropped. Setup fails on
the read-data nets that the fresh global route lengthened, and the grant-to-address
path (``make report-sram-inputs-eco``, 05:56; before and after in
``build/taa_bank_tile_eco/sram_inputs_base.rpt`` and ``sram_inputs.rpt``):

.. list-table::
   :header-rows: 1

   * - SRAM pins (worst of 8 macros, SS)
     - Signed-off tile
     - Late change
   * - addresses
     - +41.1 ps
     - -67.1 ps (from ``g_reader[5].u_request_fifo.head_valid`` through 12 cells of the
       aging logic and two BUFx16f into ``u_macro5``)
   * - enables
     - +84.3 ps
     - -47.0 ps
   * - write enables
     - +336.5 ps
     - +232.6 ps
   * - write data
     - +109.4 ps
     - +157.5 ps

The same database passes ``make check-eco-equivalence`` (8,660 outputs, scan held off),
its three bad cases fail as they must, and ``make check-scan-eco`` shifts its 4 chains
(05:53 and 05:56). The next run of the stage, in its new order, keeps the patches; the slack
needs a repair on the routed wires and a reroute of what it changes, which the stage
does not have.

Sign-off of the late change's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO top (the signed-off top read again from its DEF over the changed tile's
abstract, with the changed tile's views and GDS) was signed off
(``signoff run signoff/duisburg_taa_eco.toml -j 7 --record``, 2026-12-27 05:52 to 07:07):
SIGNOFF FAIL, 24 checks passing, among them ``frozen`` (25 items: netlist, tree,
placement, layers M1 to M9, pins, pin order and outline of the top unchanged), bench and
goals (longest bank wait 8 cycles, starved reader 17), IR drop, coverage, mutants and
gatesim. Slack, clocks, electrical, routing and LVS fail with the reused top's own
misses: setup -246.9 ps (the register block's read path), hold -69.8 ps at FF into the
return station from tile 0 (-52.7 ps from tile 1 in the original sign-off), and in
shift -160.2 ps of removal on ``rst_n``. The DRC deck, which passed on the original top,
fails inside the tiles (10,694 V1 enclosures by M2 and more), on the changed tile's lost
router patches. ``levels`` found no run of the tile, since the configuration named none;
its tile entry now names ``build/signoff/taa_bank_tile_eco/report.json``, and ``--only
levels`` (07:14) reads that run's FAIL.

Flat timing on the two ECO runs and the extract's (``make -j8 flat-timing-eco``,
07:14 to 07:18) read setup -330.0 ps at SS (11,708 endpoints) and +21.2 ps at FF, hold
-54.7 ps at SS and -86.7 ps at FF in func, and hold -117.3 ps at SS and -106.9 ps at FF
in shift. ``make handoff-eco`` then wrote 34 files under ``build/handoff-eco/`` (07:18).

Repair on the routed tile of the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off above missed setup by 334.4 ps because the stage did no repair after its
fresh global route. On the worst path the read-macro select of the return queues
(``place2993``, a BUFx6f with 42 loads) carried 65 fF and 425 ps of wire delay, and an
AO22x1 drove 39.5 fF into a single OR4x1. The route stage now repairs in the router's
own session after its first detailed route (``repair_design``, hold repair, then setup
repair without pin swaps or buffer removal, as in the partitions' route stage) and
routes again what the repair changed. It was judged first on the earlier route's
database, with its parasitics (2026-12-27, 07:55 to 08:10, three threads):

.. list-table::
   :header-rows: 1

   * - Base cells during the repair
     - Setup at SS after the repair
   * - ``dont_touch``
     - none: ``repair_design`` stops with RSZ-3006, since no buffer may go ahead of a
       load that is ``dont_touch``
   * - free, then given their own master back where the new one is wider
     - +0.1 ps, then -132.2 ps (19 of 96 resized cells did not fit in place)
   * - as above, setup repair limited to threshold swaps, buffering, cloning and splits
     - -1.3 ps, then -104.6 ps (10 cells did not fit)
   * - free, resized cells moved by the legalizer
     - +0.1 ps (the stage keeps this)

A base cell that is resized and moved breaks the frozen placement, so the route stage
writes every such cell to ``build/taa_bank_tile_eco/repair_moved.txt``, and
``scripts/eco_frozen.py`` adds them to the exceptions beside the 1,071 cells that the
patch removed. The stage (``make NUM_CORES=8 build/taa_bank_tile_eco/final.odb`` with
``ECO_REUSE_GRT=1``, 08:17 to 10:17; its global route of 07:57 to 08:12 left 263 edges
over capacity) read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.        (first route, 8th round)
   eco: the repair added 110 cells
   eco: 19 base cells moved by the repair
   [INFO DRT-0199]   Number of violations = 4.        (second route, 8th round)
   eco changed paths: setup 41.1 -> -0.3 ps, hold 9.7 -> 3.9 ps

The 19 moved cells are eleven AO22x1 and four OR4x1 on the return queues' read data,
three BUFx2 and one INVx2, each moved by at most 0.9 um.

The tile was signed off again (``signoff run signoff/taa_bank_tile_eco.toml -j 7
--record``, 10:21 to 10:44): SIGNOFF FAIL, 24 checks passing, with DRC and LVS failing
only on their pending rows, which that run found nothing under. Those rows were taken out
and the run repeated with the same figures (11:06 to 11:39): SIGNOFF OPEN, 26 checks
passing, open routing, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Route of 03:22 to 04:20, no repair
     - Route of 08:17 to 10:17, with repair
   * - routing
     - 7,117 M2 minimum-area markers and more (lost patches)
     - 2 M3 spacing markers against VSS at 102.069, 22.2 and 22.7 um
   * - drc, lvs
     - fail (lost patches)
     - pass
   * - setup at SS
     - -334.4 ps, 2,756 endpoints
     - -0.3 ps, 1 endpoint
   * - hold at FF
     - -17.1 ps, 16 endpoints
     - -26.9 ps, 26 endpoints (``read_macro_q[2]`` into reader 5's return queue)
   * - clocks
     - port skew 51.0 ps, clock-pin slew 384.6 ps
     - port skew 50.2 ps, clock-pin slew 381.1 ps
   * - electrical
     - 363 slew misses at SS
     - 182 slew misses at SS, worst 716.2 ps
   * - frozen, bench, coverage, mutants, gatesim, equiv, ir
     - pass
     - pass (1,090 exceptions)

The hold miss comes from the order of the repair: hold is repaired first, and the
setup repair's buffers on the read-macro select then took the margin of the return
queues' inputs. A second round (hold repair after the setup repair, then a route of
the 40 nets it changed) was tried on the routed database in a session of its own
(10:43 to 11:06). Its repair cleared hold at the flow's parasitics, but the router
then took every net again from the guides (track assignment of 144,249 wires), as it
did on the extract, and the run was stopped. The second round belongs in the route
stage's own session, which means running the whole stage again; that was not done.

The grant-to-address path, read by ``make report-sram-inputs-eco`` on the new route
(10:23), holds at or above zero at SS on every macro:

.. list-table::
   :header-rows: 1

   * - SRAM pins (worst of 8 macros, SS)
     - Signed-off tile
     - Late change, no repair
     - Late change, with repair
   * - addresses
     - +41.1 ps
     - -67.1 ps
     - +18.2 ps (``u_macro2`` ``addr_in[1]``)
   * - enables
     - +84.3 ps
     - -47.0 ps
     - +6.7 ps (``u_macro7``)
   * - write enables
     - +336.5 ps
     - +232.6 ps
     - +238.1 ps
   * - write data
     - +109.4 ps
     - +157.5 ps
     - +157.8 ps

``make check-eco-equivalence`` passes on the new route (8,660 outputs, 10:24).

Top: rebuilt on the routed partitions' views
--------------------------------------------

The top signed off on 2026-12-26 was placed and given its tree on the second tile's
views, and its stamps no longer matched the third tile's, so ``make`` would place it
again. It was built again from placement on 2026-12-27 with three changes, each judged
at its stage.

The register block's read mux and its 33 read-data registers (465 cells, found by a
fan-in query from the registers' D pins, less the registers that start the cone) are
fenced for the global placement at the west end of the north band, beside the register
interface pins, and released after it. Placed freely, the mux's first levels stood in the
south channel (264 of the 534 placed cells of its fan-in cone at x 250 to 300 um, y 25 to 50 um) beside the held
status registers, so the address crossed the die's height twice. The held registers stay
free, since their paths into the mux have the whole reg_clk period. At placement (SS,
ideal clocks) the worst read path went from +37.5 ps to +369.1 ps, and the top's worst
slack from +28.1 ps to +7.9 ps, on ``u_core_sync`` into ``m_group_tvalid[7]``.

``rst_n`` gets five HB4xp67 ahead of its loads in the route stage's repair hook, as
``reg_rst_n`` has three, for the shift-mode removal and hold misses of 150.0 ps and
108.9 ps at FF.

The first tree on the fenced placement put a branch buffer of the register tree and its
load cell into the strip below the extract, between sinks in the south channel, so the
branch crossed the extract twice:

.. code-block:: text

   9   68.5   61.0  349.2  831.4 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
   1    2.2   74.2  445.2 1276.7 ^ wire5750/Y (BUFx16f_ASAP7_75t_SL)

and global route read -1,294.5 ps. The tree stage now lifts every tree cell in the
strip, and every buffer there with no other pin in the strip or on the extract's south
edge, to the channel above the extract (two cells on this placement). Global route then
read -1,379.6 ps on ``net2899``, a buffer of the core reset's repair tree that stands in
the strip and drives the reset station's ``extract_rst_n`` register north of the extract
(109 fF, 1,197 ps of wire). It is the net that left 45 edges over capacity in the earlier
top, and its chain of placement buffers runs down into the strip for the
``m_group_tvalid`` gates and back up, which the lifting rule does not catch since each
buffer has another pin in the strip.

The rebuilt top (2026-12-27: placement 08:18 to 08:20, tree and global route 08:42 to
10:00 at four threads, route 10:02 to 12:29 and final 12:30 at seven threads) read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Overflow or markers
   * - global route and repair (1,407 hold buffers)
     - -780.2 ps in the stage's own report; +433.7 ps on that path read again in a
       session of its own on the same guides
     - -58.3 ps
     - 45 edges over capacity (``net2899``)
   * - first detailed route
     - -621.5 ps
     - -70.9 ps
     - 9 markers
   * - repair (1,497 nets routed again), second route, fill
     - -223.9 ps (TNS -3,240.2 ps)
     - -63.5 ps
     - 14 markers

The register block's read path is no longer among the worst. The worst path now runs
from the request station's ``valid_q[0]``, clocked at 639.4 ps on the late register
branch, through ``place2889`` (a BUFx12f on 109.5 fF, 486.4 ps of wire) into tile 3, and
the core reset synchronizer still reaches ``m_group_tvalid`` late (-169.6 ps).

The top's port register skew (122.3 ps at SS in the sign-off of 2026-12-26) was studied
at the tree stage on the fenced placement, with copies of the stage script, and not yet
carried into a route. The tree builder gives each clock a tree for its clock gates and a
second one (``clk_regs``, 400 registers; ``reg_clk_regs``, 250) for the registers that no
gate drives, pads that second tree with 12 to 13 delay buffers, and the long-wire repair
then adds two to four repeaters to some of its leaves only: ``clk_regs`` spread from 483
to 625 ps at SS, with the reset synchronizers behind ``wire4724``. Every balancing step
also measures before legalization, and after the stage's repair and detailed placement
the gated branches arrive 35 to 55 ps earlier while the free tree moves 6 ps later. A
step that legalizes first, then per round removes the nearest padding buffer above a
port register more than 15 ps late and adds a sink buffer on the leaf of one more than
20 ps early, gave at the end of the tree stage:

.. list-table::
   :header-rows: 1

   * - Worst port register against its clock's mean
     - clk, SS
     - clk, FF
     - reg_clk, SS
     - reg_clk, FF
   * - stage without the step
     - +60.5 ps
     - +60.6 ps
     - -58.7 ps
     - -44.7 ps
   * - with the balancing step
     - -12.9 ps
     - +11.7 ps
     - +67.1 ps
     - +36.3 ps

It also raised the hold buffers after the tree from 2,704 to 3,355. It was not in the
rebuilt top, whose route had to start by 10:00 to be signed off in the session.

The rebuilt top was signed off (``signoff run signoff/duisburg_taa.toml -j 8 --record``,
2026-12-27 12:32 to 13:48): SIGNOFF OPEN, 24 checks passing, with every failing item
under its pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of 2026-12-26 (21:07 to 22:38)
     - Rebuilt top (2026-12-27 12:32 to 13:48)
   * - setup at SS
     - -246.9 ps (read path, 131 endpoints)
     - -223.9 ps (request station into tile 3, 33 endpoints)
   * - output setup at SS
     - -84.4 ps (``m_group_tvalid``)
     - -141.7 ps (``m_group_tvalid``)
   * - hold at FF
     - -52.7 ps (return data from tile 1)
     - -29.5 ps (``m_group_tready[5]`` into the extract, 9 endpoints)
   * - shift, ``rst_n``
     - removal -160.2 ps, hold -108.9 ps
     - pass
   * - port register skew
     - 122.3 ps on clk (20 registers), 103.5 ps on reg_clk
     - 65.7 ps on clk (1 register, ``u_core_sync.stage2``), reg_clk passes
   * - routing and LVS
     - 37 markers judged, 24 shorts
     - 5 markers judged, 2 shorts on M3; LVS 1 short
   * - electrical
     - 95 slew misses at SS
     - 104 slew misses at SS
   * - DRC, IR drop, bench, coverage, mutants, gatesim, equiv
     - pass
     - pass (IR 2.31%, lines 98.0%, mutants 96.7%)

Flat timing on the partitions' sign-off outputs and the rebuilt top's (``make -j4
flat-timing``, 13:50 to 13:54) reads setup -447.2 ps at SS on the request station's
paths into tile 3's request registers, about 220 ps more than the top reads against the
tile's timing model, and -169.6 ps at FF. Its hold misses (-20.1 ps at FF, -9.1 ps at SS)
are the tile's own ``wr_data_q[49]`` in every tile, and the shift-mode reset paths pass.

The ECO top on the rebuilt top (``signoff run signoff/duisburg_taa_eco.toml -j 7
--record``, 12:33 to 13:57) says SIGNOFF FAIL with 24 checks passing, among them
``frozen`` (25 items), the aging bench and goals, DRC, IR drop, coverage and mutants. It
fails only on its pending DRC row, left from the lost patches, which that run found
nothing under; the row is now taken out. Its other items are the reused top's own
(setup -225.9 ps on 36 endpoints, hold -29.5 ps at FF), and ``levels`` reads the ECO
tile's and the extract's OPEN.

Flat timing of the late change on those runs (``make -j4 flat-timing-eco``, 14:03 to
14:08) reads setup -449.4 ps at SS and -169.9 ps at FF, the rebuilt top's own paths, and
hold -36.1 ps at FF on 155 endpoints of the return station from the changed tiles'
return data, whose hold repair at the top was made on the original tile's views; in
shift the same hold misses stand.

Top: slew at the partition pins, the request station's clock and a resistance-aware route
-----------------------------------------------------------------------------------------

Read on 2026-12-27 from the sign-off of 12:32 to 13:48 and its flat timing. The top's
worst path there ends at ``u_tile3/rd_req_valid[0]`` with 1.46 ns of slew: ``place2889``
(a BUFx12f) drives 109.5 fF with 486.4 ps of wire. Nothing limited that slew, since the
tile's timing model has no ``max_transition`` on its inputs, and its input checks are
single values (``write_timing_model`` takes them with the SDC's driving cell, so the
model does not follow the slew that the top brings). Flat timing read the same paths
about 220 ps worse, since inside the tile the first cells (``hold5624``, a BUFx2, then
the port buffer) see the whole slew. In the route stage's log the first route read
-621.5 ps (``u_tile0/rd_req_index[79]``), and the repair there reached -495.1 ps with
``makeBufferedNet failed`` on the request station's drivers.

Three causes were fixed, each judged before routing on the slow corner:

- Every input pin of the partitions' timing views now carries ``max_transition : 150``
  (``flow/common/abstract.tcl``; 726 pins and buses of the tile, 374 of the extract;
  views written 14:36 to 14:37). The top's repair then buffers such nets, and the top's
  sign-off checks the pins.
- The request station's eight clock gates hung behind five latency delay buffers that
  the tree builder adds to meet the latest gated branch (``delaybuf_0``, ``_1``, ``_2``,
  ``_12`` and ``_13``), so its registers launched late: at global route 676.4 ps against
  the tiles' 505 ps. The tree stage takes them out (``flow/duisburg_taa/cts.tcl``). The
  paths into the station, from the extract's readers, had 427.6 ps to spare at
  placement.
- The request station's nets run 100 to 300 um along the south channel to the four
  tiles, and the global route laid them as M2 and M3 staircases round the crowded M4:
  ``place4695`` (a BUFx3) drove 89.7 fF through 995.6 ps of wire. The first global route
  of the top is now resistance-aware with the worst tenth of the nets first
  (``GRT_TIMING_ARGS`` in ``flow/top.mk``).

The tree stage also balances clk's port registers by leaf (the step described above,
kept to clk, whose port skew failed, and passing only register clock pins to the leaf
buffer): it took 4 delay buffers out of the register tree.

.. list-table::
   :header-rows: 1

   * - Run (2026-12-27, slow corner, the flow's own timing)
     - Before repair
     - After repair
   * - tree stage with the port balance, global route as before (14:40 to 15:24, stopped in hold repair)
     - -991.1 ps
     - -295.3 ps (``u_tile2/rd_req_valid[1]``), 722 hold endpoints
   * - the same tree, global route resistance-aware, no repair (15:17 to 15:23)
     - -616.6 ps
     - not run
   * - tree stage without the padding above the request station, resistance-aware (15:24 to 16:03)
     - -503.2 ps
     - -49.9 ps (``pass_in[319]`` into tile 0, 20 endpoints, TNS -215.9 ps), 301 hold endpoints repaired to +6.0 ps

At the end of the tree stage the worst slack went from -13.7 to -7.1 ps and the hold
buffers from 2,275 to 2,214. The request paths left after the global route's repair are
-9.8 ps (``g_reader[6].index_q[7]`` into ``u_tile0/rd_req_index[73]``), and the core
reset synchronizer's path to ``m_group_tvalid[7]`` is -15.1 ps. The overflow is as
before: 45 edges over capacity on one net (``net7952``), crossing the extract on M3
where it has no tracks.
