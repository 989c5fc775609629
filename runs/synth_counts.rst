Synthesis cell counts
=====================

The partitions are synthesized by OpenROAD-flow-scripts at the slow corner (``CORNER = WC``)
with LVT, RVT and SLVT cells, an empty adder map and ``DFFHQx4`` barred. The counts below
come from the netlist that synthesis writes, before scan insertion, by
``flow/common/cell_counts.tcl``. Buffers, inverters and tie cells are counted apart from the
other logic. Every count excludes the macros, which are listed on their own.

First synthesis
---------------

Run with ``make synth-taa_bank_tile synth-taa_extract`` on 2026-12-25 (17:44 and 17:47 UTC)
with ``RETURN_DEPTH`` = 6. This run set ``RETURN_DEPTH``.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic
     - Inverters
     - Buffers
     - Ties
     - Flops
     - Clock gates
     - Cells
     - Macros
     - LVT / RVT / SLVT
   * - ``taa_bank_tile``
     - 5,091
     - 1,176
     - 798
     - 1
     - 5,678
     - 110
     - 12,854
     - 8
     - 45.3 / 47.0 / 7.7%
   * - ``taa_extract``
     - 16,232
     - 2,099
     - 3,343
     - 1
     - 12,636
     - 180
     - 34,491
     - 0
     - 38.1 / 50.4 / 11.6%

Current synthesis
-----------------

Run with ``make synth-taa_bank_tile synth-taa_extract`` on 2026-12-25 (18:53 and 18:31
UTC) with ``RETURN_DEPTH`` = 8. The extract keeps each group reader as a module of its own
(``flow/taa_extract/synth_keep.tcl``), so that its cells can be fenced into the reader's
slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic
     - Inverters
     - Buffers
     - Ties
     - Flops
     - Clock gates
     - Cells
     - Macros
     - LVT / RVT / SLVT
   * - ``taa_bank_tile``
     - 6,097
     - 1,214
     - 1,001
     - 1
     - 7,166
     - 142
     - 15,621
     - 8
     - 47.3 / 39.8 / 12.9%
   * - ``taa_extract``
     - 17,097
     - 2,166
     - 3,350
     - 1
     - 12,684
     - 180
     - 35,478
     - 0
     - 38.4 / 42.8 / 18.8%

The synthesis buffers are removed at the floorplan, and the resizer buffers the placed
design again.
