Top clock trunk
===============

The top's tree was built by ``flow/duisburg_taa/cts.tcl`` (``make cts-duisburg_taa
ABSTRACT_STAGE=cts``, 3 threads) on 2026-12-26 at 01:09 UTC. The partitions' views
and register arrivals in this run were written from their databases after the
clock tree, with placement parasitics, because their routing had not finished.
The top's floorplan, placement and tree were rebuilt on those views.

The first run stopped at the partitions' arrival (``key "clk" not known in
dictionary``), because the arrival at a pin was read before the timer had
updated. The second ran through.

Arrivals
--------

Before the delay chains the partitions' clock pins were reached at 117 to 182 ps
at the slow corner, through the partition trunk and its repeaters
(``repair_clock_nets`` put 29 buffers in 18 long nets). With the tile's 256.8 ps
and the extract's 370.3 ps of register arrival behind the pin, the partitions'
registers were at 340 to 488 ps. The tree builder had already delayed the top's
own registers to 426.6 ps by balancing its clock gates (57 delay buffers), so the
``clk`` chain took one stage and the ``reg_clk`` chain 17.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partitions' registers (mean)
     - Top ``clk`` registers
     - Top ``reg_clk`` registers
   * - slow
     - 395.8 ps
     - 431.0 ps
     - 423.9 ps
   * - fast
     - 277.5 ps
     - 272.5 ps
     - 243.9 ps

The slow corner's top registers stand 35 ps after the partitions' mean, because
the chain's buffer moved the partition trunk as well (the partitions' mean fell
from 426.6 to 395.8 ps once the chain was in). The trunk branches to the
partitions are not balanced against each other: at the slow corner tile 1's pin
is reached at 86.6 ps and tile 3's at 151.2 ps. Paths between tiles see that
difference in flat timing.

After repair at both corners the top stood at -64.1 ps setup (reset-gated
``m_group_tvalid`` from the core reset synchronizer) and -72.4 ps hold, with
2,953 hold buffers and 14,971 cells.
