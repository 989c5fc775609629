==========================
Duisburg-TAA specification
==========================

Duisburg-TAA is the differential timing-advance aligner of a Ka-band
non-terrestrial gNB uplink receiver. It keeps the last 16,384 samples of one
spot beam in a circular window and lets eight timing groups read their own FFT
windows out of it. Samples arrive as 64-bit AXI4-Stream words of two 32-bit I/Q
samples at 491.52 Msps. At the core clock of 1.06 GHz (943 ps) the writer
stores one word in 4.3 cycles on average. A symbol is 4,384 samples, a
4,096-sample FFT window behind a 288-sample cyclic prefix. For each symbol the
scheduler sends a descriptor that gives each of up to eight groups the start of
its window, and each group reader streams its 4,096 samples, prefix excluded,
to the group's FFT at up to two samples per cycle.

The requirements are those of the Duisburg-TAA block implementation
specification. Ports, formats and registers are given in the Duisburg-TAA
interface document, and the notes for the chip team in the Duisburg-TAA
integration notes.


Levels and instances
====================

The block is hardened in two levels. The bank tile is hardened once and placed
four times.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``duisburg_taa``
     - 1
     - Ingest and write distribution, write pointer, descriptor queue,
       AXI4-Lite register block, stations between the partitions, reset
       synchronizers, clock trunk.
   * - bank tile
     - ``taa_bank_tile``
     - 4 (``u_tile0`` to ``u_tile3``)
     - Write queue, request FIFOs, bank arbiter, 8 SRAM macros, return queues,
       return arbiter, passing-bus stage, wait monitor.
   * - extract
     - ``taa_extract``
     - 1 (``u_extract``)
     - Eight group readers with command FIFOs, credit counters, landing FIFOs,
       window alignment and output links.

Each unit is one SystemVerilog module in a file of the same name. The SRAM
(``fakeram_256x64``), the clock gate (``ICGx1_ASAP7_75t_R``) and the reset
synchronizer sit behind the wrappers ``taa_sram``, ``taa_clock_gate`` and
``taa_reset_sync``. The block has no asynchronous input other than the two
resets and needs no data synchronizer.

The sizes are in the package ``taa_pkg``. No module is instantiated with a
parameter override. ``RETURN_DEPTH`` was left open between 5 and 8 to meet the
planned 20,000 cells per tile. The tile synthesized to 12,860 cells with
``RETURN_DEPTH`` = 6 (ORFS synthesis, slow corner, 2026-12-25), and
``RETURN_DEPTH`` is set to 8, the value in that range that comes nearest the
plan.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Name
     - Value
     - Meaning
   * - ``NUM_TILES``
     - 4
     - bank tiles
   * - ``NUM_READERS``
     - 8
     - group readers, one per output link
   * - ``MACROS_PER_TILE``
     - 8
     - ``fakeram_256x64`` macros per tile
   * - ``WORD_W``
     - 64
     - word width, two 32-bit samples
   * - ``WINDOW_WORDS``
     - 8192
     - window length in words (16,384 samples)
   * - ``INDEX_W``
     - 11
     - word index inside a tile
   * - ``COUNT_W``
     - 32
     - sample counts
   * - ``WCOUNT_W``
     - 31
     - word counts
   * - ``WINDOW_SAMPLES``
     - 4096
     - FFT window in samples
   * - ``WINDOW_BEATS``
     - 2048
     - beats per output window
   * - ``RETURN_DEPTH``
     - 8
     - return-queue entries per reader in each tile, and read credits per
       reader per tile
   * - ``LANDING_DEPTH``
     - 4
     - landing FIFO entries per tile in each reader, and landing credits per
       reader in each tile
   * - ``WRITE_DEPTH``
     - 4
     - write-queue entries per tile, and write credits per tile in the ingest
   * - ``CMD_DEPTH``
     - 4
     - command FIFO entries per reader
   * - ``INGEST_DEPTH``
     - 8
     - ingest buffer in words
   * - ``DESC_PARTS``
     - 32
     - descriptor part FIFO entries in the top
   * - ``DESC_SLOTS``
     - 4
     - descriptors held in the top
   * - ``OVERRUN_MARGIN``
     - 512
     - overrun margin in words
   * - ``RELEASE_LEAD``
     - 512
     - descriptor release lead in samples
   * - ``STAMP_W``
     - 12
     - arrival stamp of the wait monitor
   * - ``WAIT_W``
     - 12
     - longest-wait figure, saturating
   * - ``OVERRUN_W``
     - 16
     - overrun count per group, saturating
   * - ``DROP_W``
     - 8
     - pending-drop count per reader, saturating
   * - ``PASS_W``
     - 528
     - passing bus
   * - ``SCAN_TILE``, ``SCAN_EXTRACT``, ``SCAN_TOP_OWN``
     - 4, 4, 2
     - scan chains per tile, in the extract and of the top's own flops
   * - ``SCAN_TOP``
     - 22
     - scan chains at the top, 4 x 4 + 4 + 2


Counts and addressing
=====================

A sample is named by its 32-bit sample count ``s``. The origin is the first
sample word accepted on ``s_sample`` after ``rst_n`` is released: its low
sample has count 0 and its high sample count 1. ``SAMPLE_COUNT`` shows the
count of the next sample to be accepted. A descriptor start is the count of
the first FFT sample of a window, with the prefix excluded.

Sample ``s`` lies in word ``w = s >> 1``, a 31-bit word count. An even sample
is in bits 31:0 of its word and an odd sample in bits 63:32. Words are
interleaved over the tiles, and a reader that walks its window visits tiles 0,
1, 2, 3, 0 and so on.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Use
   * - tile
     - ``w[1:0]``
     - bank tile that holds the word
   * - tile index ``i``
     - ``w[12:2]``
     - word inside the tile (11 bits)
   * - macro
     - ``i[10:8]``
     - one of the tile's eight macros
   * - row
     - ``i[7:0]``
     - macro row

Words ``w`` and ``w + 8192`` share one row. Counts are modular. Two counts are
compared by their signed difference over the full width.
This is correct while the two counts are less than 2^30 words (2^31 samples)
apart, which is 2^31 / 491.52 Msps = 4.37 s of stream.

The beamformer must resume its stream after ``rst_n`` at the first sample of a
symbol's cyclic prefix, and the scheduler must restart its count there. The
start of group ``g`` in symbol ``m`` is then ``4384 m + 288 + d(g)``, where
``d(g)`` is the group's delay in samples. Terminals arrive at most 15 us apart
after the common timing advance, which is 7,373 samples.


Normal operation
================

Writing
-------

The ingest takes sample words into a buffer of ``INGEST_DEPTH`` = 8 words and
sends word ``w`` to tile ``w[1:0]`` in order, at most one word per cycle over
all tiles (``wr_valid``, ``wr_index``, ``wr_data``). A write has no ready. The
ingest sends a word only when it holds a write credit for the word's tile. It
holds ``WRITE_DEPTH`` = 4 credits per tile, one for each entry of the tile's
write queue, and a credit returns with the tile's ``wr_done`` pulse when the
SRAM write has been performed. ``s_sample_tready`` falls when the buffer is
full. The credits run out only when writes wait at a tile. Before the late
change a write wins its tile's next arbitration, and the credits last at any
input rate up to one word per cycle.

Write pointer
-------------

The ingest counts the writes performed by each tile, ``a(k)`` for tile ``k``
(29 bits, one count per ``wr_done`` pulse). Tile ``k`` has then written the
words ``k``, ``k + 4``, up to ``4 a(k) + k - 4``. The write pointer is

    ``wptr = min over k of (4 a(k) + k)``

a 31-bit word count, and the words 0 to ``wptr - 1`` are in their macros
whatever order the tiles complete in. With ``a = (5, 5, 4, 4)`` the four terms
are 20, 21, 18 and 19, and ``wptr`` is the smallest, 18. Word 17 (tile 1) is
written, and word 18 (tile 2) is not, although tiles 0 and 1 have gone further.

``wptr`` is registered in the ingest and reaches the extract on ``wptr_count``
through one station. ``WRITE_POINTER`` shows ``2 wptr`` in samples.

Descriptors
-----------

A descriptor is an ``s_desc`` packet of one to eight parts, one beat each, with
``tlast`` on the last part. A part names a group and a start. The top keeps a
part FIFO of ``DESC_PARTS`` = 32 entries and a descriptor FIFO of
``DESC_SLOTS`` = 4 entries. A descriptor entry holds the earliest start among
its parts and its part count. Every start is compared by its distance from the
write pointer, ``signed(s - 2 wptr)`` on 32 bits, which is exact because a
legal start lies within 2^31 samples of the pointer. The earliest start is the
one with the smallest distance, and of two equal ones the first. ``s_desc_tready``
is 1 while neither FIFO is full and the core is out of reset. Four descriptors
of eight parts fill both FIFOs at once.

The head descriptor is released when

    ``signed(earliest - 2 wptr) <= RELEASE_LEAD``

that is, once the samples written come within ``RELEASE_LEAD`` = 512 samples
of its earliest window. The distance is formed before the constant is
compared, so a start up to 2^31 samples behind the pointer is released at
once. Its parts then go out on ``desc_`` (``desc_valid``,
``desc_group``, ``desc_start``) one per cycle, and the next descriptor may
follow in the next cycle.

A start is judged from the cycle in which its part is taken, however long it
then waits. A descriptor becomes due once the distance of one of its starts
is at most ``RELEASE_LEAD``, and it stays due, so the head is released when it
is due or the release formula holds. The earliest start of the packet being
received is checked every cycle, and each waiting descriptor entry once in
four cycles, so no start can pass 2^31 samples behind the pointer unseen.

A part that lies 2^30 samples or more behind the pointer is past the overrun
limit whatever waits follow. It is marked when it is taken, and the part FIFO
checks one entry per cycle and marks a part that it finds between 2^30 and
1.5 x 2^30 samples behind. A marked part leaves with the start
``2 wptr - 7 x 2^28`` with its own three low bits, which its reader takes as
past the limit (section Overrun).

Descriptors are held in the top so that a command FIFO contains only windows
that are near. Let ``E`` be the earliest start of symbol ``m``. The latest
group's window of that symbol starts at most at ``E + 7373`` and has been read
when the pointer reaches ``E + 7373 + 4096 = E + 11469`` samples. By then the
descriptors of symbols ``m + 1`` and ``m + 2`` have been released (at
``E + 4384 - 512`` and ``E + 8768 - 512``), while that of ``m + 3`` is held
until ``E + 12640``. A reader that keeps up therefore holds at most three
commands, ``CMD_DEPTH`` = 4 leaves one entry to spare, and a full command FIFO
means that the group's FFT has stalled.

Reading
-------

Each reader takes a part for its group into its command FIFO
(``CMD_DEPTH`` entries of start and pending-drop count) and carries out the
commands in order. A command leaves the FIFO when the reader starts it, so
four more commands can wait behind the one being carried out. A part for a disabled group (``cfg_group_enable[g]`` = 0)
is discarded. For start ``s`` the reader fetches the words ``s >> 1`` to
``(s + 4095) >> 1``, which is 2,048 words for an even start and 2,049 for an
odd one, and realigns them so that beat ``j`` carries the samples ``s + 2j``
and ``s + 2j + 1``. The output format is given in the Duisburg-TAA interface
document, section Output windows.

A reader requests word ``w`` only when

    ``signed(wptr - w) >= 1``

for the ``wptr_count`` value in its register, that is, only once the word
is in its macro. It also needs a read credit for the word's tile. It issues at
most one request per cycle, in window order, on ``rd_req_valid``,
``rd_req_tile`` and ``rd_req_index``.

Bank tile
---------

A tile performs one SRAM access per cycle. Its arbiter grants the head of the
write queue when there is one, and otherwise one of the eight reader request
FIFOs in round robin among those that are not empty. The late change adds aging
to this rule (section Late change). The write queue and each
request FIFO hold their head in a register of its own, with a store behind it,
so the arbiter and the address multiplexer see only flops. The grant drives
the macro address, chip enable and write enable in the same cycle. A read's
word goes from the SRAM output into that reader's return queue
(``RETURN_DEPTH`` x 64 bits), which always has room because the reader holds
a credit for it. A return arbiter picks one reader per cycle, in round robin
among readers with a word waiting and a landing credit, and loads it into the
tile's return bus register (``ret_valid``, ``ret_reader``, ``ret_data``),
which all eight readers see. The return bus is loaded from the return queues
only, with no bypass from the SRAM output.

Each reader has one landing FIFO per tile (``LANDING_DEPTH`` entries). It fills
the FIFO of tile ``k`` from return bus ``k`` when ``ret_reader`` names it, and
takes words out in interleave order, which restores the window order. Each
word taken out sends a ``ret_credit`` pulse back to its tile, which returns
the landing credit. A read credit is spent when a request is issued and comes
back when the word is written into the landing FIFO. A stalled FFT therefore
fills only the queues of its reader and stops only that reader.

Each tile measures the wait of each request, write or read, from its arrival
in the write queue or request FIFO to its grant, with a free-running 12-bit
stamp. ``mon_wait_max`` holds the longest wait since the last clear or reset,
saturating at 4,095, and the register block shows it as ``BANK_WAIT_MAX``.
Before the late change a wait is at most about 85 cycles (section Longest
wait), well inside the stamp's range.

Register block
--------------

The register block in the top runs on ``reg_clk``. It holds ``GROUP_ENABLE``,
which drives ``cfg_group_enable``, and turns writes to ``WAIT_CLEAR`` into the
tiles' ``cfg_wait_clear``. It reads ``SAMPLE_COUNT`` and ``WRITE_POINTER``
from the ingest, ``BANK_WAIT_MAX`` from the tiles and ``OVERRUN_COUNT`` from
the extract. The map is given in the Duisburg-TAA interface document, section
Register map.

Passing bus
-----------

The passing bus crosses the block from ``pass_in`` on the west edge to
``pass_out`` on the east edge with one flop stage in each tile.
``pass_out`` in cycle ``n + 4`` equals ``pass_in`` in cycle ``n``. Its 528
flops per tile are clocked by ``clk`` and have no reset and no clock gate. The
top has no register on the bus.


Pipeline and read latency
=========================

An uncontended read passes these registers. A cycle number is the clock edge
at which the register is loaded, and cycle 0 loads the reader's request
register.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Register loaded
     - Place
   * - 0
     - reader request register
     - extract, output port
   * - 1
     - request station
     - top, south channel
   * - 2
     - tile request input register
     - tile, south edge
   * - 3
     - request FIFO head register. In the following cycle the arbiter grants
       it and drives the macro address and enables.
     - tile
   * - 4
     - SRAM macro, which captures the address. The read data leaves the macro
       in the following cycle.
     - tile
   * - 5
     - reader's return queue, written from the SRAM output
     - tile
   * - 6
     - return bus register, loaded by the return arbiter
     - tile, south edge
   * - 7
     - return station
     - top, south channel
   * - 8
     - landing register
     - extract

The uncontended latency is 8 cycles against the block implementation
specification's 11. Of these, 5 cycles are spent inside the tile, from the
request at its input pins to the word at its return bus pins, because the
tile keeps both its input register and the FIFO head register, and both the
return queue and the return bus register, with no bypass. The longest
crossing is from reader 0 at the west end of the extract to tile 3 at the east
end, about 400 um. Should one station not carry it, one more station in each
direction gives 10 cycles, still within the bound. The read-latency check
measures the latency of each reader from each tile.


Credits and queue depths
========================

Read credits
------------

A read credit is spent when the request register is loaded in cycle 0. Its
word reaches the landing register in cycle 8 and is written into the landing
FIFO in cycle 9, when the credit returns to the reader's count. The credit is
out for 9 cycles and can be spent again on the request loaded in cycle 10. A
reader at its peak of one word per cycle sends one request every 4 cycles to
each tile, and 3 credits, 10 / 4 rounded up, keep it running when nothing
waits. ``RETURN_DEPTH`` = 8 gives five more, which let a request wait up to
8 x 4 - 10 = 22 cycles at a busy tile before the reader slows down.

Landing credits
---------------

A landing credit is spent when the return bus register is loaded (cycle 6). The
word reaches the landing register in cycle 8, is written into the landing FIFO
in cycle 9 and is taken out at the earliest in cycle 10, when the reader loads
its ``ret_credit`` register. The credit station loads in cycle 11, the tile's
input register in cycle 12 and the credit count in cycle 13. The credit can
then be spent again in cycle 14. At one word per 4 cycles per tile this
8-cycle loop needs two credits. ``LANDING_DEPTH`` = 4 gives two more, which
let a landing FIFO hold words for up to 4 x 4 - 8 = 8 cycles while the reader
waits for the word of the tile before it, without slowing this tile.

Write credits
-------------

After the late change a write can wait up to 12 cycles before it ages and ranks
first again. Writes reach one tile at most once every 4 cycles, because the
ingest sends at most one word per cycle and the words rotate over the tiles.
During a 12-cycle wait 12 / 4 = 3 more writes arrive, and the queue then holds
1 + 3 = 4 writes, so no write is lost. The credits also cover the loop back to
the ingest, which makes the ingest slow down at input rates near one word per
cycle while reads age (section Late change, What the writer sees). At the
sample rate a tile sees one write every 4 x 4.3 = 17.2 cycles, and about one
credit is in use.

The write queue is a head register with a store of three entries behind it.
Before the late change a write is granted in the first cycle its head is
visible, and the store is never filled. It is kept for the late change, in
which aged reads can delay a write.

Longest wait
------------

A read request has at most ``RETURN_DEPTH - 1`` = 7 requests of the same reader
ahead of it in its FIFO. The arbiter serves the non-empty reader FIFOs in round
robin, and the request is granted within 8 rounds of 8 reads, 64 read grants.
Writes take at most one slot in four at a tile, and 64 read grants therefore
take at most 64 x 4 / 3 = 85 cycles (``RETURN_DEPTH`` x 8 x 4 / 3). Before the
late change a write is granted as soon as it reaches the head of its queue.
After it the same count holds (section Late change, Bound).


Throughput
==========

The sustained workload is paced like a live beam. The writer stores one word
every 4.3 cycles (43 cycles for 10 words), one descriptor arrives per symbol
before its earliest group's data is written, and the eight groups keep fixed
delays within 7,373 samples. A symbol of 2,192 words lasts
2,192 x 4.3 = 9,425.6 cycles, and in it the eight groups deliver
8 x 4,096 = 32,768 samples. The offered load is

    32,768 / 9,425.6 = 3.476 samples per cycle,

which is the rate of about 3.5 in the block implementation specification. The
locked goal is 3.46, which a design that keeps up meets with room for
rounding. At 943 ps the beam gives
4.315 cycles per word, and the workload's 4.3 is slightly faster than a live
beam.

Per tile the workload needs 3.476 / 2 / 4 = 0.435 reads and
1 / 17.2 = 0.058 writes per cycle, which is 49% of the tile's slots. An odd
start adds one word per window (0.05%).

With all eight readers on written data, each tile gives 1 - 0.058 = 0.942 of
its slots to reads, and the four tiles deliver 3.77 words or 7.53 samples per
cycle. The readers then offer 2 requests per cycle to each tile, each reader
holds all its credits, and a request waits far longer than in the workload.
This capacity is measured in a separate run.

One link carries one beat, 2 samples, per cycle. The peak figure is measured
over one window, from its first beat to its last. With three groups at that peak
the tiles serve 0.75 reads and 0.058 writes per cycle. Four groups at peak
would need more than one access per cycle at each tile. The peak run therefore
keeps at most three groups active.


Special cases
=============

Dropped parts
-------------

A part that reaches its reader while the command FIFO is full is dropped. A
part that arrives in the cycle in which a command leaves a full FIFO may be
dropped or taken. The reader adds one to the group's overrun count and one to its pending-drop count
(8 bits, saturating at 255). The next part that is accepted stores the
pending-drop count with its command, and the count is cleared. When the reader
starts that command, as soon as the previous window has ended and without
waiting for the command's own words, it first emits that many zero windows, each 2,048 beats of
zero with ``tlast`` on the last beat, and then the window itself. The FFT thus
receives one window per symbol in symbol order, with zeros for the symbols
that were lost.

Overrun
-------

While a window is active its reader checks

    ``signed(wptr - w_next) >= WINDOW_WORDS - OVERRUN_MARGIN = 7680``

where ``w_next`` is the next word of the window that has not been requested.
Until the pointer has first reached 7,680 words after a core reset, the check
also holds for a word before count 0, which is a word ``w`` with
``signed(wptr - w) >= 1`` whose count, taken without sign, is above the
pointer's. No write since the reset has reached such a word. Once the pointer
has passed 7,680 words, the distance alone covers it.

When the check holds, the reader stops requesting for this window and adds one
to the group's overrun count, once for the window. The words it requested
before are still delivered as data, because they were requested inside the
margin. Every beat that needs a word that was not requested is zero, up to
beat 2,047, which carries ``tlast``. An overrun window is therefore a prefix
of correct beats followed by zero beats, and where the prefix ends depends on
timing. A window whose start has already fallen behind the limit when it
becomes active has no requested word and is all zeros, as is a window that
starts before count 0 while the pointer is below 7,680 words. The window ends only
after every word it requested has been taken out of the landing FIFOs, so the
next window receives no word of it.

A command can wait in its FIFO behind a window whose data lies up to 2^30
words ahead, and then behind its own zero windows while the link stalls, so
its first word is judged from the time its part is taken. The command FIFO
checks one entry per cycle and marks an entry that it finds between 2^29 and
2^30 words behind the pointer. Parts arrive less than 2^29 + 2^17 words
behind, or marked by the top and so already in that range. From the load of
a command until its window becomes active, the reader also holds the check
above for its first word. A command that is marked, or whose first word met
the check in that time, counts as past the limit when its window becomes
active.

A word ``w`` that is requested while the check does not hold
(``wptr - w < 7680``) is lost only if its tile performs word ``w + 8192``
before the read is granted. The margin must therefore cover how far the tile
can get ahead of the pointer value that the reader used.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Words
   * - Pointer lag at one word per cycle, over the seven registers from a
       write to the reader's check (the tile's ``wr_done`` register, the
       ingest's done register, completion count and pointer register, the
       station, the extract's input register and the reader's check register)
     - 7
   * - Writes sent but not performed, at most ``WRITE_DEPTH`` per tile, which
       a tile can perform ahead of the slowest tile
     - 16
   * - Writes performed while the request travels to its FIFO head (3 cycles)
       and waits there (at most 85 cycles), at one write per 4 cycles at the
       tile and 4 words per write: 22 x 4
     - 88
   * - Total
     - 111

``OVERRUN_MARGIN`` = 512 words leaves 401 words to spare, which also covers
the longer waits of requests behind aged ones after the late change.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 12 44

   * - Clock
     - Port
     - Period
     - Edge
     - Use
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - north
     - everything but the register block
   * - ``reg_clk``
     - ``reg_clk``
     - 1,886 ps (530 MHz)
     - west
     - AXI4-Lite register block

The periods apply at the slow corner (SS, 0.63 V, 100 C). Setup uncertainty is
28 ps and hold uncertainty 8 ps for both clocks. ``reg_clk`` is divided from
``clk`` by two outside the block and enters on its own port, with its rising
edges on rising edges of ``clk``. The constraints declare it as a clock of its
own on that port, with its rising edge at time 0 like ``clk``::

    create_clock -name reg_clk -period 1886 -waveform {0 943} [get_ports reg_clk]

A generated clock of the ``clk`` port was not used, because no path inside the
block leads from the ``clk`` pin to the ``reg_clk`` pin and the timer then
reports the generated clock as unconnected. The two clocks are not declared
asynchronous, so all paths between them are timed as synchronous. The rising
edges of ``clk`` and ``reg_clk`` may differ by at most 30 ps at the pins, at
each corner. The constraints add this skew to the uncertainty of the paths
between the clocks, which gives 28 + 30 = 58 ps for setup and 8 + 30 = 38 ps
for hold. Paths within one clock keep 28 ps and 8 ps.

The paths between the clocks are the group enables and the wait clear
(``reg_clk`` to ``clk``) and the figures read by the register block (``clk``
to ``reg_clk``). Each of them has one ``clk`` period in its worst phase.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 943 ps, ``reg_clk`` 1,886 ps
     - ``scan_en`` = ``scan_mode`` = 0
   * - ``shift``
     - both ports at 10 ns (100 MHz) from the tester, in phase
     - ``scan_en`` = ``scan_mode`` = 1


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are asynchronous at the pins and active low. Each enters a ``taa_reset_sync``
in the top, two ``DFFASRHQNx1`` flops that assert the output as soon as the pin
falls and release it two edges after the pin rises. In ``scan_mode`` the
synchronizer is bypassed and the pin drives the reset directly. From the
synchronizer on, the reset is a synchronous signal that reaches each partition
through one register per station. The synchronizer output falls without a clock
edge, so no register other than the station's and the synchronizer's own may
take it, even through logic. Apart from them it drives only the gates of the
port readies and valids, and the register block's read of the core figures is
gated by the station's ``top_rst_n`` register. ``make check-reset-paths``
traces this on the top's synthesized netlist. All other flops have a
synchronous reset or none, since the ASAP7 scan flops have no asynchronous
reset. A clock gate whose registers have a reset is enabled while that reset is
asserted, and a gated register cannot keep its old value through a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The window is counted empty. ``SAMPLE_COUNT`` and ``wptr`` restart at
       0, and the first word accepted after the reset holds samples 0 and 1.
       All FIFOs, credits, descriptors, commands, pending drops, overrun
       counts and wait monitors are cleared. A window in progress on a link
       ends without ``tlast``. The registers of the register domain keep their
       values. The core figures read as the Duisburg-TAA interface document,
       section Register interface, gives for a core reset.
   * - ``reg_rst_n`` alone
     - The registers return to their reset values, and ``GROUP_ENABLE``
       becomes 0xFF, which enables all groups, and the core sees it within
       eight ``clk`` cycles after the pin falls. A register access in progress
       is lost. Core traffic goes on, and the core figures read correctly once
       the register block is out of reset.
   * - both
     - Both of the above.

No port accepts a transfer while the logic behind it is in reset. In a core
reset ``s_sample_tready``, ``s_desc_tready`` and ``m_group_tvalid`` are 0.
The top keeps its readies at 0 until the reset has been released in the
partitions, since the partitions see the release after the top. In a register
reset ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0. These outputs are gated by the
output of their domain's synchronizer, which asserts as soon as the pin falls,
and they reach 0 without waiting for a clock edge. After the pin rises the
core ports are ready again within 8 ``clk`` cycles and the register ports
within 4 ``reg_clk`` cycles.

A reset must be held at its pin until it has cleared the farthest register of
its domain. The path is the synchronizer's two stages, one station register and
the partitions' single-cycle clear, 2 + 1 + 1 = 4 cycles of the domain's
clock. ``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles. ``rst_n``
must be low for at least 8 ``clk`` cycles, the same 4 cycles counted in
``reg_clk``, because the register block reads the core figures and sends the
wait clear on ``reg_clk`` edges, which come every second ``clk`` cycle.


Floorplan
=========

Outline and bands
-----------------

The die is about 524 by 160 um, a rectangle about three times as wide as tall.
This outline is a first estimate. It is redone from the counted cells at 52%
utilization for the tiles and 55% for the extract. Utilization is the
standard-cell area, taps included, after scan insertion and before the clock
tree and repair, over the core area less the macros and their halos. The
project's own script measures it.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * -
     - Bank tile
     - Extract
     - Top (own cells)
   * - Planned cells
     - 20,000 and 8 macros
     - 22,000
     - 11,000
   * - Counted cells, first synthesis (``RETURN_DEPTH`` = 6)
     - 12,854 and 8 macros
     - 34,491
     - 7,724
   * - Counted cells, ``RETURN_DEPTH`` = 8
     - 15,621 and 8 macros (22% under)
     - 35,478 (61% over)
     - 7,724 (30% under)
   * - Starting utilization
     - 52%
     - 55%
     -
   * - Planned outline
     - 122 x 114 um, placed 4 times
     - 510 x 18 um
     - die 524 x 160 um
   * - Outline from the counted cells
     - 121.986 x 113.400 um (52.1%)
     - 511.920 x 25.380 um (54.9%)
     - die 524.448 x 166.860 um

The counts are those of ``make synth-LEVEL`` on 2026-12-25, without macros, and the
outlines those of ``make place`` and ``make place-duisburg_taa`` on the same day, with the
utilization measured after scan insertion. The tile keeps the planned outline to within
1 um. The extract needs 25.4 um of height instead of 18 um, because its storage alone is
about 11,000 flops, and the die grows to 166.9 um in height.

RTL freeze
----------

The RTL is frozen at the state of 2026-12-26. The first pass through clock
tree, routing and sign-off at every level showed no miss whose cause lies in
the RTL. The misses lie in the clock trees, the routing and the floorplan. The
top's structure check lists the register block's constant response bit and
its unread address and data bits, which the register map defines. The outline that the
specification's utilization gives from the counted cells is the one above:
tiles of 121.986 x 113.400 um (52.1%), an extract of 511.920 x 25.380 um (54.9%),
and a die of 524.448 x 166.860 um, 87,509 um2. Later changes to the design are
made as ECOs on the frozen database.

The die is built in three bands along the data flow, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Band
     - Height
     - Contents
   * - north band
     - 16 um
     - Sample and descriptor pins, ingest, write distribution, descriptor
       queue, reset synchronizers and the clock trunk. The register block sits
       at the west end beside the ``s_axil_`` pins.
   * - tile row
     - 114 um
     - The four tiles from west to east in the order of the passing bus,
       with 8 um channels between them (4 x 122 + 3 x 8 = 512 um).
   * - south channel
     - 10 um
     - Request, return and credit stations.
   * - extract
     - 18 um
     - ``u_extract``, 510 by 18 um along the south edge. Its eight reader
       slices run from west to east in link order above their ``m_group_``
       pins.

The bands add up to 158 um, and the rest of the outline is edge margin.
Descriptor commands and the write pointer reach the extract through the
channel between tiles 1 and 2. No channel between partitions is wider
than 12 um.

Bank tile
---------

A tile is about 122 by 114 um. Its 8 macros (16.72 by 42 um) stand in four
columns of two in the northern 86 um. A macro has all its signal pins on M4
along one long edge, with the address, enables and clock at one end. In the
LEF orientation (R0) the pins are on the west edge and the address end is at
the north. Each macro is turned so that its pins face a channel and its
address end faces south towards the arbiter.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Column, west to east
     - Width
     - Orientation
     - Pins
   * - column A
     - 16.72 um
     - R180
     - east, into channel 1
   * - channel 1
     - 18 um
     -
     - address, write data and read multiplexer of A and B
   * - column B
     - 16.72 um
     - MX
     - west, into channel 1
   * - centre channel
     - 18 um
     -
     - passing-bus flops, no macro pins
   * - column C
     - 16.72 um
     - R180
     - east, into channel 2
   * - channel 2
     - 18 um
     -
     - address, write data and read multiplexer of C and D
   * - column D
     - 16.72 um
     - MX
     - west, into channel 2

The columns and channels take 4 x 16.72 + 3 x 18 = 120.9 um of the 122 um.
With the macros' 2 um halo, an 18 um channel keeps 14 um of rows. The southern
28 um holds the request FIFOs, the arbiter, the return queues and the return
arbiter.

The passing bus crosses the tile on M6 over the macros, and its 528 flops sit
in the centre channel. Its west and east pins stand at the same heights, and
the buses between tiles run straight across the 8 um channels.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Level
     - Edge
     - Pins
   * - top
     - north
     - ``clk``, ``rst_n``, ``s_sample_``, ``s_desc_``, ``scan_``
   * - top
     - west
     - ``reg_clk``, ``reg_rst_n``, ``s_axil_``, ``pass_in``
   * - top
     - east
     - ``pass_out``
   * - top
     - south
     - ``m_group_``
   * - tile
     - north
     - ``clk``, ``rst_n``, ``scan_``, ``wr_``, ``cfg_wait_clear``,
       ``mon_wait_max``
   * - tile
     - south
     - ``rd_req_``, ``ret_``
   * - tile
     - west, east
     - ``pass_in``, ``pass_out`` on M6
   * - extract
     - north
     - ``clk``, ``rst_n``, ``scan_``, ``rd_req_``, ``ret_``, ``desc_``,
       ``wptr_``, ``cfg_``, ``mon_``
   * - extract
     - south
     - ``m_group_``, link ``g`` below reader slice ``g``

The pin order of the passing bus is written by the flow.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails
     - rails
   * - M5
     - straps, which also reach the macros' M4 supply pins
     -
   * - M6
     - straps, with the partition's supply pins
     -
   * - M7
     -
     - straps over the whole die, joined to the partitions' M6 pins
   * - M8, M9
     -
     - straps, supply bumps on M9 at most 50 um apart

M8 and M9 carry power only. Static IR drop is limited to 3% per rail. Since the
drops of the two levels add, the limit is shared out as 0.5% in each partition
and 2.5% in the top. Each macro is taken at 3.5 mW, its power at one access
per cycle. This is pessimistic for the grid as a whole, since a tile accesses
one macro per cycle. It puts 8 x 3.5 = 28 mW on each tile's 0.0139 mm2, which
is 2.0 W/mm2.

The tile grid is sized from its current. Sign-off reads 61.6 mW for a tile, of which
51.9 mW is in the macros, so the tile draws 88 mA at 0.7 V. Its drop budget is 0.5%,
or 3.5 mV. The macros take their current from the M5 straps that cross their M4
rails, and the cells in the channels and the south band take theirs from the M1 and
M2 rails between two M5 straps. With the straps 5.4 um apart, the worst drop was
4.92 mV (0.70%), at the big clock drivers in the channels, where the rails carry the
current of a strong buffer up to 2.7 um. The drop along a rail that feeds its load
over its length grows with the square of the distance to the nearest strap, so a
2.7 um pitch would take that part to a quarter. Each M5 strap, however, drops a via
stack from M2 at every rail, which blocks M3 and M4 there. At global route the
halved pitch took 4% of the M3 and M4 tracks and 7% of M5, and the overflow after
three rounds rose from 756 to 1,155 edges on the same placement. The M5 pitch stays
at 5.4 um, and the tile's drop stays above its share (see Limits). The M6 straps
keep their 0.288 um width, since M6 also carries the passing bus over the macros.

The top draws about 265 mW, four tiles of about 62 mW with the extract and its own
logic, or 0.38 A. Its budget is 2.5%, or 17.5 mV, measured from the bumps to the
pins of every cell, the tiles' own grids included. The M8 and M9 mesh under bumps
that stand 50 um apart on each rail spreads the current, and the drop then lies in
the M7 straps and in their joins to the tiles' M6 pins. With M7 pairs 10.8 um apart
the drop was 2.58%, at tile 3. The pairs now stand about 5.4 um apart, which halves
the resistance of the M7 run between two M8 straps and doubles the joins to each
tile strap. M7 carries almost no signal wire at the top (under 1% of its tracks at
global route), so the straps cost no routing.


Routing and cells
=================

Partitions route signals on M2 to M6 and the top on M2 to M7. The flow uses
LVT, RVT and SLVT cells, and SLVT stays at or below 32% of the cells in each
partition and in the flat design.


Scan and clock gating
=====================

All flops but the four synchronizer flops are scan flops. Scan is inserted by
the project's own OpenROAD script after the floorplan. It swaps each flop for
``SDFHx1_ASAP7_75t_R`` and then stitches the chains by location, since
``scan_replace`` does not work on ASAP7. A chain stays inside one partition and
one clock, and no chain ends on a synchronizer flop.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Level
     - Chains
     - Top ``scan_in`` and ``scan_out`` bits
   * - tile ``k``
     - 4
     - ``4k + 3`` to ``4k``
   * - extract
     - 4
     - 19 to 16
   * - top, ``clk``
     - 1
     - 20
   * - top, ``reg_clk``
     - 1
     - 21

The RTL declares ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` at
every level and drives ``scan_out`` to 0 until insertion. Each register group
with an enable sits behind a ``taa_clock_gate`` whose test enable is
``scan_en``: return-queue entries, request FIFO entries, landing FIFO entries,
command FIFOs, descriptor FIFOs and the register block. The passing bus has no
qualifier and is not gated.

``scan_mode`` only bypasses the reset synchronizers in the top. The
``scan_mode`` inputs of the tile and the extract are not used.


Clock tree
==========

The clock enters on the north edge, and a trunk in the north band feeds each
partition's clock pin and the top's own registers. Each partition holds its
insertion delay to about 250 ps at the slow corner. The top delays its own
registers to the partitions' register arrival, taken from their timing views
at each corner. The top port budgets that end at a partition register
(``pass_out``, ``m_group_``) and the station paths then see the same clock.
The ``reg_clk`` tree serves the register block and is built to the same
arrival, which leaves the paths between the clocks with the pin skew and
little more.

In each partition the tree is built by OpenROAD's tree builder from SLVT
``BUFx12f`` and ``BUFx8`` buffers, with the clock wire estimated on M5. The
builder puts the clock gates on a tree of their own, ahead of the registers,
and clusters them in groups of at most eight within 30 um. The SRAM clock pins
are taken off the clock net before the tree is built, because the builder would
give the macros a separate tree clocked well ahead of the registers. Each SRAM
then gets a driver of its own, fed from the net above the nearest leaf buffer
of the register tree. The SRAM is so clocked one buffer ahead of the registers
around it, which pays part of its hold requirement on every input out of the
setup slack of the address path.

Each partition's mean register arrival at every corner is written beside its
timing views. At the top the partitions' clock pins are taken off the net
before the tree is built, and a trunk of its own feeds them from the ``clk``
pin. A chain of buffers ahead of the top's ``clk`` tree then moves the mean
arrival at the top's registers onto the partitions' mean register arrival at
the slow corner, and a second chain moves the ``reg_clk`` registers onto the
same arrival. The chains scale with the corner as the partitions' trees do.


Partition port budgets
======================

These are the team's budgets for the partitions, in ``func``, counted from the
mean clock arrival at the partition's registers. Each partition port is
registered on the partition side, and a crossing is flop, pin, top wire and
station, pin, flop. An input budget at a partition is the top's station
clock-to-output plus the top wire. There are two exceptions. The passing bus
has its one flop stage in the centre of each tile, and ``m_group_tready``
drives the select of a two-entry skid buffer at each link directly, because a
registered ready would lose a beat or halve the link rate.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 12 26

   * - Ports
     - Partition
     - Input
     - Output
     - Left inside at 943 ps
   * - ``rst_n``, ``wr_``, ``rd_req_``, ``ret_``, ``desc_``, ``wptr_``,
       ``cfg_``, ``mon_``
     - tile, extract
     - 250 ps
     - 250 ps
     - about 690 ps
   * - ``pass_in``, ``pass_out``
     - tile
     - 470 ps
     - 470 ps
     - about half a period each side of the centre flop
   * - ``m_group_tvalid``, ``m_group_tdata``, ``m_group_tlast``
     - extract
     -
     - 440 ps
     - about 500 ps
   * - ``m_group_tready``
     - extract
     - 440 ps
     -
     - about 500 ps into the skid select

The ``m_group_`` figure is the top's 420 ps plus the short top wire to the
south edge. The ``cfg_`` and ``mon_`` ports are ``clk`` ports at the
partition, and the top times their crossing to ``reg_clk`` with the added skew.


Protocol model
==============

Models
------

The credit and return protocol and the write pointer rule are checked on two
reduced models, written in Murphi and explored exhaustively with rumur. They
are in ``model/murphi`` and are run by ``make model`` (``model/murphi/run.sh``),
which fails when a variant that must pass reports an error, when the variant
with the old pointer rule does not fail, or when a variant runs past 300 s.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Model
     - Contents
     - Sizes
   * - message model (``taa_messages.m``)
     - The ingest, two tiles and two readers exchange messages, with every
       action interleaved freely. The return path is a channel of any delay,
       ``wr_done`` and the landing credits are counters of any delay, and the
       write, request and pointer stations have no delay.
     - ``RETURN_DEPTH`` 2, ``LANDING_DEPTH`` 1, ``WRITE_DEPTH`` 1, a window
       of 6 words (3 rows per tile), 8 words written so that words 6 and 7
       overwrite words 0 and 1, reader windows of 3 words from word 0 or 3,
       overrun at 5 words
   * - tile pipeline model (``taa_tile_pipeline.m``)
     - One tile, two readers and the writer, cycle by cycle, with the
       registers of section Pipeline and read latency. The writer reaches the
       tile at most once every 4 cycles.
     - ``RETURN_DEPTH`` 2, ``LANDING_DEPTH`` 1, ``WRITE_DEPTH`` 2, 3 words
       written, both readers read words 0 to 2

With two tiles the pointer rule becomes ``min over k of (2 a(k) + k)``. The
stations left out of the message model are in-order links whose sender does
not wait for them. No delay there is the tightest case for ownership, and a
later pointer only holds the readers back.

The models were run while the tile and extract RTL was being written, and the
RTL follows the tile pipeline model. The arbiter works on registered FIFO
heads, the SRAM output is written into the return queue with no bypass to the
return bus, and a request granted in the first cycle it is visible has a wait
of 0.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - Every push into a return queue, request FIFO, write queue or landing
       FIFO asserts a free entry. Three invariants hold in every state. Write
       credits plus writes in flight, queued or acknowledged equal
       ``WRITE_DEPTH`` per tile. Read credits plus requests and words between
       the reader and its landing FIFO equal ``RETURN_DEPTH`` per reader and
       tile. Landing credits plus words on the return path, words in the
       landing FIFO and credit pulses in flight equal ``LANDING_DEPTH``. A
       credit below 0 or above its depth is an error, and so is a message
       that arrives where none is expected (a return with no request
       outstanding, a write into a full write queue, a request into a full
       request FIFO, a ``wr_done`` with no write outstanding).
   * - Data and lap
     - Every word carries the word count that was written. The reader checks
       that each word it passes on is the word it asked for, that it was
       written rather than reset contents, and that it belongs to the lap
       asked for.
   * - Order
     - The reader takes words out of its landing FIFOs in window order and
       checks the count of each, which catches a tile that answers out of
       order and a wrong reassembly.
   * - Write pointer
     - Every word below the published pointer has been performed in its
       tile, and the pointer seen by a reader is never ahead of it.
   * - Deadlock
     - The message model reports a state with no enabled rule other than the
       finished state. A reader whose FFT has stopped for good counts as
       finished, so the writer and the other reader must still complete.
       Counts in this model only grow, and its state graph has no cycle other
       than the finished state, which rules out a livelock as well. The
       pipeline model starts a finished run again and reports a state that no
       input choice changes. Ages and counters saturate, so a deadlock always
       reaches such a state.
   * - Wait bound with aging
     - The pipeline model records the longest wait from arrival in the
       request FIFO or write queue to grant. With aging it asserts that no
       wait exceeds ``AGE_LIMIT + READERS``, because the aged write and the
       other aged reader can win first.

Results
-------

Results of ``make model`` on 2026-12-26 (rumur v2025.02.02-1, cc 12.4.0, 2
threads), with the tile pipeline model judging ages a cycle ahead as the
patched arbiter does:

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 44

   * - Variant
     - States
     - Time
     - Verdict
   * - ``messages``
     - 1,794,104
     - 82 s
     - pass
   * - ``messages_aging``
     - 3,076,276
     - 143 s
     - pass
   * - ``messages_count_pointer``
     - 27
     - 0 s
     - fails as intended (DR-4)
   * - ``pipeline``
     - 386,901
     - 88 s
     - pass, worst wait 3 cycles
   * - ``pipeline_aging``
     - 386,889
     - 82 s
     - pass, worst wait 3 cycles

The one counterexample is that of the pointer counted from ``wr_done`` pulses
(DR-4), which ``messages_count_pointer`` must report as the failed invariant
"pointer passes only written words". In 4 steps the ingest sends word 0 to
tile 0 and word 1 to tile 1, tile 1 performs word 1 first, the ingest takes
its ``wr_done``, and the count pointer reads 1 while word 0 is not in its
macro. A reader may then request word 0 and receive the word of the previous
lap. The pointer rule of section Write pointer passes every state of the
other variants.

The bench test for this case keeps tile 0 busy while tiles 1 to 3 complete
their writes. After every ``wr_done`` it checks that ``wptr_count`` never
exceeds ``min over k of (4 a(k) + k)`` and that a reader fetching word
``4n`` receives the current lap. Before the late change a write wins its
tile's next arbitration, the writes complete in order, and no read can keep
tile 0 busy. The test therefore needs the aged reads of the late change.

Limits
------

The overwrite side of the data property is a timing property, which the
message model cannot check because a station there may delay a message
without bound. The model assumes that the margin holds. A write is not
performed on a row while an earlier-lap request for that row still waits, and
a reader does not request a word whose next-lap write has been performed. The
pipeline model writes each row once and has no overrun or lap wrap. The
overrun margin rests on its derivation (section Overrun) and on the directed
overrun test at the margin (DR-13).

The worst wait of 3 cycles, with two readers and an age limit of 2, shows the
arbiter rule and not the figure of the block. The testbench measures the
worst wait with eight readers.

The models load the landing FIFO straight from the return station, without
the extract's landing register. A larger message model with every station
delayed (a window of 8 words, 10 words written, ``WRITE_DEPTH`` 2, windows of
4 words) did not finish within 5 minutes and is not part of the run. The constants ``WRITE_STATION``, ``REQUEST_STATION`` and
``POINTER_STATION`` switch those stations back on.

In the message model age is counted in grants at the tile, with an age limit
of 1, and its arbiters choose freely among the eligible readers, which
includes round robin. The aged variant keeps both readers at window start 0
to finish within the time limit and does not cover a reader that starts
behind the writer. A stalled FFT is modelled as reader 0 stopping for good in
the message model and as any reader skipping any pop in the pipeline model.

Decisions
---------

The models settled three points that were open when they were written, and
the design takes them over.

- A read credit comes back when its word is written into the landing FIFO,
  not when it is taken out. This is the earlier of the two points, and
  ownership holds with it.
- The aging rule of the late change is read as follows. Every entry ages
  from its arrival in the write queue or request FIFO. Only the write-queue
  head and the request FIFO heads compete, which keeps the order of each
  reader. An aged write wins first, then aged reads in round robin, then a
  write, then reads in round robin. A wait is then bounded by the age limit
  plus the aged requests ahead of it rather than by the age limit alone, and
  the bound of 24 cycles holds under the paced workload. The RTL judges ages
  a cycle ahead (section Late change, Aging rule), and the tile pipeline model
  does the same.
- An overrun window ends only after every word it requested has come back.
  The models discard those words, and the design delivers them as data
  (section Overrun). In both cases the next window receives no word of the
  overrun one.


Late change
===========

After the first sign-off the tile's bank arbiter gains aging. A request that
has waited ``AGE_LIMIT`` = 12 cycles wins its bank's next arbitration. Only the
arbiter changes, as the patch ``eco/aging.patch`` on a copy of the frozen RTL
(``make eco-rtl`` writes it to ``build/eco``) and a script on the signed-off
tile database. The tile outline, pins and macros stay fixed, and the extract
and top databases are reused, which is why writes are acknowledged by
``wr_done`` from the first design. The aging logic lands on the
grant-to-address path, which must therefore keep 60 ps of setup slack at
943 ps in the first design, after placement and at sign-off. The change must
keep the sustained workload at no wait over 24 cycles at a bank, and every
original target must hold flat.

Aging rule
----------

The age of a request is counted as the wait monitor counts its wait, from the
first cycle in which it stands in its write queue or request FIFO. A request
therefore ages also while it waits behind earlier requests of its own source. Only the write-queue head
and the eight request FIFO heads compete, so each reader's order is kept. A
head is aged once its age is at least ``AGE_LIMIT``. The arbiter grants, in
this order:

#. the write-queue head, if it is aged,
#. an aged read head, in round robin among the aged readers,
#. the write-queue head,
#. a read head, in round robin among all readers.

Both round robins share one pointer, which starts after the reader granted
last. Two aged readers that wait together are therefore served in the order
of their reader numbers after that reader, and an aged reader is granted
before any other aged reader is granted twice.

The age of each head is judged one cycle ahead, from the arrival stamp of the
next cycle and the head's stamp, and held in a flop: one flag for the write
and one for each reader. The grant then adds one gate to the grant-to-address
path, where a stamp subtraction would add a 12-bit adder. A head that takes
the place of a granted one has no flag in its first cycle at the head and is
judged aged from its second cycle, even if it waited 12 cycles behind its
predecessor. When no other head is aged it competes as usual in that cycle.
The 12-bit stamps are those of the wait monitor, and ages are taken modulo
4,096, which is exact while waits stay below 4,096 cycles.

What the writer sees
--------------------

Until a read head ages, the write wins as before. An aged read takes the slot
of a write that has not aged, and that write then waits up to 12 cycles
before it ranks first. Writes reach a tile at most once every 4 cycles, and
``WRITE_DEPTH`` = 4 entries hold the writes that arrive during such a wait. A
write credit spent in cycle 0 can be spent again in cycle 6 plus the write's
wait (the ingest's output register, the tile's input register, the queue head,
the wait, ``wr_done``, the ingest's done register and the count). With a
12-cycle wait that is 18 cycles, and four credits per tile carry at most
4 x 4 / 18 = 0.89 words per cycle. At higher input rates the ingest buffer
fills while reads age at a tile, and ``s_sample_tready`` falls. The aging run
wrote 2,100 words in 2,260 cycles (0.93 words per cycle), since not every
write waited 12 cycles. A live beam sends one write to a tile every 17.2
cycles, which needs one credit even when every write waits 12 cycles, so the
beam is never held back.

Bound
-----

After it ages, a head waits at most for each other aged reader once and for
the aged writes. With at most one write per 4 cycles at a tile this is
12 + 7 + 3 = 22 cycles, plus one cycle for a head that follows a granted one. The bound holds only while a tile is offered fewer requests than
it has slots. With more, every reader holds all its credits, and the wait of
section Longest wait applies. The round-robin count of that section still
holds, because an aged reader is granted before any other aged reader is
granted twice, so the testbench keeps its limit of 85 cycles in every run and
checks 24 in the sustained workload and the aging run.

Results
-------

The frozen arbiter's figures come from ``signoff run
signoff/duisburg_taa.toml`` (2026-12-26) and, for the aging run, from ``make
check-aging``, which runs the patched testbench on the frozen RTL. The figures
of the patched RTL come from ``signoff run signoff/taa_bank_tile_eco.toml
--only lock,design,bench,coverage,mutants -j 3`` and the same run of
``signoff/duisburg_taa_eco.toml`` (2026-12-26), which agree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Figure
     - Frozen arbiter
     - Aging
   * - sustained workload
     - ``max_bank_wait_cycles``
     - 8
     - 8
   * - sustained workload
     - ``output_samples_per_cycle``
     - 3.4764
     - 3.4764
   * - aging (reader 0 at the write pointer, readers 1 to 7 at 31% of their
       links, writer at one word per cycle)
     - ``starved_wait_cycles``
     - 31
     - 17
   * - aging
     - ``aging_write_cycles`` (for 2,100 words)
     - 2,101
     - 2,260
   * - peak
     - ``peak_samples_per_cycle``
     - 1.9971
     - 1.9971
   * - capacity
     - ``capacity_samples_per_cycle``
     - 7.9902
     - 7.9902
   * - read-latency check, every reader and tile
     - cycles
     - 8
     - 8

In the sustained workload no wait reaches 12 cycles, so aging never acts
there. In the aging run with the frozen arbiter, the waits over 20 cycles
after the clear are all reader 0's (seen with the grants printed from a
scratch copy of the wait monitor), while the other readers are served within
a round. The run sits close to the tile's capacity. With ``AGING_PERCENT``
at 32 the aged arbiter gives 29 cycles, and at 30 the frozen one gives 25.
The latency figures are from ``make check-latency`` (2026-12-25) and ``make
check-latency-eco`` (2026-12-26).
