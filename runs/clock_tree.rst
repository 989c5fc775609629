Clock trees of the partitions
=============================

The tree of each partition was built from its placed database by
``flow/common/cts.tcl`` (``make cts-taa_bank_tile``, ``make cts-taa_extract``) on
2026-12-25 and 2026-12-26, 6 threads for the tile and 8 for the extract. Timing
is read with the SDC read again after the tree, propagated clocks and placement
parasitics, at the slow (SS) and fast (FF) corners together.

SRAMs on the clock-gate tree
----------------------------

The first tile run put each SRAM clock pin on the nearest leaf of any tree. The
tree builder had put the 142 clock gates on a tree of its own
(``Clock net "clk" for macros has 142 sinks``), and all eight SRAMs landed on one
leaf of it, ``clknet_leaf_5_clk``. The SRAMs were then clocked at 141 ps and the
latest register at 556 ps, and hold stood at -296 ps. Legalization stopped on 75
tree buffers and clock gates inside the passing-bus fence (``DPL-0036``), since
new cells join no group.

The SRAMs were moved to leaves of the register tree (``clkbuf_leaf_*_clk_regs``),
and every new cell inside a fence now joins it before legalization.

Clock-gate clustering
---------------------

Three tree settings were tried on the placed tile with the SRAMs off the net, to
read the spread of the tree alone. With the clock gates clustered in groups of at
most 8 within 30 um, the registers arrived between 278 and 319 ps at the slow
corner. Setting ``-delay_buffer_derate 0.5`` or ``-balance_levels`` gave the same
tree as each other, 140 to 341 ps. The clustering was kept.

Shared leaves and the hold margin
---------------------------------

With two SRAM clock pins on one leaf, that leaf took 62.6 ps instead of 20 to
30 ps, and the flops on it were late by that much. The worst hold path before
repair was a scan input behind that leaf (-61.8 ps, slow corner). Of the scan
inputs within 12 ps of a hold miss, 4,272 had between 0 and 10 ps of slack, so a
hold margin of 12 ps drove the repair to its buffer limit (``RSZ-0060`` after
4,074 hold buffers). Each SRAM now has a driver of its own, and the margin is
6 ps, the difference that flat timing is known to show against a block alone.

That run inserted 6,616 hold buffers in the tile (3,298 endpoints), and 11,887
in the extract (6,546 endpoints), with BUFx2 as the only hold cell. The SRAM
drivers were then fed from the net above their leaf, which clocks each SRAM one
buffer early, and the HB hold buffers were freed for hold repair alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints
     - Hold buffers
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - tile, own SRAM drivers, BUFx2 only
     - 3,298
     - 6,616
     - 24,676
     - +9.5
     - +3.1
   * - tile, SRAM one buffer early, HB cells
     - 3,203
     - 3,173
     - 21,233
     - +11.2
     - +1.0
   * - extract, BUFx2 only
     - 6,546
     - 11,887
     - 49,723
     - +7.6
     - -3.1
   * - extract, HB cells
     - 6,546
     - 2,305
     - 44,444
     - -96.3
     - -5.3

The tile's mean register arrival is 261.6 ps at the slow corner and 162.3 ps at
the fast corner. The extract's is 353.0 and 227.2 ps, with its landing registers
spread from 288 to 427 ps at the slow corner. The extract is 512 um long, and its
300 clock gates feed groups of 64 registers each along the whole strip, so its
tree is well over the planned 250 ps and its skew (254.7 ps at the slow corner by
``report_clock_latency``) is what drives its hold repair. Its worst setup path
after hold repair starts at ``m_group_tready[4]``, whose input took hold buffers
because the skid registers behind it are clocked late. The extract's tree is not
fixed in this pass.

Second pass, fences released
----------------------------

The tree stage now takes the placement fences off before its first
legalization (see the run record Global and detailed routing). The trees
themselves were built by the same commands, so the extract's tree is as long
as before. Its registers' clock arrivals were read on ``cts.odb`` at the slow
corner with placement parasitics (a scratch OpenSTA session over all 12,684
register clock pins, 04:35): 288.7 ps at the earliest, 360.7 ps on average and
412.7 ps at the latest. The 8,192 landing registers behind their clock gates
average 365.0 ps, the ungated registers of the readers about 350 ps; the tree
is long because it runs 256 um each way from the clock pin at the middle of the
north edge, and balances every branch to the gated ones.

.. list-table::
   :header-rows: 1

   * - Run (``make cts-LEVEL``, 2026-12-26)
     - Hold buffers
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - tile, fences released, 04:16
     - 2,942
     - 21,002
     - +101.8
     - +2.7
   * - extract, fences released, 04:17
     - 1,335
     - 44,880
     - +5.1
     - +3.9

The routed tile's mean register arrival is 260.0 ps at SS in its sign-off run
(06:54), with 229.0 ps of skew. The extract's tree is still over the planned
250 ps, and is not changed in this pass.
