======================
Duisburg-TAA interface
======================

Duisburg-TAA takes one beam's samples and the scheduler's descriptors on two
AXI4-Stream inputs, and sends each of eight timing groups its FFT windows on
a separate AXI4-Stream output link. All three run on ``clk``. An AXI4-Lite
register interface on ``reg_clk`` configures the groups and reads the block's
figures. The passing bus of the beam controller crosses the block with a fixed
delay, and the scan ports serve the tester. The rules of operation that these
ports follow are given in the Duisburg-TAA specification.


Top ports
=========

Budgets are the input and output delays at the pin in ``func``, counted from
the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load. Every output is driven from a register, and no output
depends combinationally on an input apart from the reset pins through the
synchronizers. ``s_sample_tready``, ``s_desc_tready``, ``m_group_tvalid`` and
the AXI4-Lite readies and valids are gated by the output of their domain's
reset synchronizer, which asserts as soon as the pin falls, and they fall to 0
without waiting for a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 21 6 7 8 9 9 40

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - west
     -
     -
     - register clock, ``clk`` divided by two, rising edges on rising ``clk``
       edges
   * - ``reg_rst_n``
     - in
     - 1
     - west
     - async
     -
     - register reset, active low
   * - ``s_sample_tvalid``
     - in
     - 1
     - north
     - ``clk``
     - 380 ps
     - sample word valid
   * - ``s_sample_tready``
     - out
     - 1
     - north
     - ``clk``
     - 380 ps
     - ingest can take a word
   * - ``s_sample_tdata``
     - in
     - 64
     - north
     - ``clk``
     - 380 ps
     - two samples, the earlier in bits 31:0
   * - ``s_desc_tvalid``
     - in
     - 1
     - north
     - ``clk``
     - 500 ps
     - descriptor part valid
   * - ``s_desc_tready``
     - out
     - 1
     - north
     - ``clk``
     - 500 ps
     - descriptor queue can take a part
   * - ``s_desc_tdata``
     - in
     - 64
     - north
     - ``clk``
     - 500 ps
     - descriptor part
   * - ``s_desc_tlast``
     - in
     - 1
     - north
     - ``clk``
     - 500 ps
     - last part of a descriptor
   * - ``m_group_tvalid``
     - out
     - 8
     - south
     - ``clk``
     - 420 ps
     - beat valid, bit ``g`` for link ``g``
   * - ``m_group_tready``
     - in
     - 8
     - south
     - ``clk``
     - 420 ps
     - FFT of group ``g`` can take a beat
   * - ``m_group_tdata``
     - out
     - 512
     - south
     - ``clk``
     - 420 ps
     - link ``g`` in bits ``64g + 63`` to ``64g``
   * - ``m_group_tlast``
     - out
     - 8
     - south
     - ``clk``
     - 420 ps
     - last beat of a window
   * - ``s_axil_awaddr``
     - in
     - 12
     - west
     - ``reg_clk``
     - 850 ps
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write address taken
   * - ``s_axil_wdata``
     - in
     - 32
     - west
     - ``reg_clk``
     - 850 ps
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - west
     - ``reg_clk``
     - 850 ps
     - byte lanes to write
   * - ``s_axil_wvalid``
     - in
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write data taken
   * - ``s_axil_bresp``
     - out
     - 2
     - west
     - ``reg_clk``
     - 850 ps
     - write response, OKAY (0b00) or SLVERR (0b10)
   * - ``s_axil_bvalid``
     - out
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - write response taken
   * - ``s_axil_araddr``
     - in
     - 12
     - west
     - ``reg_clk``
     - 850 ps
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - west
     - ``reg_clk``
     - 850 ps
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - west
     - ``reg_clk``
     - 850 ps
     - read response, OKAY (0b00) or SLVERR (0b10)
   * - ``s_axil_rvalid``
     - out
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - west
     - ``reg_clk``
     - 850 ps
     - read data taken
   * - ``pass_in``
     - in
     - 528
     - west
     - ``clk``
     - 470 ps
     - passing bus from the beam controller
   * - ``pass_out``
     - out
     - 528
     - east
     - ``clk``
     - 470 ps
     - passing bus to the beamformer, ``pass_in`` four cycles later
   * - ``scan_en``
     - in
     - 1
     - north
     - shift
     -
     - scan enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - north
     - shift
     -
     - scan mode, 0 in ``func``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     - north
     - shift
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     - north
     - shift
     -
     - chain outputs, 0 in the RTL until scan insertion

The scan ports are timed only in ``shift``, where both clock ports run at
10 ns. Chains 0 to 15 are the tiles' (tile ``k`` on bits ``4k + 3`` to ``4k``),
16 to 19 the extract's, 20 the top's ``clk`` chain and 21 its ``reg_clk``
chain.


AXI4-Stream ports
=================

A beat is transferred on a rising ``clk`` edge at which ``tvalid`` and
``tready`` are both 1. The block's stream outputs follow AXI4-Stream. Once
``m_group_tvalid[g]`` is 1, it stays 1 with ``m_group_tdata`` and
``m_group_tlast`` of link ``g`` unchanged until the beat is taken. The only
exception is a core reset, in which ``m_group_tvalid`` falls at once. The
masters of ``s_sample`` and ``s_desc`` must hold ``tvalid`` and the beat in
the same way. The block's readies may rise and fall in any cycle. The streams
have no ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser``.

Sample input
------------

Each beat carries two samples. A sample is 32 bits of I/Q, which the block
keeps unchanged, so the order of I and Q inside it is the beamformer's.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``s_sample_tdata[31:0]``
     - sample ``2k``
   * - ``s_sample_tdata[63:32]``
     - sample ``2k + 1``

The beat accepted as number ``k`` after the release of ``rst_n``, counting from
0, holds the samples with counts ``2k`` and ``2k + 1``. ``s_sample_tready`` is
0 while the core is in reset and when the ingest buffer is full. Before the late
change the write credits last at any input rate. After it, writes that wait
for aged reads hold their credits longer, and at input rates above about 0.89
words per cycle the buffer can fill while reads age at a tile (Duisburg-TAA
specification, section Late change). A live beam, one word in 4.3 cycles, is
not held back.

Descriptors
-----------

A descriptor is a packet of one to eight parts, one beat each, with
``s_desc_tlast`` on the last part. A packet of more than eight parts is outside
the interface. ``s_desc_tready`` is 0 while the core is in reset and while the
part FIFO (32 parts) or the descriptor FIFO (4 descriptors) is full.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``s_desc_tdata[31:0]``
     - start, the sample count of the first FFT sample of the group's window,
       prefix excluded
   * - ``s_desc_tdata[34:32]``
     - group ``g``, 0 to 7
   * - ``s_desc_tdata[63:35]``
     - reserved, ignored, write 0

A start must lie within 2^31 samples of the write pointer when its part is
taken. It is judged from then on, however long its descriptor or its window
waits.

Output windows
--------------

Link ``g`` carries the windows of group ``g``, one for each accepted part, in
the order of the parts. A window for start ``s`` is 2,048 beats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal of beat ``j`` (0 to 2,047)
     - Content
   * - ``tdata[31:0]``
     - sample ``s + 2j``
   * - ``tdata[63:32]``
     - sample ``s + 2j + 1``
   * - ``tlast``
     - 1 for ``j`` = 2,047, else 0

A zero window stands for a dropped part. It has 2,048 beats of zero with
``tlast`` on the last, and comes ahead of the next accepted window.

A window overruns when the writer comes too close to the words its reader has
not yet requested (Duisburg-TAA specification, section Overrun). The reader
then stops requesting words for that window. The words it requested before
the overrun are delivered as data. Every beat that needs a word that was not
requested is zero, up to beat 2,047, which carries ``tlast``, and
``OVERRUN_COUNT g`` adds one for the window. An overrun window is therefore a
prefix of correct beats followed by zero beats. Where the prefix ends depends
on timing, and it is empty when the window's start is already past the limit
as the reader starts it.

A link runs at up to one beat per cycle. Back-pressure on one link holds only
that link's reader, and the other links go on.


Passing bus
===========

``pass_out`` in cycle ``n + 4`` equals ``pass_in`` in cycle ``n``, bit for
bit. The bus has no reset and is not affected by ``rst_n`` or ``reg_rst_n``,
so ``pass_out`` is unknown for the first four cycles after power-up. Its flops
are on the scan chains, and in ``shift`` the bus carries scan data.


Reset release
=============

A reset pin that rises with setup time before a rising edge of its clock is
seen at that edge, which is counted as edge 1. The release then passes the
two synchronizer flops, one station register and the register that drives
the ready, so the readies of the domain rise at edge 4 and take their first
transfer at edge 5.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Pin
     - Readies
     - Rise at
   * - ``rst_n``
     - ``s_sample_tready`` and ``s_desc_tready``
     - ``clk`` edge 4
   * - ``reg_rst_n``
     - ``s_axil_arready``, and ``s_axil_awready`` with ``s_axil_wready``
       when ``s_axil_awvalid`` and ``s_axil_wvalid`` are held at 1 through
       the release
     - ``reg_clk`` edge 4

These figures were measured on the RTL by the testbench, which checks them at
every release (``signoff run signoff/duisburg_taa.toml --only bench,mutants``,
2026-12-25).


Register interface
==================

The registers are read and written through AXI4-Lite on ``reg_clk``. A
transfer on a channel happens on a rising ``reg_clk`` edge at which its valid
and ready are both 1.

- Write address and write data are taken in the same cycle.
  ``s_axil_awready`` and ``s_axil_wready`` are registered. They rise together
  for one cycle, one ``reg_clk`` cycle after ``s_axil_awvalid`` and
  ``s_axil_wvalid`` have both been seen at 1 with no write response pending.
  A response is still pending at the edge at which it is accepted. An
  address or data beat alone waits.
- One write and one read may be outstanding at once. A new write is taken
  after ``s_axil_bvalid`` has been accepted, and a new read after
  ``s_axil_rvalid`` has been accepted. ``s_axil_arready`` is 1 whenever no
  read is outstanding.
- Addresses are byte addresses of 32-bit registers. Bits 1:0 are ignored.
- A byte lane whose ``s_axil_wstrb`` bit is 0 is not written. Every writable
  field lies in byte lane 0, so only ``s_axil_wstrb[0]`` has an effect.
- Every response is OKAY (0b00) or SLVERR (0b10), never EXOKAY or DECERR, so
  bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` is always 0.
- There is no ``awprot`` or ``arprot``.
- While ``reg_rst_n`` is low, and until its synchronizer releases, all readies
  and valids of the interface are 0.

A read of a core figure (``SAMPLE_COUNT``, ``WRITE_POINTER``,
``BANK_WAIT_MAX``, ``OVERRUN_COUNT``) returns the value that the figure had in
some cycle between eight ``clk`` cycles before the read address was taken and
the cycle in which ``s_axil_rvalid`` rises. For this rule a core figure is 0
from the cycle in which ``rst_n`` falls.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 15 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7AA0_0100
     - constant
   * - 0x004
     - ``GROUP_ENABLE``
     - RW
     - 0x0000_00FF
     - [7:0] enable of group ``g`` in bit ``g``, other bits read 0
   * - 0x008
     - ``WAIT_CLEAR``
     - WO
     -
     - writing 1 to bit ``k`` (``k`` = 0 to 3) clears ``BANK_WAIT_MAX k``,
       reads 0
   * - 0x00C
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] count of the next sample to be accepted, 2 x the words accepted
       since ``rst_n``, modulo 2^32
   * - 0x010
     - ``WRITE_POINTER``
     - RO
     - 0
     - [31:0] write pointer in samples, 2 x ``wptr``
   * - 0x020 + 4k
     - ``BANK_WAIT_MAX k``, ``k`` = 0 to 3
     - RO
     - 0
     - [11:0] longest wait in cycles at tile ``k`` since the last clear or
       core reset, saturating at 4,095
   * - 0x040 + 4g
     - ``OVERRUN_COUNT g``, ``g`` = 0 to 7
     - RO
     - 0
     - [15:0] overrun windows and dropped parts of group ``g``, saturating at
       65,535

All other addresses from 0x000 to 0xFFF are unmapped. Bits above the fields
read 0. The only writable fields are ``GROUP_ENABLE`` [7:0] and
``WAIT_CLEAR`` [3:0], and write data outside them is ignored, so
``s_axil_wdata`` bits 31:8 have no effect. ``GROUP_ENABLE`` and
``WAIT_CLEAR`` reach the core, and the core figures reach the register block,
within eight ``clk`` cycles. A read of ``BANK_WAIT_MAX k`` whose address is
taken at least 4 ``reg_clk`` cycles after a write of 1 to bit ``k`` of
``WAIT_CLEAR`` sees the cleared figure, which holds only the waits granted
since the clear.

A group whose enable is 0 discards its descriptor parts without a count.
Windows that its reader has already accepted are still delivered.
``BANK_WAIT_MAX k`` counts the wait of each write and read at tile ``k``,
from its arrival at the tile's queue to its grant. After the late change the
age that the arbiter compares with 12 cycles is this same wait. ``OVERRUN_COUNT g`` adds one
for each window of group ``g`` that overruns and one for each part of group
``g`` that is dropped.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Writer and a reader on one word
     - A read of word ``w`` is issued only after the write pointer has passed
       ``w``, so it returns the word as written. A later write of word
       ``w + 8192`` can overwrite it before the read is granted, which the
       overrun margin covers. A window that is read without an overrun
       carries only words of the current lap.
   * - Writer and readers on one tile in one cycle
     - The writer wins. The reads wait, which shows only as latency and in
       ``BANK_WAIT_MAX``. After the late change a read that has waited 12
       cycles wins over a write that has not, and the write waits.
   * - Readers on one tile in one cycle
     - Round robin among the readers. The order between readers is free. The
       order within one reader is kept, and each window leaves in sample
       order. After the late change readers that have waited 12 cycles go
       first, in round robin among themselves.
   * - A write and a read that have both waited 12 cycles (late change)
     - The write wins, then the read.
   * - Two parts of one group in one descriptor
     - Both are accepted, in packet order, and give two windows in that
       order.
   * - A part meets a full command FIFO
     - The part is dropped. ``OVERRUN_COUNT g`` adds one, and a zero window
       is emitted ahead of the next accepted window of the group. Up to 255
       zero windows are kept pending. Further drops are counted but emit no
       more zero windows.
   * - A part for a disabled group
     - Discarded, with no count and no zero window.
   * - ``GROUP_ENABLE`` changes while parts are on their way
     - A part that reaches its reader within eight ``clk`` cycles of the
       change may see either value.
   * - Overrun
     - Correct beats up to the first beat that needs a word not requested,
       zeros from there to beat 2,047, as in section Output windows.
   * - Descriptor FIFOs full
     - ``s_desc_tready`` is 0 until the head descriptor has been released and
       both FIFOs have room again.
   * - Core reset during a window
     - ``m_group_tvalid`` falls and the window ends without ``tlast``. The
       next window after the reset starts at beat 0.
   * - AXI4-Lite access during a core reset alone
     - Accepted as usual. ``GROUP_ENABLE`` can be written and keeps its value.
       The core figures read as section Register interface gives. A write to ``WAIT_CLEAR`` is answered OKAY
       and changes nothing, since the monitors are held at 0.
   * - AXI4-Lite access during a register reset
     - Nothing is accepted, and an access in progress is lost.
   * - A read and a write of one register in one cycle
     - A read whose address is taken in the cycle in which a write to the
       same register is taken returns the old value. A read whose address is
       taken in a later cycle returns the new value. A read and a write of
       different registers are independent.
   * - ``WAIT_CLEAR`` and a grant at the tile in one cycle
     - Order free. That grant's wait may or may not be kept.
   * - Write to a read-only register or to ``WAIT_CLEAR`` with 0
     - Ignored, response OKAY.
   * - Read of ``WAIT_CLEAR``
     - 0, response OKAY.
   * - Read of an unmapped address
     - ``s_axil_rdata`` 0, response SLVERR.
   * - Write to an unmapped address
     - Ignored, response SLVERR.
