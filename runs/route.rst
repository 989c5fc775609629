Global and detailed routing
===========================

Global routing runs in ``flow/common/grt.tcl`` on the database after the tree,
with repair on global-route parasitics, and detailed routing in
``flow/common/route.tcl``. The runs below were made on 2026-12-26 (UTC).

Tile: an edge used forty times over
-----------------------------------

The first two global routes of the tile stopped at once, with the same line both
times, although the hold buffers had changed from 6,616 to 3,173 and the
adjustments of M5 and M6 from 0.25 to 0.1 and 0.05 in between::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (58, 125) usage=2623 limit=2600

Two scratch routes then read the placed database and the database after the
tree, the second with the tree's double-spacing rule taken off the clock nets,
both without ``pin_access`` ahead of the router. Both routed with no overflow.
The flow now takes the rule off the clock nets and leaves ``pin_access`` to the
router. Which of the two caused the stop was not isolated.

Tile: detours after global routing
----------------------------------

The route had no overflow, but its parasitics moved the worst setup slack from
+11.2 ps to -566.9 ps and the worst hold slack from +1.0 ps to -250.3 ps. The
worst setup path is a ``pass_out`` flop whose output net carries 28.7 fF (slew
378 ps), and the worst hold path has a clock net of 90.9 fF behind a clock gate
of the write queue, about four times the length between its pins. Over the
macros only M5 and M6 are free, M6 carries the 1,056 nets of the passing bus,
and nets between the channels go round the macro columns. After repair at
global route the tile stood at -542.2 ps setup and -217.0 ps hold, with the
worst paths through three HB4 hold buffers of about 150 ps each at the slow
corner and a 70 fF net to an SRAM's write data.

Extract: horizontal overflow
----------------------------

The extract is a strip 25.38 um tall and 512 um long. After the tree and hold
repair it holds 44,444 cells. Its global route stopped after 8 rounds with this
overflow, all of it on the horizontal layers::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              260900        210619           80.73%            10 /  1 / 25239
  M3              435466        254225           58.38%             2 /  2 / 269
  M4              345355        280160           81.12%            11 /  0 / 23408
  M5              362193         90493           24.98%             1 /  3 / 223
  M6              271791        201576           74.17%             8 /  0 / 8044
  Total          1675705       1037073           61.89%            32 /  6 / 57183

An incremental round after repair with this overflow lost the routes
(``EST-0005``), so the extract's global route now runs without repair, and its
detailed route stops after three rounds. The strip needs more horizontal tracks
than its height gives, and the 9,000 cells that the tree and hold repair added
to it made that worse. The extract is not fixed in this pass.

Extract: fenced groups packed at legalization
---------------------------------------------

The overflow was read again from the router's guides (``route.guide``) by
counting, at every 8 um of the strip, the guide segments on M2, M4 and M6 that
cross it. Readers 0, 1, 5, 6 and 7 crossed a cut about 400 times inside the
reader, but readers 2, 3 and 4 up to 1,170 times, and all the overflow lay
between x = 128 and 352 um. Their cells had moved 6 to 8 um on the median
between ``place.odb`` and ``cts.odb`` (readers 0, 1, 5, 6 and 7: none), and
stood in bands along the fences' edges with holes in the middle. The first
``detailed_placement`` after the tree had reported::

  Total cells:                     232
  Diamond Move Success:            232 (100.00%)
  total displacement      95927.4 u
  average displacement        2.5 u
  original HPWL          384163.2 u
  legalized HPWL         488661.6 u
  delta HPWL                   27 %

The same legalization was repeated on a copy of the database taken just before
it (scratch runs of the stage's first half, 04:00 to 04:10 UTC): with ``-max_displacement
{2000 300}`` it gave the same 27%, and with the groups and regions deleted it
gave 2% and at most 3.2 um of displacement. A global route of that scratch
database (settings of the run above, no hold buffers yet) left 6 edges over
capacity instead of 57,183. The detailed placer legalizes a fenced group cell by
cell, and once one cell of a group finds no site it places the whole group
again against the fence's edges.

The fences shape only the global placement, so ``flow/common/cts.tcl`` now
takes the groups and regions off (``release_fences`` in
``flow/common/regions.tcl``) before its first legalization, and the cells keep
the places that the fences gave them. The extract's global route then returned
to 100 rounds with repair, like the tile's, and its detailed route to eight
rounds.

.. list-table::
   :header-rows: 1

   * - Extract, ``make grt-taa_extract`` (6 threads)
     - Fenced legalization, 01:32
     - Fences released, 04:36
   * - legalized wire length after the tree
     - 488,662 um (+27%)
     - 390,088 um (+2%)
   * - hold buffers after the tree
     - 2,305
     - 1,335
   * - slack after the tree, setup / hold
     - -96.3 / -5.3 ps
     - +5.1 / +3.9 ps
   * - global route: demand, edges over capacity
     - 1,037,073, 57,183
     - 790,339, 0
   * - slack at global route before repair
     - -210.7 ps setup
     - -65.5 / -46.1 ps
   * - slack after repair at global route
     - (no repair)
     - +4.5 / -6.4 ps
   * - cells
     - 44,444
     - 47,073

The tile's tree stage legalized with its fences too (7% more wire). With them
released it read +101.8 ps setup and +2.7 ps hold after the tree (2,942 hold
buffers, 21,002 cells), -520.3 / -186.7 ps at global route and -144.8 / -43.2
ps after repair there (22,784 cells), against -542.2 / -217.0 ps after repair
before.

Tile: detailed route and the first whole sign-off
-------------------------------------------------

A first detailed route of the tile was down to 4 markers after six rounds
(12,799, 2,619, 2,294, 37, 28, 4) and stayed there, so it was stopped and the
tile was routed again with eight rounds (``make route-taa_bank_tile``, 8
threads, 01:57 to 03:02), which ended at the same 4 markers. The final stage
(``make gds-taa_bank_tile``) then read, with the extracted parasitics, setup
-615.9 ps and hold -171.9 ps. The layout picture is ``final_taa_bank_tile.png``.

``signoff run signoff/taa_bank_tile.toml -j 8 --record`` (03:07 to 03:27) gave
SIGNOFF FAIL. Lock, design, bench, coverage, mutants and size passed, and
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna
(the kit has no rules), power, corners, parasitics, sdc, constrained,
exceptions and record failed only because their rows in the open-items list had
nothing left under them. Those rows are gone. The checks that failed on the
layout::

  routing   Min_Area/M2 7126, Corner_Spacing/M3 2238, Corner_Spacing/M4 1820, 10 more rules
  drc       V1.M2.EN.2 7072, M3.S.6 766, M2.S.6 125; 6 database wires missing from the GDS
  ir        drop/VSS 1.1129 % (at most 0.5), 7.79 mV at (32.616, 57.24)
  slack     output_setup/func/SS -0.5706 ns, pass_out[411]; setup 2180 of 15066 endpoints miss
  clocks    port_skew/func/SS/clk 0.11978 ns (at most 0.04715); slew/func/TT 685.73 ps (at most 60)

The routing, drc and lvs failures come mostly from a flow fault: the final
stage wrote the database and DEF after ``extract_parasitics``, which drops the
router's patches (minimum-area and enclosure patches among them). The stage now
writes them first. With the final stage run again on the same routed database
(``make gds-taa_bank_tile``, 03:29) and ``signoff run signoff/taa_bank_tile.toml
--only routing,drc,lvs --out build/signoff/tile-layout`` (03:40), drc and lvs
pass and routing keeps only the router's own 4 markers::

  rules/Metal_Spacing/M4: 4, inst:u_macro_array.u_macro1.u_macro and u_macro_array.u_macro0.read_data[0] at 17.248 70.800 um

The timing, clock and IR failures stand on their own and follow from the
detours at global routing, the HB4 hold cells and the tile's grid. They were
not run again.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - Value
   * - placed cells
     - 23,861
   * - utilization (cells, taps and macros over the core)
     - 75.9%
   * - signal wire length
     - 355,299 um
   * - setup slack, func, SS / TT / FF
     - -570.6 / -274.3 / -106.3 ps
   * - hold slack, func, SS / TT / FF
     - -122.1 / -151.0 / -171.9 ps
   * - clock latency, skew
     - 288.4 ps, 330.7 ps
   * - power (workload), of which SRAMs
     - 62.3 mW, 51.9 mW
   * - IR drop
     - 1.11%

Tile: second pass with the fences released
------------------------------------------

The tile went through the tree, global and detailed routing and the final stage
again with the fences released (``make grt-taa_bank_tile`` with 4 threads from
04:13, ``make gds-taa_bank_tile`` with 8 threads from 05:17 to 06:13). The
detailed route went 11,756, 2,223, 1,746, 206, 64, 54 and then 4 markers, the same
4 as before. ``signoff run signoff/taa_bank_tile.toml -j 4 --record`` (06:14 to
06:54) ended ``SIGNOFF OPEN``: 22 checks passed, and routing, ir, slack, clocks
and electrical failed, each with its row in the open-items list::

  slack      setup/func/SS -0.14911 ns, pass_in[235] to u_pass_stage.pass_out[235]$_DFF_P_/D; 243 of 15066 endpoints miss
  slack      hold/func/FF -0.029119 ns, return-queue slot 7 to slot 5 scan input; 14 of 15066 endpoints miss
  slack      pulse_width/func/SS -0.22682 ns, g_reader[7].u_return_queue.g_slot[5].data_q[14]$_DFF_P_/CLK
  clocks     port_skew/func/SS/clk 0.055166 ns (at most 0.04715); slew/func/TT 686.4 ps (at most 60), 1006 of 7166 pins
  ir         drop/VDD 0.70229 % (at most 0.5); drop/VSS 0.55414 %
  electrical slew/func/SS 633 pins over; capacitance 4 hold-cell outputs; 4 ports without a buffer
  routing    rules/Metal_Spacing/M4: 4 (the router's markers at SRAM pins 0 and 1)

The 686 ps clock slew is on the leaves of the gated return-queue slots. One
slot's 64 registers stand over a region of 57 by 39 um across the macro columns
(the tree builder's sink region), and a leaf net of the slot of reader 7, slot
5, with 4 registers and a dummy load, was routed 370.6 um long (148 um of it on
M3). The worst setup path is a pass flop fed from ``pass_in``; among the paths
into the SRAMs, the worst in the final stage's report (``final.log``) is the
request FIFO's head index to ``ce_in`` of macro 3 at -23.2 ps, through four HB4
hold cells (100 to 170 ps each at SS) that hold repair put there for the SRAM's
50 ps hold. ``scripts/report_sram_inputs.tcl`` read the sign-off run's netlist
and SS parasitics with the functional SDC (07:45): the worst address input has
+45.1 ps (request FIFO head of reader 3 to ``addr_in[5]`` of macro 6), the
enables -23.2 ps, the write data +54.1 ps and the write enables +208.9 ps. The
tile's target of 60 ps on its grant-to-address paths is not met.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - First pass, 03:27
     - Fences released, 06:54
   * - placed cells
     - 23,861
     - 22,784
   * - utilization (cells, taps and macros over the core)
     - 75.9%
     - 75.1%
   * - signal wire length
     - 355,299 um
     - 345,637 um
   * - setup slack, func, SS / TT / FF
     - -570.6 / -274.3 / -106.3 ps
     - -149.1 / +31.8 / +99.6 ps
   * - hold slack, func, SS / TT / FF
     - -122.1 / -151.0 / -171.9 ps
     - -4.3 / -3.1 / -29.1 ps
   * - clock latency, skew (SS)
     - 288.4 ps, 330.7 ps
     - 260.0 ps, 229.0 ps
   * - power (workload), of which SRAMs
     - 62.3 mW, 51.9 mW
     - 61.6 mW, 51.9 mW
   * - IR drop
     - 1.11%
     - 0.70%

The layout picture is ``final_taa_bank_tile.png``.

Extract: detailed route and sign-off
------------------------------------

With its global route clean, the extract routed in eight rounds
(``make gds-taa_extract``, 6 threads, 04:37 to 06:58): 31,844, 6,154, 5,689,
274, 51, 3, 3 and 0 markers, the first three rounds about 30 minutes each. The
final stage read +5.6 ps setup and -12.0 ps hold. The first ``signoff run
signoff/taa_extract.toml -j 6 --record`` (06:58 to 07:33) ended ``SIGNOFF FAIL``
only because the open-items list still held its rows from before routing, with
nothing under them; with those rows gone, the second (07:38 to 08:11) ended
``SIGNOFF OPEN``: 23 checks passed, among them routing, drc, lvs and ir, and
slack, clocks and electrical failed::

  slack      hold/func/FF -0.008835 ns, landing read pointer to a landing entry's scan input; 14 of 25548 endpoints
  clocks     port_skew/func/SS/clk 0.060689 ns (at most 0.04715), 204 of 1160 port registers; slew/func/TT 85.9 ps on 4 pins
  electrical slew/func/SS 151 pins over (worst 446 ps in reader 0); 12 ports without a buffer (m_group_tready and 4 more)

.. list-table::
   :header-rows: 1

   * - Figure (signoff, extract)
     - Value
   * - placed cells, utilization
     - 47,073, 69.8%
   * - signal wire length
     - 476,806 um
   * - setup slack, func, SS / TT / FF
     - +7.5 / +124.6 / +173.5 ps
   * - hold slack, func, SS / TT / FF
     - +6.1 / +3.9 / -8.8 ps
   * - clock latency, skew (SS)
     - 403.6 ps, 130.4 ps
   * - power (workload)
     - 11.1 mW
   * - IR drop
     - 0.33%

The layout picture is ``final_taa_extract.png``.

Top: second build, detailed route and sign-off
----------------------------------------------

The top was built again from placement on partition views taken from the
partitions' global-route databases (``ABSTRACT_STAGE=grt``; see the run record
Top clock trunk), so that it could start while the partitions were still being
routed. Its global route left 593 edges over capacity (``-allow_congestion``,
10 rounds), most of them in the north-west corner at the register block and in
the south channel at the extract's control pins. The detailed route (``make
final-duisburg_taa ABSTRACT_STAGE=grt NUM_CORES=8``, 06:28 to 07:43) went
7,832, 1,798, 1,589, 507, 371, 295, 283, 275, 177, 129 and 97 markers in its
ten rounds, and the final stage read -33.8 ps setup and -85.1 ps hold on the
views from global route. ``make gds-duisburg_taa ABSTRACT_STAGE=grt`` wrote the
GDS with the partitions' routed GDS under their abstracts (07:47). The
partitions' views were then written again from their routed databases (``make
views-taa_bank_tile views-taa_extract``, 07:49), and the top's sign-off run read
those. Their LEFs are the same files as before; their latency files give 229.3
ps (tile) and 373.6 ps (extract) at the slow corner, against 228.0 and 344.7 ps
from global route, so the extract's registers stand about 29 ps later than the
top's balance assumed.

``signoff run signoff/duisburg_taa.toml -j 8 --record`` (07:50 to 09:02) ended
``SIGNOFF FAIL``. Fifteen of its failures were open-item rows from before
routing with nothing left under them; those rows are gone. The real misses::

  structure   2 constant outputs (s_axil_bresp[0], s_axil_rresp[0]), 60 unread inputs of the AXI4-Lite port
  routing     97 router markers, 59 of them at the register block (x 0 to 50, y 140 to 166 um)
  drc         M4.S.2 4 at (29.47, 159.42); V6.S.1-2-3 1 at (344.88, 82.19)
  lvs         16 shorts
  ir          drop/VSS 2.5783 % (at most 2.5), 18 mV at u_tile3
  slack       output_setup/func/SS -0.21064 ns, u_tile3/pass_out[316]; setup/func/SS -0.1425 ns, pass_in[235] into u_tile0;
              hold/func/FF -0.042298 ns, m_group_tready[0] into u_extract, 61 endpoints; removal/shift -0.046513 ns, reg_rst_n
  clocks      port_skew/func/SS/clk 0.062081 ns (at most 0.04715), 19 of 570 port registers
  electrical  slew/func/SS 150 pins over, worst place3303/A 0.6398 ns
  levels      tile OPEN; extract: its second run had emptied its folder when this check ran

.. list-table::
   :header-rows: 1

   * - Figure (signoff, top)
     - Value
   * - placed cells, utilization
     - 14,916, 81.6%
   * - signal wire length
     - 289,912 um
   * - setup slack, func, SS / TT / FF
     - -210.6 / -59.7 / +26.8 ps
   * - hold slack, func, SS / TT / FF
     - -4.8 / -12.7 / -42.3 ps
   * - clock latency, skew of the top's own registers (SS)
     - 474.4 ps, 200.1 ps
   * - power (workload), of which the tiles
     - 252.5 mW, 246.3 mW
   * - IR drop
     - 2.58%

Flat timing (``make -j4 flat-timing``, 08:22 to 08:27) then read the three
sign-off runs' netlists and parasitics. Its first attempt (08:11) stopped on
662,972 warnings reading the extract's SPEF under ``u_extract``: the extract's
netlist keeps its readers' paths in its names, and OpenSTA took their slashes
for levels of hierarchy. ``scripts/flat_timing.tcl`` now reads run-time copies
with those slashes respelt on both sides; its seven bad inputs
(``tests/flat/run_bad_case.sh``, 08:27 to 08:39) still fail as they should::

  flat func slow: setup -237.9 ps (1024 endpoints), hold -39.9 ps (11 endpoints); FAIL
  flat func fast: setup 98.8 ps, hold -65.6 ps (283 endpoints); FAIL
  flat shift slow: hold -46.5 ps (13 endpoints); FAIL
  flat shift fast: hold -65.6 ps (285 endpoints); FAIL

The worst flat setup paths are ``pass_in`` into tile 0's pass flops and the
request station into tile 0's request inputs. The layout picture of the top is
``final_duisburg_taa.png``.
