==============================
Duisburg-TAA integration notes
==============================

Duisburg-TAA is delivered as one hard block, ``duisburg_taa``, that holds four
copies of the bank tile and one extract partition. The baseband SoC places one
block per active spot beam, and the copies share nothing. The ports, formats
and registers are given in the Duisburg-TAA interface document and the design
in the Duisburg-TAA specification.


Hand-off views
==============

The Makefile builds every view from a clean checkout. ``make handoff`` writes
the views of the sign-off to ``build/handoff/LEVEL/`` and ``make handoff-eco``
those of the late change to ``build/handoff-eco/LEVEL/``, for the three levels
``taa_bank_tile``, ``taa_extract`` and ``duisburg_taa``. The chip integrates
``duisburg_taa``. The partition views are needed only to time the block flat
or to rebuild it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top with its partitions in place
   * - ``LEVEL.lef``
     - abstract, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, each written in a session of its own
   * - ``LEVEL.v``
     - netlist after scan insertion and routing
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, with the port budgets below
   * - ``duisburg_taa/pass_pin_order.csv``
     - passing-bus pin order, section Passing bus

The views of the late change come from the rebuilt tile in
``build/taa_bank_tile_eco/`` and the top in ``build/duisburg_taa_eco/``,
whose timing models are written again with the new tile's. The top's database
there is the signed-off top read again from its DEF over the changed tile's
abstract; its netlist, placement, wiring and parasitics are those of the
original sign-off. The extract is
delivered unchanged from ``build/taa_extract/``. The tile keeps its pins
through the late change, so both deliveries carry the same pin table.

The parasitics are taken from the level's sign-off run, whose
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` become the slow, typical
and fast files. The runs are ``build/signoff/LEVEL/``, and for the late change
``build/signoff/taa_bank_tile_eco/`` and ``build/signoff/duisburg_taa_eco/``.
These are the files that the sign-off timed, extracted from the database that
it judged. A file is copied only if the run's report lists the delivered
database with the same hash, so parasitics of an older database are refused
(``make check-handoff-bad`` shows the refusals). The flow's own
``build/LEVEL/final.spef`` is one file for all corners and is not delivered.
The kit has one extraction rule set, so the three corner files of a level are
identical. In the sign-off runs of 2026-12-26 each equals the flow's file but
for the date, and the extract's spells its hierarchy divider as ``|`` where
the flow's escapes the ``/`` in net names.

The SDCs take ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, so
they are read where that command is installed.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 20 36

   * - Clock
     - Pin
     - Period, ``func``
     - Uncertainty
     - Levels
   * - ``clk``
     - north
     - 943 ps
     - setup 28 ps, hold 8 ps
     - top, tile, extract
   * - ``reg_clk``
     - west
     - 1,886 ps
     - setup 28 ps, hold 8 ps
     - top

These are the locked limits of each level. In ``shift`` both clock ports are
driven at 10 ns (100 MHz) by the tester, with the same uncertainty. The
partitions have ``clk`` alone.

``reg_clk`` must be ``clk`` divided by two outside the block, with each rising
edge of ``reg_clk`` on a rising edge of ``clk``. The block's constraints
declare it as a clock on its own port, in phase with ``clk``, and time all
paths between the two as synchronous, with no synchronizer. The chip's
constraints must declare the same relation.

The rising edges of ``clk`` and ``reg_clk`` must arrive at the block's pins
within 30 ps of each other, at each corner (Duisburg-TAA specification,
section Clocks and modes). The locked limits hold no skew figure. The
constraints add the 30 ps to the uncertainty of the paths between the clocks,
which gives 58 ps for setup and 38 ps for hold. A larger skew at the pins is
not covered by the block's timing, and the chip's clock tree must be built and
checked to this limit.

Inside every level the sign-off holds the registers on port paths within 5%
of the period from the mean clock arrival, 47.2 ps for ``clk`` and 94.3 ps for
``reg_clk``, because every port budget counts from that mean.


Reset sequence
==============

Both resets are asynchronous at the pins and active low. The clocks must run
while a reset is held, since each reset is released through a two-stage
synchronizer on its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Pin
     - Clears
     - Held low at least
     - Ports ready after release
   * - ``rst_n``
     - core domain, the tiles and the extract
     - 8 ``clk`` cycles
     - within 8 ``clk`` cycles
   * - ``reg_rst_n``
     - register block
     - 4 ``reg_clk`` cycles
     - within 4 ``reg_clk`` cycles

A reset must reach the farthest register of its domain: the two synchronizer
flops, one station register and the single-cycle clear inside the partition,
4 cycles of the domain's clock. ``rst_n`` is counted in ``reg_clk`` cycles,
which makes 8 ``clk`` cycles, because the register block exchanges the core
figures and the wait clear with the core on ``reg_clk`` edges (Duisburg-TAA
specification, section Resets). Each partition's ``rst_n`` is a synchronous
``clk`` input, driven by a register of its own in the top's reset station,
and it stays low for at least as long as the pin.

1. Assert ``rst_n`` and ``reg_rst_n`` for at least their minimum lengths.
2. Release ``reg_rst_n``. Write ``GROUP_ENABLE`` if a group is to stay off
   (its reset value enables all eight).
3. Release ``rst_n`` when the beamformer is about to deliver the first sample
   of a symbol's cyclic prefix.

Either reset may be asserted alone at any time. The readies and valids of the
domain fall to 0 as soon as its reset pin falls, without a clock edge. A core
reset ends a window in progress on a link without ``tlast``. The FFT clusters
must therefore be reset with ``rst_n`` or must discard a window that ends
early. A register reset loses an access in progress, and the AXI4-Lite master
must be reset with it. In ``scan_mode`` the synchronizers are bypassed and the
tester drives the resets directly.


Offset origin
=============

Descriptor starts are sample counts that the block and the scheduler must
agree on. Count 0 is the low sample of the first word accepted on
``s_sample`` after ``rst_n``. After ``rst_n`` the beamformer must resume its
stream at the first sample of a symbol's cyclic prefix, and the scheduler must
restart its count there. A start is the count of the first FFT sample, with
the prefix excluded, so the start of a group with a delay of ``d`` samples in
symbol ``m`` is ``4384 m + 288 + d``.

Counts are 32 bits and wrap. A start must lie within 2^31 samples (4.37 s) of
the current count. The scheduler can check its count against ``SAMPLE_COUNT``,
which gives the count of the next sample to be accepted.


Stream partners
===============

The beamformer must honour ``s_sample_tready``, which is 0 during a core reset
and when the ingest buffer is full. Before the late change the buffer does not
fill outside a reset, because a write wins its tile's next arbitration. The
scheduler must honour ``s_desc_tready``, which stays 0 while four descriptors
wait for their windows. A descriptor should reach the block before its earliest
window is written. A later one is still served while its data is in the window,
and its window overruns otherwise.


Passing bus
===========

The passing bus is a delay of exactly four ``clk`` cycles from ``pass_in`` on
the west edge to ``pass_out`` on the east edge, and the beamformer accounts
for that latency. Each tile holds one flop stage of the bus. The bus has no
reset and carries scan data in ``shift``.

Pin order
---------

Every pin of bit ``b`` stands at one height on M6: ``pass_in[b]`` on the
die's west edge, ``pass_in[b]`` and ``pass_out[b]`` of each tile, and
``pass_out[b]`` on the die's east edge. Each bit can therefore run as one
straight horizontal M6 wire from edge to edge, across the four tiles and the three
8.19 um channels between them. Bit 0 is the lowest, and the height rises with
the bit. A pin is an M6 shape 0.192 um long and 0.032 um wide on the M6 track
grid (0.064 um pitch), and neighbouring bits are 0.192 or 0.256 um apart.

``doc/pass_pin_order.csv`` gives each bit's layer, its height in the die
(``die_y_um``) and its height above the tile's lower edge (``tile_y_um``).
The tiles stand in R0 with their lower edge at 37.440 um, so ``die_y_um`` is
``tile_y_um`` + 37.440. Bit 0 is at 38.544 um and bit 527 at 149.776 um in
the die. The pins lie on these edges:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edge
     - x (um)
     - Pins
   * - die, west
     - 0
     - ``pass_in``
   * - ``u_tile0``, west and east
     - 5.952, 127.938
     - tile ``pass_in``, ``pass_out``
   * - ``u_tile1``, west and east
     - 136.128, 258.114
     - tile ``pass_in``, ``pass_out``
   * - ``u_tile2``, west and east
     - 266.304, 388.290
     - tile ``pass_in``, ``pass_out``
   * - ``u_tile3``, west and east
     - 396.480, 518.466
     - tile ``pass_in``, ``pass_out``
   * - die, east
     - 524.448
     - ``pass_out``

The table and these positions were written by ``scripts/pass_pin_table.tcl``
(the recipe of ``make pass-pin-order``) from the tile floorplan of 2026-12-26
09:46 and the top floorplan of 2026-12-26 00:55. The tile's floorplan places
``pass_in`` and ``pass_out`` at the same heights, and the top's floorplan
places its own pins beside the first and the last tile's. ``make
pass-pin-order`` rereads both floorplans and writes the table again after any
change. It writes nothing and fails if a pin of a bit leaves the bit's height
or layer or its edge, if a tile's pin is not on the net of the bit before it,
or if the tile abstract in the top's floorplan differs from the tile's own
floorplan, in which case the top must be rebuilt on the new tile views. ``make
check-pass-pins-bad`` shows it failing on two damaged tile floorplans.


Port budgets
============

Top ports
---------

The block assumes the input and output delays given for each top port in the
Duisburg-TAA interface document, section Top ports. They count from the mean
clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver and
a 10 fF load, and apply in ``func``. The chip must meet them at its side of
each pin. The ``scan_in`` and ``scan_out`` ports have 250 ps in ``func``,
since a scan flop checks its scan input whatever ``scan_en`` is. Bit 21 of each
is timed on ``reg_clk`` and the others on ``clk``. In ``shift`` every port has
2 ns in and out.

Partitions
----------

The budgets below are those of ``constraints/taa_bank_tile.*.sdc`` and
``constraints/taa_extract.*.sdc``, and the partitions' sign-off
configurations hold them to the same figures. Every budget counts from the mean arrival of
``clk`` at the partition's registers, and every minimum is 0. Each input but
``clk`` is driven by ``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.
``clk`` has the same driver in the sign-off timing and none in the timing
views, where its delay would enter every arc. ``scan_en`` and ``scan_mode``
are held at 0 in ``func`` and at 1 in ``shift``, and have no budget.

Each input pin of a partition's timing views carries ``max_transition : 150``
(ps). OpenSTA's ``write_timing_model`` gives every input check a single value,
taken with the driver above, so a model does not follow the slew that the top
brings. In the top signed off on 2026-12-27 (12:32 to 13:48) one net reached
``u_tile3/rd_req_valid[0]`` with 1.46 ns of slew, and the request station's
paths into tile 3 were 220 ps worse in flat timing than against the model. The
limit makes the top's repair buffer such nets and its sign-off check them. An
integrator who times against these views keeps the slew at every partition
input at 150 ps or less, or times the block flat.

.. list-table:: Bank tile
   :header-rows: 1
   :widths: 40 8 10 10 12 10 10

   * - Ports
     - Dir
     - Min (ps)
     - Max (ps)
     - Clock
     - Driver
     - Load
   * - ``rst_n``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``wr_valid``, ``wr_index``, ``wr_data``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``wr_done``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - ``rd_req_valid``, ``rd_req_index``, ``ret_credit``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``ret_valid``, ``ret_reader``, ``ret_data``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - ``cfg_wait_clear``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``mon_wait_max``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - ``pass_in``
     - in
     - 0
     - 470
     - ``clk``
     - BUFx4
     -
   * - ``pass_out``
     - out
     - 0
     - 470
     - ``clk``
     -
     - 10 fF
   * - ``scan_in``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``scan_out``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - every port but ``clk``, ``scan_en``, ``scan_mode``, in ``shift``
     - both
     - 0
     - 2,000
     - ``clk`` at 10 ns
     - BUFx4
     - 10 fF

.. list-table:: Extract partition
   :header-rows: 1
   :widths: 40 8 10 10 12 10 10

   * - Ports
     - Dir
     - Min (ps)
     - Max (ps)
     - Clock
     - Driver
     - Load
   * - ``rst_n``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``rd_req_valid``, ``rd_req_tile``, ``rd_req_index``, ``ret_credit``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - ``ret_valid``, ``ret_reader``, ``ret_data``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``desc_valid``, ``desc_group``, ``desc_start``, ``wptr_count``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``cfg_group_enable``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``mon_overrun_count``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - ``m_group_tready``
     - in
     - 0
     - 440
     - ``clk``
     - BUFx4
     -
   * - ``m_group_tvalid``, ``m_group_tdata``, ``m_group_tlast``
     - out
     - 0
     - 440
     - ``clk``
     -
     - 10 fF
   * - ``scan_in``
     - in
     - 0
     - 250
     - ``clk``
     - BUFx4
     -
   * - ``scan_out``
     - out
     - 0
     - 250
     - ``clk``
     -
     - 10 fF
   * - every port but ``clk``, ``scan_en``, ``scan_mode``, in ``shift``
     - both
     - 0
     - 2,000
     - ``clk`` at 10 ns
     - BUFx4
     - 10 fF

The ``cfg_`` and ``mon_`` ports are ``clk`` ports at the partitions. Their
crossing to ``reg_clk`` lies inside the top, which times it with the 30 ps pin
skew added.

Split between top and partitions
--------------------------------

The top's trunk puts the top's registers at the partitions' mean register
arrival (Duisburg-TAA specification, section Clock tree), so the budgets of
the two levels count from one clock edge. Every crossing between partitions
passes a register in the top, except the passing bus. With the period ``T`` =
943 ps and the setup uncertainty ``U`` = 28 ps, an output budget ``D`` leaves
the partition ``T - D - U`` from its register to its pin, and an input budget
``D`` leaves it ``T - D - U`` from its pin to its register. What is left of
the cycle belongs to the top's wires and registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 14 24

   * - Crossing
     - Top budget
     - Partition budget
     - Left to the top
     - Top's part
   * - partition output to a top register (``wr_done``, ``rd_req_``,
       ``ret_``, ``mon_``)
     -
     - 250 ps out
     - 250 ps
     - wire and the register's setup
   * - top register to a partition input (``rst_n``, ``wr_``,
       ``rd_req_``, ``ret_``, ``desc_``, ``wptr_``, ``cfg_``)
     -
     - 250 ps in
     - 250 ps
     - the register's clock-to-output and wire
   * - tile ``k`` ``pass_out`` to tile ``k + 1`` ``pass_in``
     -
     - 470 ps out, 470 ps in
     - 25 ps
     - 8.19 um channel on M6
   * - ``pass_in`` pin to ``u_tile0``
     - 470 ps in
     - 470 ps in
     - 0
     - 5.95 um wire on M6
   * - ``u_tile3`` to ``pass_out`` pin
     - 470 ps out
     - 470 ps out
     - 0
     - 5.98 um wire on M6
   * - extract to ``m_group_tvalid``, ``m_group_tdata``, ``m_group_tlast``
       pins
     - 420 ps out
     - 440 ps out
     - 20 ps
     - 2.1 um wire on M5
   * - ``m_group_tready`` pins to the extract
     - 420 ps in
     - 440 ps in
     - 20 ps
     - 2.1 um wire on M5
   * - ``scan_in`` pins to a partition, a partition to ``scan_out`` pins,
       in ``func``
     - 250 ps
     - 250 ps
     - 0
     - about 16 um of wire in the north band

Between two partitions the top keeps ``D_out + D_in - T + U``, because the
flat path counts the uncertainty once and the two budgets count it twice. At
a die pin it keeps the difference between the partition's budget and its own.
The passing bus gives each tile 445 ps on each side of its flop, so two
tiles leave 25 ps for the channel between them. The end tiles take the top's
470 ps whole, so the 6 um wires to the die edges have no budget of their own
and come out of the tile's slack, as do the direct scan wires. The
``m_group_`` budget of the extract is the top's 420 ps plus 20 ps for the
short wire to the south edge. The wire lengths are those of the top's
floorplan of 2026-12-26 00:55.


Scan chains
===========

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - Level
     - Chains
     - Top ``scan_in``, ``scan_out`` bits
     - Flops per chain
   * - tile ``k`` (``u_tile0`` to ``u_tile3``)
     - 4
     - ``4k + 3`` to ``4k``
     - 1,791, 1,792, 1,791, 1,792
   * - extract
     - 4
     - 19 to 16
     - 3,171 each
   * - top, ``clk``
     - 1
     - 20
     - 2,920
   * - top, ``reg_clk``
     - 1
     - 21
     - 289

Every partition has the ports ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
and ``scan_out[3:0]``, and the top has ``scan_in[21:0]`` and
``scan_out[21:0]`` on its north edge, each wired straight to its chain. The
longest chain has 3,171 flops, which take 31.7 us to load at 100 MHz. The
four reset synchronizer flops are on no chain. The lengths are those of the
chain lists that ``make place`` writes for each level, and the same lengths
were measured through the routed netlists by ``tests/scan/check_scan.py LEVEL
--stage final`` (2026-12-26).


Power
=====

Each of the 32 macros is taken at 3.5 mW, its power at one access per cycle,
which is 112 mW of macros per block. This is an assumption for the power grid,
and it is pessimistic, since a tile accesses one of its eight macros per
cycle. The block is fed through bumps on M9 at most 50 um apart. The power of
the standard cells comes from the sign-off power check on the sustained
workload.

Static IR drop is limited to 3% per rail inside the block. A partition's cells
see the drop of the top's grid and that of their own, so the limit is shared
out in the locked limits of each level.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - tile
     - 0.5%
     - 0.47%
     - 0.37%
     - ``signoff run signoff/taa_bank_tile.toml -j 7 --record``, 2026-12-26 19:58
   * - extract
     - 0.5%
     - 0.33%
     - 0.31%
     - ``signoff run signoff/taa_extract.toml -j 6 --record``, 2026-12-26 15:09
   * - top
     - 2.5%
     - 2.04%
     - 2.31%
     - ``signoff run signoff/duisburg_taa.toml -j 6 --record``, 2026-12-26 22:38


Not signed off
==============

No level has reached SIGNOFF PASS. In the whole runs named in section Power
the tile was OPEN (slack, clocks, electrical; ``signoff run
signoff/taa_bank_tile.toml -j 6 --record``, 2026-12-26 23:04) and the extract OPEN.
The top, built again on the routed partitions' views, is OPEN (``signoff run
signoff/duisburg_taa.toml -j 8 --record``, 2026-12-27 19:42), and flat timing fails
(``make -j4 flat-timing``, 2026-12-27 19:46: setup at SS, hold at both corners). The
late change's top is OPEN as well (``signoff run signoff/duisburg_taa_eco.toml -j 7
--record``, 2026-12-27 19:48). Each miss is listed
with its figure and cause among the README's open items. The late change's tile
is OPEN after the repair on its routed wires (``signoff run
signoff/taa_bank_tile_eco.toml -j 7 --record``, 2026-12-27 11:39), with setup
-0.3 ps on one endpoint, hold -26.9 ps at FF, two M3 spacing markers, 182 slew
misses and the base's clock skew and slew open. Its views and those of the top
built on it are delivered by ``make handoff-eco`` as they stand, for integration
trials only.
