==========================
Duisburg-TAA design review
==========================

The plan of Duisburg-TAA was reviewed against the block implementation
specification before design work began, and a second review of the plan
followed. Each finding was shown with a failing case. The findings of the
first review are DR-1 to DR-15 and those of the second R2-1 to R2-5. The late
change, aging in the bank arbiter, was reviewed in the same way against the
frozen design, and its findings are LC-1 to LC-3. Runs named below are runs of
the top-level testbench unless another check is named. A cover marked open
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 28 26

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Channels of 16 and 11 um between macro columns left 12 and 7 um of
       rows inside the halos. The passing-bus flops and macro drivers fell
       into the south band of the tile at about 90% utilization.
     - All channels between macro columns are 18 um. The tile is about 122 by
       114 um and the die about 524 by 160 um.
     - Floorplan check in CI (channel widths, rows, utilization).
   * - DR-2
     - serious
     - With all eight readers on written data each tile is offered 2 requests
       per cycle against 0.94 read slots, a request waits about 40 cycles, and
       the figure reads about 7.5 samples per cycle instead of the specified
       rate. Counted from the FIFO head, the wait does not reach the 12 cycles
       of the late change.
     - The sustained workload is paced like a live beam, and its goal is the
       offered load of 3.476 samples per cycle, locked at 3.46. Waits run from
       arrival to grant. Peak and capacity are separate runs.
     - workload (``output_samples_per_cycle``, ``max_bank_wait_cycles``),
       peak, capacity (requests wait over 12 cycles).
   * - DR-3
     - serious
     - After the late change an aged read beats the writer. With one write
       queue entry and no ready, a write that arrives during a 12-cycle wait
       overflows and the word is lost.
     - Four write credits per tile in the ingest, returned by ``wr_done``.
       Aged writes rank above aged reads.
     - credits (write credits at their limit), Murphi message and tile
       pipeline models with aging (pass), aging with the patched RTL (aged
       reads hold writes back and the ingest runs out of credits, every word
       checked).
   * - DR-4
     - serious
     - A pointer that counted ``wr_done`` pulses ran ahead when tile 1
       finished word 4n + 1 before tile 0 finished 4n. A reader could then
       fetch a word of the previous lap.
     - The pointer is the smallest ``4 a(k) + k`` over the tiles.
     - Murphi message model, with tiles finishing in any order (a variant
       with the old pointer rule fails in 4 steps, the rule as built passes).
       With the patched RTL, aging (reader 0 reads at the write pointer while
       aged reads delay writes at the tiles, every word checked). The bench
       cannot see the order of ``wr_done`` pulses at the ports.
   * - DR-5
     - serious
     - With descriptors held only in the top, one stalled FFT kept the next
       descriptor back. The other groups then got their offsets up to 2.7
       symbols late and found their data overwritten.
     - A command FIFO of four windows per reader. A part that meets a full
       FIFO is dropped and counted as an overrun of that group.
     - stalls (one FFT stalled over four symbols while the others go on).
   * - DR-6
     - serious
     - A gated register with a synchronous reset kept its old value through
       ``reg_rst_n``, because no write opened its gate during the reset.
     - A clock gate whose registers have a reset is enabled while the reset
       is asserted.
     - resets, registers (reset value of every register after each reset in
       mid-traffic).
   * - DR-7
     - serious
     - With 28 mW of macros on a tile, the top grid's drop came to about 1.8
       to 2.3% against a 2.0% top share, while the tile used little of its
       1.0%.
     - 0.5% in each partition and 2.5% in the top, supply bumps on M9 at most
       50 um apart.
     - signoff ``ir`` at each level. Open: needs the routed layout.
   * - DR-8
     - serious
     - Top output budgets that end at a partition register (``pass_out`` at
       470 ps, ``m_group_`` at 420 ps) had no slack once a 260 to 300 ps
       partition insertion delay came after the top's clock arrival.
     - The top delays its own registers to the partitions' register arrival,
       and each partition holds its insertion delay to about 250 ps.
     - signoff timing at the top, flat timing. Open: needs the routed layout
       and its parasitics.
   * - DR-9
     - serious
     - A registered ``m_group_tready`` lost a beat whenever the FFT dropped
       ready, or halved the link rate.
     - ``m_group_tready`` drives a two-entry skid buffer at each link
       directly.
     - peak, stalls (random ready patterns at full link rate).
   * - DR-10
     - minor
     - Registering both ``pass_`` ports of every tile gave eight stages
       against the specified four.
     - The passing bus has one stage in the tile centre, and each ``pass_``
       port gets about half a period.
     - passbus (four cycles from ``pass_in`` to ``pass_out``).
   * - DR-11
     - minor
     - The macro's address pins lie at one end of its long pin edge, so the
       upper macros' address pins could sit about 90 um from the arbiter on
       the single-cycle grant-to-address path.
     - Each macro is turned so that its address end faces the arbiter, and
       the path keeps 60 ps of slack for the late change.
     - signoff timing of the tile. Open: needs the routed tile.
   * - DR-12
     - minor
     - The reset synchronizers need an asynchronous reset, which no ASAP7
       scan flop has. The rule that all flops are scan flops could not hold.
     - The synchronizer flops are the only flops outside scan, bypassed in
       ``scan_mode``, and no chain ends on them.
     - Scan shift simulation through every chain, signoff crossings.
   * - DR-13
     - minor
     - The overrun margin was not derived, although a request can wait tens
       of cycles at a busy tile after its check.
     - The specification derives the margin from the pointer lag, the writes
       in flight and the longest wait (111 of 512 words).
     - overrun (directed test at the margin).
   * - DR-14
     - minor
     - A data synchronizer wrapper was planned with nothing to synchronize.
     - Dropped.
     - None needed.
   * - DR-15
     - minor
     - The band heights did not add up to the outline.
     - The die is about 524 by 160 um and a tile about 122 by 114 um.
     - Floorplan check in CI.
   * - R2-1
     - serious
     - The plan named samples by 14-bit positions. A descriptor for a
       window one lap later named the same position, and a reader could not
       tell new data from data of the previous lap.
     - Full 32-bit sample counts on ``desc_`` and 31-bit word counts on
       ``wptr_``, compared by signed difference, correct while the distance
       is below 2^30 words (4.37 s).
     - windows (starts in later laps of the window). Open: the comparisons
       across the wrap of the 31-bit count need a formal check, since a
       simulation does not reach 2^31 words.
   * - R2-2
     - serious
     - Parts went to the readers as soon as they arrived. A scheduler that
       sends descriptors a few symbols ahead filled the command FIFOs of
       groups that kept up, and their parts were dropped and counted as
       overruns. No rule set ``s_desc_tready``.
     - Descriptors are held in the top until the pointer is within 512
       samples of their earliest window, and ``s_desc_tready`` falls when the
       queue is full. A reader that keeps up holds at most three commands, so
       a full command FIFO means a stalled group.
     - workload (no overrun counted), stalls.
   * - R2-3
     - serious
     - A dropped part left no trace on the link. The group's FFT then took the
       next window for the lost symbol and lost its symbol alignment.
     - Dropped parts are counted per reader and emitted as zero windows of
       full length with ``tlast`` ahead of the next accepted window, up to
       255 pending.
     - stalls, windows.
   * - R2-4
     - serious
     - ``reg_clk`` was timed as a clock generated from ``clk``, but no limit
       was set on the skew between the two pins. The chip could then bring in a
       skew that breaks hold between the clocks.
     - At most 30 ps between the pins, added to the setup and hold
       uncertainty of paths between the clocks, and stated in the integration
       notes.
     - signoff timing at the top (uncertainty between the clocks).
   * - R2-5
     - serious
     - The plan did not say which sample a start counts from. After a reset
       the scheduler and the block could disagree and every window would be
       shifted.
     - Count 0 is the first sample word accepted after ``rst_n``, a start is
       the count of the first FFT sample with the prefix excluded, and
       ``SAMPLE_COUNT`` gives the next count. After ``rst_n`` the beamformer
       resumes at the start of a cyclic prefix and the scheduler restarts its
       count there.
     - resets (first word after ``rst_n`` is count 0, ``SAMPLE_COUNT``),
       windows.
   * - LC-1
     - serious
     - The age taken from the stamps in the cycle of the grant puts a 12-bit
       subtraction and compare ahead of the grant on the grant-to-address
       path, which had +45.1 ps to the SRAM addresses and -23.2 ps to the
       enables on the tile's routed netlist (``report_sram_inputs.tcl`` on the
       SS parasitics of the tile's sign-off run, 2026-12-26).
     - Ages are judged one cycle ahead and held in flops, one flag for the
       write and one per reader, so the grant gains one gate. A head that
       takes the place of a granted one is judged from its second cycle.
     - Reference model tests (a promoted head ages one cycle late), Murphi
       tile pipeline model with the flags as built, aging. Open: timing of
       the patched tile database.
   * - LC-2
     - serious
     - The credit count for the late change (1 + 3 writes in the queue)
       leaves out the loop from the grant back to the ingest. With every
       write waiting 12 cycles a credit returns after 18 cycles, and at one
       word per cycle a tile needs five credits. The aging run wrote 2,100 words
       in 2,260 cycles and ``s_sample_tready`` fell.
     - None in the change, since the top and ``WRITE_DEPTH`` are reused. A
       live beam needs one credit per tile. The specification and the
       interface state the input rate at which the ingest can slow down.
     - aging (``aging_write_cycles``, no word lost).
   * - LC-3
     - minor
     - The change cannot keep waits at 24 cycles when a tile is offered more
       requests than it has slots. With reader 0 at the write pointer, the
       writer at one word per cycle and the other readers at 32% of their
       links (aging with ``AGING_PERCENT`` at 32), the aged arbiter still
       gives 29 cycles, against 17 at 31%.
     - None. The bound is stated for a tile below its capacity, and the
       directed test runs at 31%, where the frozen arbiter gives 31 cycles.
     - ``make check-aging`` (the frozen arbiter must fail aging and the
       patched one pass it).
