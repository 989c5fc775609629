Placement of the top level
==========================

The top was built from synthesis to detailed placement with ``make place-duisburg_taa``
on 2026-12-25 (20:09 to 20:13 UTC, 8 threads), on the partition views that
``flow/common/abstract.tcl`` writes from the partitions' placed databases. Those views have
ideal clocks and placement parasitics, so every boundary figure is an estimate.

The die is 524.448 by 166.860 um. The tiles (121.986 by 113.400 um) stand in a row at a
pitch of 130.176 um, with 8.19 um channels, above a 9.9 um south channel and the extract
(511.920 by 25.380 um). The north band holds the ingest, the descriptor queue and the
synchronizers, with the register block fenced at its west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, slow corner
     - +24.5 ps / 0
   * - Top's own cells after placement (taps included)
     - 10,458
   * - Standard-cell area without taps
     - 1,878 um2
   * - North band / south channel utilization
     - 19.1% / 8.8%
   * - SLVT share of the top's cells
     - 4.3%
   * - Own scan chains
     - 2,920 flops on ``clk``, 289 on ``reg_clk``

Limiting paths
--------------

The worst paths run from the core reset synchronizer's second stage through the gate that
forces ``m_group_tvalid`` low during reset to the south-edge ports::

     slack  depth  startpoint                      endpoint
      24.5     12  u_core_sync.stage2/QN           m_group_tvalid[7]
      30.9      8  s_desc_tvalid                   u_desc_queue.slots_held_q[1]/D
      39.7     12  u_core_sync.stage2/QN           m_group_tvalid[6]

The synchronizer sits in the north band and the gates along the south edge, so the reset
crosses the whole die height inside the 420 ps output budget. This path is the one most at
risk once a clock tree is built. The descriptor input paths carry eight levels of logic
after the 500 ps input delay.

Change from the first top placement
-----------------------------------

The first top placement (18:32) used partition views with the extract at 24.84 um tall and
tiles 102.3 um tall, and read +31.5 ps. After the partitions were rebuilt at
``RETURN_DEPTH`` = 8 (tiles 113.4 um, extract 25.38 um) the die grew from 155.25 to
166.86 um in height and the worst slack fell to +24.5 ps on the same path class.

Not done
--------

No clock tree, hold repair, routing or IR analysis was run at the top. The bump list for
the IR check (63 VDD and 63 VSS bumps at a 25 um checkerboard pitch) is written to
``build/duisburg_taa/power_sources.toml`` and not yet in the sign-off configuration.
