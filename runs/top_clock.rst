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

Second build: partitions balanced against each other
----------------------------------------------------

``flow/duisburg_taa/cts.tcl`` now balances the partitions before it delays the
top's own trees. Each partition's register arrival (its clock pin's arrival in
the top plus the mean register arrival in its view's latency file) is raised
to within 8 ps of the latest partition's, at the slow corner, by delay buffers
ahead of its driver, with the target taken once. A first version took the
target again every round; then the partition that passed it raised it for the
others, and the arrivals climbed by 17 ps a round (scratch run, about 04:20). The
delay chains' target is now taken again at every stage instead: in a build
with that target taken once (05:55) the top's registers ended 30 ps after the
partitions at the slow corner,
because the chain's first buffer unloads the ``clk`` port, whose driving cell
then reaches the partition trunk sooner. The chains and the partitions' delay
buffers are SLVT BUFx2 (``TRUNK_DELAY_CELL``), like the partitions' trees, so
that they scale alike to the fast corner; with LVT the ``reg_clk`` registers
stood 44 ps ahead of the partitions at the fast corner, with SLVT 30 ps.

The build (``make grt-duisburg_taa ABSTRACT_STAGE=grt NUM_CORES=4``, 06:08 to
06:28) used partition views written from the partitions' databases after global
routing, with placement parasitics, so that the top could start before their
detailed routes ended. Their latency files gave 228.0 ps (tile) and 344.7 ps
(extract) at the slow corner.

.. list-table::
   :header-rows: 1

   * - Slow corner, registers (mean)
     - First build (01:13)
     - Second build (06:14)
   * - partition clock pins
     - 86.6 to 182.0 ps
     - 117.5 (extract), 229.3 to 239.8 ps (tiles)
   * - partitions' registers
     - 340 to 488 ps
     - 457.3 to 467.8 ps
   * - top ``clk`` / ``reg_clk`` registers
     - 431.0 / 423.9 ps
     - 461.0 / 457.7 ps

At the fast corner the partitions' registers stood at 310.3 ps on average, the
top's ``clk`` registers at 294.6 ps and its ``reg_clk`` registers at 279.8 ps.
After the tree and repair at both corners (2,618 hold buffers, 13,915 cells)
the top read -37.9 ps setup and -25.6 ps hold; at global route before repair
-344.4 / -165.9 ps with 593 edges over capacity, and after repair -107.8 / -28.1
ps (14,916 cells). The worst setup paths run from the core reset synchronizer
into the extract, to ``m_group_tvalid``, which the extract's view times from
its ``rst_n`` input.
