Placement of the partitions
===========================

Both partitions were built from synthesis to detailed placement with ``make place`` on
2026-12-25 (19:20 to 19:34 UTC, 6 threads, 14 min 6 s), at ``RETURN_DEPTH`` = 8. Timing is
read at the slow corner with the functional constraints, ideal clocks, the platform's wire
parasitics and a clock wire on M5, 5% derates on cells and nets and 10% on the SRAM. Scan
enable is left free, so the shift paths are timed with the functional ones. The SRAM has a
typical view only, so every figure on a path through it is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization after scan
     - Cells after repair
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - ``taa_bank_tile``
     - 121.986 x 113.400
     - 52.1%
     - 16,338
     - 8.2%
     - +147.0
     - 0
   * - ``taa_extract``
     - 511.920 x 25.380
     - 54.9%
     - 34,903
     - 13.0%
     - +57.5
     - 0

Utilization is measured by ``flow/common/utilization.tcl`` on ``build/LEVEL/scan.odb``.
After repair it reads 54.7% in the tile and 57.7% in the extract. The cell counts and the
SLVT share come from ``flow/common/cell_counts.tcl`` on the placed database. Both databases
pass the floorplan and scan check (``scripts/check_floorplan.tcl``), and
``signoff run signoff/LEVEL.toml --early build/LEVEL/place.odb`` ends in SIGNOFF PARTIAL
with all five checks that it runs passed (lock, placement, exceptions, constrained, sdc).
A second ``make place`` after a change of comments in the floorplan scripts rebuilt an
identical floorplan, skipped scan insertion and gave the same figures.

Limiting paths
--------------

In the tile the worst endpoints are the ``pass_out`` ports, at +147.0 ps: a passing-bus
flop in the centre channel drives its east pin through 3 cells against the 470 ps output
budget. The grant-to-address path has +176.1 ps against the 60 ps that it must keep::

    Startpoint: u_bank_arbiter.after_last_q[0]$_SDFFE_PN1P_
    Endpoint: u_macro_array.u_macro7.u_macro
       688.9   data arrival time    (13 cells, two of them repair buffers)
       176.1   slack (MET)

In the extract the worst path runs from the group-enable register in the centre strip to
the overrun counter of reader 0, at the west end of the partition, through 13 cells
(+57.5 ps). The paths from ``desc_group_q`` to the overrun counter of reader 7, at the east
end, follow at +79 ps. Both cross half the partition from the edge registers at its centre.

Runs that changed the flow
--------------------------

The resizer buffered scan enable, with 12,684 loads in the extract, as one chain of 69
``BUFx16f`` cells. The floorplan check stopped tracing it at 64 stages. Scan enable now
gets its own tree by location after stitching (153 leaf and 13 trunk buffers in the extract,
100 and 10 in the tile), and the resizer sizes it.

With a fence for every group reader and narrow unfenced gaps between them, global placement
did not converge (``GPL-0305``, the overflow of the unfenced cells stayed at 0.95). With the
edge registers in a fence of their own and every row fenced it stopped on ``GPL-0301``
(utilization infinite). The edge registers now share a 10.8 um fence at the centre, and the
fences leave out the top row. Repair cells join the fence in which the resizer put them.

At ``RETURN_DEPTH`` = 6, 56 rows south of the tile's macros gave 52.0%. At 8 the same
outline read 64.7%, and 97 rows bring it back to 52.1%.

Not done
--------

No clock tree, hold repair or routing was run, and the fast corner was not reported. The
SRAM's Liberty is read for both corners from one file, which OpenSTA reports as
``STA-1140``.
