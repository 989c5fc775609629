Runs
====

Every run below was made on 2026-12-25 at the slow corner (SS, 0.63 V, 100 C) with 943 ps,
28 ps setup uncertainty and 5% derates (10% on the SRAM). Placement timing uses ideal
clocks and the platform's wire parasitics. Hold, global-route overflow and DRC are not
measured before routing, so those columns are empty. Area is the standard-cell area without
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``make synth-*``, ``RETURN_DEPTH`` = 6, 17:44
     - tile, extract
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,421 (tile)
     - ``synth_counts.rst``
   * - ``make place-taa_bank_tile``, ``RETURN_DEPTH`` = 6, 17:57
     - tile
     - detailed placement
     - +107.7
     - 0
     - 
     - 
     - 
     - 2,983
     - ``place.rst``
   * - ``make place``, ``RETURN_DEPTH`` = 8, 20:03
     - tile
     - detailed placement
     - +147.0
     - 0
     - 
     - 
     - 
     - 3,717
     - ``place.rst``
   * - ``make place``, 20:05
     - extract
     - detailed placement
     - +57.5
     - 0
     - 
     - 
     - 
     - 7,166
     - ``place.rst``
   * - ``make place-duisburg_taa``, 20:13
     - top
     - detailed placement
     - +24.5
     - 0
     - 
     - 
     - 
     - 1,971
     - ``place_top.rst``
