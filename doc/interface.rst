Flamenco-TRD interface
======================

Flamenco-TRD takes the compressed trace of a VLIW DSP on its trace port, follows the
program through its own copy of the program image, and writes the DSP's instruction
addresses out as address-range records. This page gives what is seen at the ports and
in the registers, fully enough to build a testbench from. The internal design is in
the specification.

Ports
-----

Every port is registered inside the block. Budgets count from the mean clock arrival at
the block's registers, and the minimum delay of every input and output is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Clock
     - Budget
     - Use
   * - ``core_clk``
     - in
     -
     -
     - CORE_CLK, 13.333 ns, south edge centre
   * - ``trc_clk``
     - in
     -
     -
     - TRC_CLK, 14.99 ns, asynchronous to CORE_CLK
   * - ``hclk``
     - in
     -
     -
     - HCLK, 20.0 ns, asynchronous to both
   * - ``scan_clk``
     - in
     -
     -
     - SCAN_CLK, 40.0 ns, used in shift mode only
   * - ``core_rst_n``
     - in
     - async
     -
     - core reset, active low
   * - ``trc_rst_n``
     - in
     - async
     -
     - trace-side reset, active low
   * - ``hresetn``
     - in
     - HCLK
     - 10 ns
     - AHB reset, active low, released on a rising HCLK edge
   * - ``test_mode``
     - in
     - static
     -
     - 1 selects SCAN_CLK for every clock and holds resets released
   * - ``scan_en``
     - in
     - SCAN_CLK
     -
     - 1 shifts the chains and opens every regional clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - SCAN_CLK
     -
     - scan chains, stitched in the layout (``scan_out`` is tied low in the RTL)
   * - ``trace_data[31:0]``
     - in
     - TRC_CLK
     - 6.7 ns
     - trace word
   * - ``trace_valid``
     - in
     - TRC_CLK
     - 6.7 ns
     - trace word present
   * - ``trace_ready``
     - out
     - TRC_CLK
     - 6.7 ns
     - the block takes the word at a rising edge where both are high
   * - ``fill_data[63:0]``
     - in
     - CORE_CLK
     - 5.3 ns
     - two instructions of the line being filled
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - CORE_CLK
     - 5.3 ns
     - fill beat handshake
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - CORE_CLK
     - 5.3 ns
     - line request handshake
   * - ``miss_line[23:0]``
     - out
     - CORE_CLK
     - 5.3 ns
     - address bits [31:8] of the requested line
   * - ``rec_data[31:0]``
     - out
     - CORE_CLK
     - 6.7 ns
     - record word
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - CORE_CLK
     - 6.7 ns
     - record handshake
   * - ``ahb_*``
     - in, out
     - HCLK
     - 10 ns
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``)

All three valid/ready ports follow the usual rule: a word moves at a rising edge where
valid and ready are both high, and a source that has raised valid holds it and its data
until that edge. The block never makes its own valid wait for ready.

Each clock may run at the period given or slower, in any ratio to the others, and every
figure given in cycles holds at every ratio.

Program image and instructions
------------------------------

Instructions are 32-bit words at word-aligned byte addresses. A fetch packet is the
eight instructions of an aligned 32-byte block, and a line is the 64 instructions of an
aligned 256-byte block. The block reads only these fields of an instruction.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``p``
     - 1 when the next instruction belongs to the same execute packet
   * - 4:1
     - ``op``
     - 8 direct branch, 9 indirect branch, 10 multi-cycle NOP, 11 SPLOOP, others
       ordinary
   * - 31:29
     - ``creg``
     - 0 for an unconditional branch, any other value for a predicated one
   * - 28:7
     - ``disp``
     - direct branch displacement, signed, in words
   * - 16:13
     - ``count``
     - NOP cycles; 0 counts as 1

An execute packet starts at any instruction and runs to the first instruction whose
``p`` is 0. It may cross fetch packets and lines. An execute packet that reaches eight
instructions ends there whatever the eighth ``p`` is.

Within an execute packet the first branch (direct or indirect, lowest address) is the
packet's branch and later ones are ignored. The first NOP gives the packet's length in
cycles (``count``, at least 1), and a packet without a NOP lasts one cycle. A packet
holds a SPLOOP when any of its instructions is one.

A direct branch's target is the address of the fetch packet that holds the branch plus
``disp`` words. It may fall anywhere inside a fetch packet.

Execution order
---------------

The block rebuilds the order in which the DSP executed its execute packets, using these
rules.

1. An execute packet that starts at cycle *t* and lasts *c* cycles is followed at cycle
   *t + c* by the next execute packet in memory.
2. A taken branch issued by the execute packet that starts at cycle *t* takes effect at
   cycle *t + 6* (five delay slots). The packet that starts then is the branch target.
   If a multi-cycle NOP is still running at *t + 6*, it ends there.
3. An unconditional branch is always taken. A predicated branch takes the next atom from
   the trace, and is taken when the atom is 1. An indirect branch that is taken takes
   its target from the next indirect-target packet.
4. Branches may issue inside the delay slots of earlier branches. Each takes effect six
   cycles after its own issue, so targets follow in issue order.
5. A SPLOOP packet takes the next loop packet. The loop body is the *L* execute packets
   that follow the SPLOOP packet in memory. The body runs *n* times, where *n* is the
   early-exit count *E* when it is not 0 and less than the iteration count *I*, and *I*
   otherwise. After the last iteration, execution continues with the packet that
   follows the body. Code must issue no branch within the five cycles before a SPLOOP
   packet or inside a body, and the block does not check this.
6. A location packet names an execute packet by its count *N* (see below). That packet
   does not execute. If the location is followed by an exception packet, execution
   continues at the exception vector; if it is followed by a sync packet, at the sync
   address. Every branch still in flight is dropped, including one whose effect falls
   on the named packet. A location followed by a packet of the wrong kind drops no
   branch.

The count *N* of a location packet starts after the execute packet that used the
previous trace packet (the branch that took the last atom or an indirect target, or the
SPLOOP packet), or after the execute packet named by the previous location. The first
execute packet after that point is number 1, as is the first execute packet at the
address of the sync packet that starts the tracking. Loop iterations count packet by
packet.

Trace packets
-------------

The trace is a stream of 32-bit words. Bits [31:28] of the first word give the packet's
type.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Type
     - Packet
     - Words
     - Contents
   * - 0
     - idle
     - 1
     - padding, skipped in every state
   * - 1
     - sync
     - 2
     - second word: a byte address
   * - 2
     - atoms
     - 1
     - [27:23] atom count *k* (1 to 23); [22:0] atoms, the first in bit 0
   * - 3
     - indirect target
     - 2
     - second word: the target byte address
   * - 4
     - loop
     - 2
     - [27:24] body length *L* in execute packets (1 to 14); [23:12] iteration count
       *I* (1 to 4095); [11:0] early-exit count *E*; second word: the address of the
       SPLOOP packet
   * - 5
     - location
     - 1
     - [27:0] execute-packet count *N* (at least 1)
   * - 6
     - exception
     - 2
     - second word: the vector address
   * - 7 to 15
     - none
     -
     - not defined

Bits [1:0] of every address in a trace packet are ignored.

Until the first sync packet after a reset or an error, the block skips every packet.
That sync packet starts the tracking at its address, with no branch in flight. A later
sync packet must follow a location packet, and then restarts the tracking at the named
execute packet.

A packet is *unexpected* when it is not the kind that the next event needs: an atom for
a predicated branch, an indirect target for a taken indirect branch, a loop packet (with
a matching SPLOOP address) for a SPLOOP packet, and an exception or sync packet right
after a location. A type of 7 or more, an atom count of 0 or over 23, a body length of 0
or over 14, an iteration count of 0, a location count of 0, and an exception or sync
packet without a location are unexpected as well. A packet of a usable but wrong kind is
found at the event that needs a packet. A packet that no event can use is found at the
execute packet after the one that used the previous packet. After a sync packet that
starts or restarts the tracking, or after an exception, that is the first execute packet
at the new address. Behind a location, such a packet is found at one of the packets that
the location counts, up to the named one. The block then:

- ends the open range after the last execute packet before the one where the packet
  was found, and writes it with end reason ``error``, followed by an error mark;
- drops every branch in flight and every packet read so far;
- skips packets up to the next sync packet, which starts the tracking again.

If the open range is empty at that point (the packet is found at the first execute
packet after a sync, an exception or a branch that took effect), only the error mark is
written. An unexpected sync packet is not skipped. It is the sync packet that starts the
tracking again, and its ranges follow the error record and mark.

An atoms packet's atoms are used one by one, and the packet is used up with its last
atom.

Discontinuity packets are the indirect-target packets, the exception packets, and the
sync packets that follow a location. For each of them the block records how many core
cycles pass from the first read of the packet in the ingest FIFO to the cycle in which
the last word of its record is taken on the record port. The worst of these stands in
``LAT_MAX``, and the specification's limit is 20 cycles on image hits without
backpressure.

Records
-------

The block writes each address range that the DSP ran straight through as one record.
A range starts at the first instruction of an execute packet and ends with the last
instruction of an execute packet. Its end reason says what followed it. Addresses wrap at
2\ :sup:`32`, and a range may cross the top.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reason
     - Meaning
   * - 0 ``branch``
     - a direct branch took effect
   * - 1 ``indirect``
     - an indirect branch took effect
   * - 2 ``loop``
     - a loop iteration ended and the body started again
   * - 3 ``exception``
     - an exception replaced the next execute packet
   * - 4 ``sync``
     - a sync packet restarted the tracking
   * - 5 ``error``
     - an unexpected packet stopped the tracking

A record is one or two words. Bits [31:30] of each word give its kind.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - [31:30]
     - Word
     - Fields
   * - 0
     - short range
     - [29:27] end reason; [26:12] start offset in words, signed; [11:0] length in
       instructions minus 1
   * - 1
     - long head
     - [29:0] start address bits [31:2]
   * - 2
     - long tail
     - [29:27] end reason; [26:0] length in instructions minus 1
   * - 3
     - mark
     - [29:27] kind (0 repeat, 1 error); [26:0] repeat count for a repeat mark,
       0 for an error mark

The start offset of a short range counts from the word after the last instruction of the
previous range, and it is taken modulo 2\ :sup:`30` words. The first range after a sync
packet or an error, and any range whose offset or length does not fit a short word, is
written as a long head and a long tail. A repeat mark with count *r* says that the
previous range occurred *r* more times in a row with the same end reason. The block
writes a range as a repeat whenever it equals the previous range (start, length and
reason) and no other record came between them, and it raises the count of a repeat mark
while the same range repeats. A repeat mark is written when a different range ends, when
32 core cycles pass without a new range, or when its count reaches 2\ :sup:`27` − 1.
Ranges that end with reason ``indirect``, ``exception``, ``sync`` or ``error`` are never
folded into a repeat.

Example. A SPLOOP packet of one instruction at 0x0FFC is reached by a branch, and its
loop packet gives a body of two execute packets (0x1000 to 0x101C, eight instructions)
and four iterations. The records are:

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - short range, reason loop, start 0x0FFC, length 9
     - the SPLOOP packet and the first iteration
   * - short range, reason loop, offset −8, length 8
     - second iteration (0x1000 to 0x101C)
   * - mark, repeat, count 1
     - third iteration
   * - (next record)
     - the fourth iteration runs on into the code after the body

Record port timing
^^^^^^^^^^^^^^^^^^

Records leave in the order in which their ranges ended. The record buffer holds 512
words. When it is full the tracking stalls, and no record is dropped for want of room.

Image cache and fill port
-------------------------

The block keeps 64 lines of the program image. A line is requested only when the
tracking needs an instruction from it, never for a speculative read. The line of the
packet after the one that used the last trace packet, or of the first packet at a sync
address or vector, is requested only once the next trace packet has arrived and is no
location of 1 followed by an exception or sync, because such a location names that
packet. The line of a packet that a location names may be requested only where the
packet behind the location is unexpected, since that packet is found at the named one. A
request puts address bits [31:8] on ``miss_line`` with ``miss_valid``, and only one
request is outstanding. After the request is taken, the line's 32 beats come on
``fill_data`` in address order, two instructions a beat (bits [31:0] the lower address).
The line is usable once its last beat is in. Lines are replaced in round-robin order over the 64
line slots, starting at slot 0 after reset.

``fill_ready`` is high only while a requested line is being received. The fill source
may send a beat in the cycle after the request is taken. A beat offered while
``fill_ready`` is low is not taken. ``core_rst_n`` abandons a fill in progress, and the
source sends beats only for a request taken after the release.

Configuration registers
-----------------------

The registers sit on the AHB-Lite slave, in HCLK. Every transfer takes no wait state
and gets an OKAY response. Only word transfers (``hsize`` 2) at word addresses act.
Other sizes read the same data and their writes are ignored. Unmapped addresses read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464C4D31
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``DECODE_EN``: 0 stops the tracking before its next execute packet, with
       its state kept. Bits 31:1 read 0.
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - write 1 to [0] invalidates every line; write 1 to [1] drops the tracking
       (as after an error, without a record) until the next sync packet; write 1 to
       [2] clears the counters and ``LAT_MAX``. ``COMMAND`` reads 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] tracking (a sync packet has started it); [1] an unexpected packet has been
       seen since the counters were cleared; [2] a line request or fill is under way;
       [3] the record buffer holds a record
   * - 0x010
     - ``EP_COUNT``
     - RO
     - 0
     - execute packets tracked
   * - 0x014
     - ``RECORD_COUNT``
     - RO
     - 0
     - record words written to the record port
   * - 0x018
     - ``MISS_COUNT``
     - RO
     - 0
     - lines requested
   * - 0x01C
     - ``ERROR_COUNT``
     - RO
     - 0
     - unexpected packets
   * - 0x020
     - ``LAT_MAX``
     - RO
     - 0
     - [7:0] worst discontinuity latency in core cycles, saturating at 255

Configuration reaches the core within 8 core cycles and 4 HCLK cycles of the write.
Status and counters are copied to HCLK continuously. After ``hresetn``, ``STATUS``, the
counters and ``LAT_MAX`` read 0 until the first copy arrives, within 12 core cycles and
4 HCLK cycles of the release. From then on a read returns a copy at most 12 core cycles
and 6 HCLK cycles old. A counter wraps at 2\ :sup:`32`.

Where requests meet
-------------------

- Two COMMAND writes whose actions are still on their way to the core merge: each
  action that either asked for is done once.
- A counter clear and a count in the same core cycle: the clear wins, and that count is
  lost.
- An invalidate during a fill: every line is invalidated, the fill still completes, and
  its line is marked valid once the fill ends.
- A fill beat and a tracking read of the same bank in one cycle: the fill beat is
  written first, and the read waits a cycle.
- ``DECODE_EN`` cleared during a fill: the fill completes.
- A resync (``COMMAND`` [1]) or ``trc_rst_n`` while a range that has ended still waits
  for the formatter (while the record buffer is full, for example, or while eight
  discontinuity records wait in it): the range goes with the tracking and no record of it is
  written, although ``EP_COUNT`` counts its packets.
- A resync or ``trc_rst_n`` while a repeat count is pending: the count is still written
  as its mark.

Resets
------

Every reset is asserted asynchronously. ``core_rst_n`` and ``trc_rst_n`` are released
through synchronizers. ``hresetn`` is released on a rising HCLK edge by the AHB fabric
and the slave takes it directly. A copy of it reaches the core through a two-flop
synchronizer in CORE_CLK, so the core keeps ``DECODE_EN``, and does any command that
reaches it, until the second CORE_CLK edge after the assertion, and takes the reset
values on the edge after that.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Effect
   * - ``core_rst_n``
     - 4 cycles of TRC_CLK and 4 of CORE_CLK (60 ns)
     - the whole core side, the ingest FIFO on both sides, the image tags (every line
       invalid), the record buffer pointers and the counters. ``trace_ready``,
       ``fill_ready``, ``miss_valid`` and ``rec_valid`` are low from the assertion
       until 4 cycles after the release in their own clock, and ``trace_ready`` until
       5 (see below). Configuration registers are kept and copied to the core again.
       Until CTRL's copy reaches the core, within 8 core cycles and 4 HCLK cycles of
       the release, the core uses ``DECODE_EN``'s reset value, 1.
   * - ``trc_rst_n``
     - 4 cycles of TRC_CLK and 4 of CORE_CLK (60 ns)
     - the ingest FIFO on both sides. The tracking is dropped without a record and
       waits for a sync packet. The image cache, the record buffer and the counters
       are kept, and records already written still leave. ``trace_ready`` is low until
       both sides of the FIFO are released, and for at least 5 TRC_CLK cycles after
       the release.
   * - ``hresetn``
     - 4 cycles of HCLK and 4 of CORE_CLK (80 ns)
     - the AHB slave, the configuration registers (to their reset values) and both
       sides of the configuration and status handshakes. The tracking goes on with the
       reset values.

The write side of the FIFO is released through a two-flop synchronizer in TRC_CLK, and
``trace_ready`` then waits for the read side's release, which reaches it through a second
two-flop synchronizer and a register. So ``trace_ready`` rises at the sixth TRC_CLK edge
after the release at the earliest, whatever the phase of the two clocks, and later when
the read side is released after the write side. The read side opens at the third CORE_CLK
edge after the release, and ``trace_ready`` rises at the fourth TRC_CLK edge after that,
or at the sixth after the release if that comes later. At the specification's periods
(13.333 ns and 14.99 ns) this is the seventh TRC_CLK edge after the release at the
latest in simulation. In silicon a synchronizer whose input changes close to its clock
edge can take one edge more, and two such delays can fall on one release (the read side's
CORE_CLK synchronizer and the TRC_CLK synchronizer behind it), so the system should allow
up to the ninth TRC_CLK edge after the release.

The core side sees ``trc_rst_n`` through a two-flop synchronizer in CORE_CLK, so the
tracking goes on until the second CORE_CLK edge after the assertion. Until then it goes
on with the trace packets that the ingest had already parsed, and the ingest's read side
is cleared toward the tracking on the next edge, together with the tracking. A range
that ends by then goes to the formatter as usual and leaves with the records already
written, unless it has to wait there (see Where requests meet). This holds for each of two trace resets
in a row as well, so the first records of a restart between them can still leave after
the second.

A transfer on the first edge after a reset ends is taken normally on every port: an
AHB transfer whose address phase falls on the first HCLK edge after ``hresetn`` rises,
a trace word offered at the first TRC_CLK edge with ``trace_ready`` high, and a fill or
record word likewise.

In shift mode (``test_mode`` 1, ``scan_en`` 1) every reset is held released inside the
block, so that shifting never resets a flop.
