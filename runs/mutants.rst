Mutants and better tests
========================

The first mutant run of the top level,
``signoff run signoff/duisburg_taa.toml --only mutants,coverage`` on 2026-12-25 (18:43 UTC),
passed coverage and the control draw but missed the main bar::

    PASS  coverage     3 of 3 items passed, 66 s
    FAIL  mutants      1 of 2 items passed, 484 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The five survivors showed where the testbench looked too little:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it survived
     - Test added
   * - ``advanced_q`` stuck at 0 in a reader's request issue
     - A reader could request the word just past the published pointer, which the SRAM
       usually already held, because the pointer lags the writes by several cycles.
     - ``laps``: every reader waits at a stopped write pointer one lap after the rows were
       written, and the beats delivered must equal the samples accepted.
   * - A stamp bit in the wait monitor and in a request FIFO
     - ``BANK_WAIT_MAX`` was printed but not checked.
     - Every run ends with every tile at or below the 85-cycle bound of the specification,
       and ``registers`` reads exactly 0 after uncontended reads at many stamp values.
   * - The core synchronizer's first stage stuck at 1
     - Nothing measured the exact release of the core reset.
     - The interface now gives the release edge of each ready, and every run checks it.
   * - The reset value of the station's wait clear
     - It is masked by the tile's own delayed reset and cannot be seen at the ports.
     - None possible. ``registers`` checks that the core figures survive a register reset
       alone and that a core reset alone clears them.

After these tests,
``signoff run signoff/duisburg_taa.toml --only bench,mutants`` (19:30 UTC) caught 29 of 30
and 20 of 20 in the control draw. The extract's own draw
(``signoff run signoff/taa_extract.toml``, 19:45 UTC) passed both bars but left seven
survivors in its readers: the overrun limit of the look-ahead check, the overrun count
above 1,023, the zero windows after dropped parts, the full test of the command FIFO and
the step to the next command. The testbench then gained an overrun edge for every group,
exact zero windows after 1 to 3 dropped parts in every group, a full command FIFO in every
group and 1,025 drops in every group. Each of the seven was then caught on a local copy of
the RTL with the mutant applied in every reader.

``.ci/run`` on a clean clone (2026-12-25, 20:55 to 21:11 UTC, ``make -j3 ci``) then gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``duisburg_taa``
     - 98.0%
     - 98.0%
     - 29 of 30
     - 20 of 20
   * - ``taa_bank_tile``
     - 94.4%
     - 94.9%
     - 30 of 30
     - 20 of 20
   * - ``taa_extract``
     - 99.0%
     - 98.7%
     - 30 of 30
     - 20 of 20

The survivor of the top's draw is the reset value of the station's wait clear.

Not covered: more than 64 pending drops in one group (about 14 s of simulation, over the
budget) and the saturation of the pending drops at 255.
