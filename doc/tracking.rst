Flamenco-TRD tracking units
===========================

The tracking is four units: the image cache (``trd_image_cache``), the packet decoder
(``trd_decoder``), the loop buffer (``trd_loop``) and the commit tracker
(``trd_commit``). The cache returns eight instructions a cycle from any word address.
The decoder owns the fetch address, keeps the fetched instructions in a small queue and a
target buffer, takes one execute packet a cycle from them, follows the trace lookahead
and decides which packet comes next. Each packet it decodes goes out as an event. The
loop buffer passes the events on and inserts the replayed loop iterations, and the commit
tracker turns the events into address ranges and retire events.

Most of the execution-order rules live in the decoder, because the decoder has to know
the next packet in the cycle in which it decodes the current one. The commit tracker
therefore builds ranges from the end marks that the decoder gives and does not count
delay slots a second time.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Unit
     - Clock
     - Cells
     - Main state
   * - ``trd_image_cache``
     - ``u_gate_cache``
     - 9,110
     - 64 tags of 24 bits with valid bits, round-robin pointer, fill beat register,
       eight ``image_bank`` wrappers
   * - ``trd_decoder``
     - ``u_gate_decoder``
     - 17,780
     - fetch register, read stage, six entries of eight predecoded instructions and
       their maps, target buffer state, pending early target, six branches in flight,
       location and loop counters, event register
   * - ``trd_loop``
     - ``u_gate_commit``
     - 1,600
     - 14 body packets (address and length), replay counter, event register
   * - ``trd_commit``
     - ``u_gate_commit``
     - 530
     - open range, range output register, retire counter, tracking state

The cell counts come from a trial synthesis of each unit alone at the ss corner
(sky130_fd_sc_hd, 100 C, 1.60 V) without scan. They are estimates. Together the four
units are about 29,000 cells against 25,500 planned, and the decoder holds most of what
the plan gave the commit tracker.

Image cache
-----------

Tags and compares
^^^^^^^^^^^^^^^^^

A line is 64 instructions and its tag is address bits [31:8]. The 64 tags sit in flops.
Every cycle the cache compares the fetch address's line and the next line with all 64
tags. The tags never hold a line twice, because a line is requested only after its
compare missed and only one request is outstanding, so each compare gives a one-hot
match and an OR encoder turns it into a 6-bit line slot.

The fetch-line compare starts straight from the decoder's fetch register. Its hit
(``cache_hit``) is the term of the decoder gate's enable that must arrive in the same
cycle. The next line's tag is the fetch line plus one, and that incrementer sits only in
front of the second compare.

Bank addressing
^^^^^^^^^^^^^^^

Bank *k* holds slot *k* of every fetch packet at address {line slot, packet}. A read
starts at any word *s* of packet *p* in the fetch line, so the banks at or above *s* read
packet *p* and the banks below it read the packet after.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bank *k*
     - Address
     - Slot valid
   * - *k* >= *s*
     - {fetch line slot, *p*}
     - fetch line hit
   * - *k* < *s*, *p* < 7
     - {fetch line slot, *p* + 1}
     - fetch line hit
   * - *k* < *s*, *p* = 7
     - {next line slot, 0}
     - next line hit

``read_slot_valid`` gives the valid bits in read order (bit *j* is the word at the fetch
address plus *j*). ``bank_data`` is the eight ``dout0`` buses in bank order, valid in the
cycle after ``read_issued``. The decoder's predecode and capture flops take them
directly.

A read is issued when the fetch line hits and no fill beat is written in that cycle.
A read that the decoder needs for the next line's slots (``fetch_need_next``) is also
issued on the next line's hit alone. The round-robin fill may have replaced the first
line of a partly read packet, and the re-read must still bring the missing slots.

Requests and fills
^^^^^^^^^^^^^^^^^^

The cache requests a line only when the decoder marks the fetch as needed:
``fetch_need_first`` for the fetch line and ``fetch_need_next`` for the next line, with
``fetch_named`` low.
A request needs no fill in progress and no request outstanding. When the request is
taken, the victim slot (the round-robin pointer, which starts at 0) loses its valid bit
and takes the new tag, and the pointer moves on. ``fill_ready`` rises at that edge and
falls when the 32nd beat is taken. Each beat goes into a register and is written to its
two banks in the next cycle, at address {victim, beat[4:2]}, banks 2 x beat[1:0] and the
one after. The line becomes valid when its last beat is written. An invalidate clears
every valid bit, and a line that is being filled still becomes valid when its last beat
is written.

The cache's enable is the OR of the fetch register's valid bit, the request, the fill
and beat-write state, the invalidate command and the miss-count pulse.

Image bank
^^^^^^^^^^

``image_bank`` wraps ``sky130_sram_2kbyte_1rw1r_32x512_8`` as ``u_sram``. Port 0 reads
and writes with ``wmask0`` all ones. Port 1 is tied off (``csb1`` high, ``clk1`` and
``addr1`` low). The instances are ``u_image_cache.g_bank[k].u_bank.u_sram``.

Decoder
-------

Fetch register and read stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fetch register holds the next read: a word address, whether the read goes to the
queue or to the target buffer, whether it starts on the path (a redirect, a switch or a
target), and the two need bits. In the cycle after a read is issued, the read stage
register holds its address, destination and slot valid bits, and the SRAM data arrives.
The predecoder beside each bank extracts ``p``, the branch, NOP and SPLOOP classes,
``creg`` not zero, the NOP count and the direct target (the packet address plus
``disp``), and the entry flops capture them at the end of that cycle.

The target adder is split at bit 22 because the SRAM data arrives late in the cycle.
Only bits [21:3] of the packet address are added to ``disp`` after the data arrives. The
upper eight bits are taken as they are, plus one or minus one, all three formed from the
read stage registers while the banks are still reading. The carry out of the low add and
the sign of ``disp`` pick one of them.

Entries
^^^^^^^

Six entries of eight instructions hold what was read. Four of them form the sequential
queue and two the target buffer, and which is which is kept in two small maps of entry
numbers: the queue map lists four entries in order, window first, and the buffer map the
other two. Data never moves between entries. A switch to the target buffer exchanges map
entries, leaving the decoder's late decisions to reach the map and the 48 valid bits, not
the entry array. The small fields are stored in read order and the targets in bank order,
so that the 30-bit targets pass no rotator on their way from the adders.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits per slot
     - Meaning
   * - valid
     - 1
     - the slot was read from a line that hit
   * - p, branch, indirect, pred, nop, sploop
     - 6
     - predecoded instruction fields
   * - count
     - 4
     - NOP count
   * - target
     - 30
     - direct target word address (bank order)

The queue also keeps a count of entries whose read was issued and the address of its
first entry. The first two entries are the decode window. An entry's valid bits are
cleared when the decoder leaves it, and a re-read of a partly read entry merges into it
slot by slot. A read carries its entry number from the cycle it is issued, so it lands in
the right entry whatever the queue did meanwhile. Whether it still counts is decided when
it lands, and only the valid bits depend on that. A read that lands in an entry
released in the same cycle (a pop, or a switch inside the queue) sets none of them.

Boundary finder
^^^^^^^^^^^^^^^

The window is 16 instructions from the first queue entry's address. The offset (0 to 7)
points at the first instruction of the next execute packet. The finder takes eight slots
from the offset and stops at the first slot that is invalid, has ``p`` of 0, or is the
eighth. A valid stop ends the packet. The new offset is the old one plus the length, and
when it passes 8 the first entry is left. That loop (offset, window, stop, offset) closes
in one cycle. The packet's slots, its first branch and its first NOP come out as prefix
masks, and every slot's NOP count is compared with the oldest branch's remaining cycles
beside the search, so the switch decision needs no encoder and no second multiplexer.

Branches in flight
^^^^^^^^^^^^^^^^^^

Taken branches wait in a list of six, oldest first, each with the cycles left to its
effect, its target, whether it is indirect and the lookahead stamp. A packet that lasts
*c* cycles ends at the oldest branch's effect when that branch has *c* or fewer cycles
left, and the next packet is then its target. Every other branch counts off only the
cycles up to that effect. A branch issued by the packet itself joins the list with 6
minus the cycles the packet ran. A packet whose own branch has 6 or more cycles of NOP
behind it ends at that branch's effect.

A target that still lies in the queue (a packet that branches to itself, or a short
loop) is entered there: the queue drops the entries before it and the offset moves, with
no read. The target buffer is then not read for that branch either, as long as the target
is at or ahead of the decoder.

Lookahead
^^^^^^^^^

The decoder decodes a packet only while ``la_valid`` is high, because a location could
name any later packet. It also sees the packet behind the lookahead (``la_next_*``),
which it uses for the exception or sync behind a location and for the target behind a
predicated return. It takes trace packets as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Packet at the lookahead
     - Use
   * - atoms
     - taken, one atom, by the packet whose first branch is predicated; a predicated
       indirect branch takes its atom and the indirect packet behind it in one cycle
       when the atom is the packet's last, and otherwise its atom in one cycle and its
       target in the next
   * - indirect target
     - taken by the packet whose taken indirect branch needs it; the stamp travels with
       the branch
   * - loop
     - taken by a SPLOOP packet when its second word is that packet's address
   * - location
     - taken as soon as it shows; its count of packets starts with the next packet
       decoded
   * - exception or sync after a location
     - read (stamped) together with a location of 4 or less as the location is taken,
       otherwise when four or fewer packets are left, and its vector is fetched into
       the target buffer; taken by the packet before the named one, which switches to
       the vector like a branch and drops every branch in flight
   * - type 7 or more, a count out of range, an exception or sync without a location
     - an error at the first decode after the packet shows, which is the execute packet
       after the one that used the previous packet
   * - a packet of the wrong kind for the event
     - an error at that event

A location of 2 or more is taken in the same cycle as its first packet when that packet
needs no trace packet. A location of 2 goes alone while the packet behind it is not
parsed, so that no branch switches into the named packet, and its first packet is then
decoded with the count at 1. A location of count 1, or one of count 2 taken with its
first packet, names the packet right after. The decoder then takes the exception or
sync in a cycle of its own, without a packet, and sends a replace event.

A location of 1 right behind the trace packet that a packet uses up also names the
packet right after, so that packet is decoded without its switch. A branch in flight
that would switch at its end, or its own taken branch in a packet of six cycles or more,
joins the branches in flight, and the replace event in the next cycle drops them all.
The decoder sees such a location in the lookahead's second stage, or, behind a
predicated indirect branch that takes its atom and target together, at the FIFO head
through ``la_head_vector`` and ``la_head_count``. While the packet behind is not known
(``la_next_valid`` low, or ``la_head_settled`` low for that branch), a packet that takes
the last atom or an indirect target waits if a branch is in flight or its own branch is
taken. The wait decides from registers only, because a wait where a branch really
switches would put the delay-slot compare in front of every decision.

The vector reaches the decoder three cycles after its fetch is decided, so a location
whose named packet is decoded sooner costs the difference. We see the exception behind
a location at the earliest in the cycle the location itself reaches the lookahead,
which is the cycle after the previous use, so counts of 1, 2 and 3 cost up to three, two
and one cycle. For example, a location of count 2 taken with its first packet in cycle
*t* fetches the vector at the end of *t*, sends the replace event in *t* + 1 and decodes
the vector's first packet in *t* + 3. A location that falls inside replayed loop
iterations costs one cycle.

Fetch streams
^^^^^^^^^^^^^

The queue is fed by sequential reads, eight words apart from the stream's start. The
target buffer holds one target stream of up to two reads (the target and the eight words
after it). At a switch whose target matches the buffer, the buffer's two entries become
the first two queue entries, the queue's first two entries become its last two, its
other two become the buffer, and the target stream goes on as the sequential one. A read
in flight for the buffer lands in what is now the queue. A switch to a target that is
not in the buffer restarts the queue at the target.

The fetch register is loaded, in this order, by:

1. a restart (start of tracking, a switch that missed the buffer, or an empty queue after
   the decoder left its last entry, which realigns the stream to the next packet);
2. the target of the oldest branch in flight, or the vector of a location, when the
   buffer does not hold it and either the branch is two cycles or less from its effect
   (counting the packet decoded now) or no sequential read is wanted; an indirect target
   from the cycle its branch is decoded; in the cycle a branch takes effect, the target
   of the next branch in flight when that one takes effect two cycles or less later, or
   the pending vector when no branch is left. The vector goes before the oldest branch's
   target when the named packet comes first or is the packet at which that branch takes
   effect, counting one cycle a packet, because that branch is then dropped. A branch
   that NOPs bring forward after all misses the buffer and restarts. With two branches
   in flight, a location of 4 or less that names the packet at which the second one
   takes effect drops that branch, so the first branch's switch takes the vector in
   place of the second target. The second branch's target read ahead (below) also goes
   here, and it leaves the target buffer as it is;
3. an early target (below);
4. the target buffer's next read, once it is released;
5. the next sequential read, when the queue has room, the stream is within reach, or
   the decoder is stalled on that entry.

When two branches take effect one cycle apart, the second target read at the first
one's switch lands a cycle late. We therefore read it one cycle earlier, in the cycle
before the switch, into the queue entry that the switch hands to the buffer (the queue's
third entry). The read is made in three cases:

- the buffer's reads for the oldest branch are done or its second read stands in the
  fetch register, that branch has two cycles left, the next one follows within two
  cycles, and the decoder is not stalled on a missing read;
- the oldest branch has one cycle left and the buffer's first read of its target stands
  in the fetch register, which is where the decoder waits once a late read has broken a
  chain of switches. The next switch then finds the second target's read in the fetch
  register, and the chain runs at one switch a cycle again;
- a taken indirect or direct branch is decoded while the only branch in flight has four
  or more cycles left and its reads are done. The target comes from the lookahead or the
  window, and the read pays off when a NOP in the next packet cuts the oldest branch
  short.

The read is kept only when the switch to the buffer happens in the cycle the read is
issued. The buffer then takes the second target as it does without the read ahead. A
read ahead that brings eight instructions counts as the buffer's first read, and the
fetch register goes on with the third branch's target, the vector of a location whose
switch follows the second branch, or else the buffer's second read (the target plus
eight). After a read ahead that brings fewer, the buffer reads the target again, and
that read merges into the entry slot by slot. In every other case the read is dropped
before it lands and only the read slot is lost. A direct second branch
decoded in the cycle before such a NOP is not covered, because its target would have to
reach the fetch address from the entries in that cycle.

A read ahead lands only while the buffer still holds its address. A location's switch
that drops the branch, or a new target in the buffer, therefore drops it.

Sequential reads have room in a queue of four entries. With a branch in flight they stop
once the packets already queued fill the cycles before its effect, counting one cycle
for each packet end and count minus one for each NOP. That leaves the read slots to the
target buffer, which matters for full-width code where the decoder uses every read.

The queued cycles are only compared with the branch's remaining cycles, which are at most
7, so they are summed in a tree of adders that saturate at 7.

Early targets
^^^^^^^^^^^^^

The predecoder looks at every read as it lands. When the first branch of the read is the
first branch of its packet and looks taken, its target is recorded in the target buffer
and held. A direct branch looks taken when it is unconditional, or when the next atom at
the lookahead is a 1. An unconditional indirect branch takes the indirect packet at the
lookahead as its guess. The guesses are checked against the branches in flight when the
branch is decoded. The held read is released when the queued packets cover the six
cycles after that branch, or when the branch has been decoded and is close to its
effect. When the read holds a NOP of five or more cycles (``B X; NOP 5``), the target
goes straight into the fetch register at the end of the read cycle, so that it can be
decoded two cycles after its branch. The scan runs in bank order so that the SRAM data
passes only the predecode, a masked OR and the target select before the fetch register.

A guess that failed leaves its target in the buffer. Once the buffer's reads are done,
no branch is in flight and the decoder has passed the guessed branch, the buffer is
dropped, so that the next early target can take it.

The first read of a target lands in the target buffer, often before the switch to it.
Its own early target then waits in a register beside the buffer and takes the buffer at
the switch. That keeps ``B X; NOP 5`` chains at one packet a cycle when each target is
read early.

When the target's first read holds no such branch, the buffer's second read may give it.
The buffer keeps its own record of whether its last read left a packet open with a branch
in it, as the queue does for sequential reads, so that the scan can tell the first branch
of a packet at the start of the second read. At a switch to the buffer its record
becomes the queue's, because the buffer's stream goes on as the sequential one and a
read in flight for the buffer lands in the queue. Without that, full-width code with
not-taken predicated branches judged the first read after a switch by the old stream's
open packet, found no first branch, and lost a cycle at the next taken branch.

An indirect target that no guess covered is known only when its branch is decoded. When
that branch will be the oldest in flight, its target goes into the fetch register in the
decode cycle.

Misses and need bits
^^^^^^^^^^^^^^^^^^^^

A sequential read whose fetch line misses stays in the fetch register and requests
nothing. A read whose first line hits and whose next line misses loads its valid slots
and stops the sequential stream on that entry. When the decoder stalls on an invalid slot
and no read is in flight for it, it sets the need bit of the read that brings it: first
line or next line, by the slot's address. A stream taken at a switch does not take the
old stream's stall. The need bits stay with the fetch register until it takes another
read. The first read of a new stream is needed unless the decoder then stands at a
named packet: after a realign whose location count ends with the packet decoded now or
inside the loop replay, or at a vector whose first packet a location of 1 behind the
exception or sync names. The need of an empty queue is held off while the decoder
stands at a named packet, since it will read nothing more there. A target buffer read
that misses gives up the target and the displaced sequential reads go on.
The line is requested when the branch takes effect and the decoder needs it.

Every needed read is for the packet at which the decoder stands, and a location of 1 can
still name that packet until the trace packet behind the last one used is known. The
decoder raises ``fetch_named`` while it stands at a named packet, and while no location
is taken and that trace packet is not parsed, or is a location of 1 with an exception or
sync behind it or with no packet behind it parsed yet. After a switch that used the
exception or sync early, the packet behind it counts instead. Behind a location of 1
followed by a packet of any other kind nothing is replaced, and that packet is found at
the named packet, so the line is requested and the decoder goes on to the error. The term comes from
registers, and the cache requests no line while it is high. A read that misses stays in
the fetch register with its need bits, so its line is requested as soon as the lookahead
holds the packets that decide. A stall in the cycle in which a location of 1 is taken
alone can still load a need bit, and the hold covers it, since the decoder stands at the
named packet from the next cycle on.

Loops
^^^^^

A SPLOOP packet takes the loop packet and computes the replay count (*n* - 1) x *L*,
where *n* is the early-exit count *E* when it is not 0 and below *I*, and *I*
otherwise. The decoder decodes the body once and marks its last packet. When replays
follow, that packet also ends the range with reason ``loop``. The event carries the
number of packets to replay. A location inside the replayed packets cuts the replay
short, and the location's count goes on from there.

Errors, commands and resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An error sends an error event and stops the tracking. ``cmd_resync`` and
``trace_restart`` stop it without an event and clear the event register.
``cmd_invalidate`` drops only the target buffer, which may have read ahead from a line
that is now replaced. The queue keeps the instructions it holds, and later reads request
their lines again. The tracking therefore asks for no line at the invalidate itself.
``cfg_decode_enable`` low stops decoding with the state kept, while reads and fills go
on.

Clock enable
^^^^^^^^^^^^

``decoder_clock_enable`` is the OR of this cycle's fetch-line hit (the only
combinational term), a read issued last cycle, a queue entry, an active target buffer,
a branch in flight, an active location, a pending start from the commit tracker, an
event not yet taken, the resync, invalidate and restart commands, and the reset. The
three tracking regions keep their gates open while ``rst_n`` is low, so every flop also
sees a clock edge during reset, which a simulation that starts with the reset already
low needs. The specification
lists the first five. The branch-in-flight term is rule 11 of the protocol models. The
location, event and command terms cover a location whose vector fetch is still to come,
an event that must leave, and commands that arrive while the decoder waits with nothing
fetched.

Loop buffer
-----------

The loop buffer passes each decoder event through one register to the commit tracker.
After a SPLOOP event it records the address and length of the next *L* packet events.
After the body's last packet it replays the number of packets that the decoder gave,
one a cycle, cycling through the body. A replayed packet ends its range with reason
``loop`` when it is the body's last packet and more replays follow. The decoder waits
(``event_ready`` low) while the replay runs.

Commit tracker
--------------

While the tracking is stopped, the commit tracker takes every lookahead packet, one a
cycle, and retires it. A sync packet starts the tracking: the commit tracker sends its
address to the decoder on ``redirect_valid`` in the next cycle, and the next range is
written long (``range_first``).

While the tracking runs, each packet event opens a range if none is open and moves its
end. A packet event marked as the end writes the range with its reason and stamp. A
replace event (exception or sync named by a location of count 1) writes the open range
with that reason. An error event writes the open range with reason ``error``, then an
error mark, pulses ``rt_flush`` and stops the tracking. The next range after a sync or
an error is marked first.

The commit tracker sends one ``rt_event`` a cycle for the uses that the events carry
(the atom, indirect, loop, location and exception or sync packets, in use order) and for
every packet skipped while the tracking is stopped. Uses wait in a counter of up to 12.
An exception or sync does not flush: every use before it retires in order, as rule 4 of
the protocol models asks.

The commit region's enable is the OR of the events at the decoder, loop buffer and
commit tracker, the range register, a pending error mark, pending retires, a pending
start, a lookahead packet while the tracking is stopped, the count pulses and the
commands.

Interfaces between the units
----------------------------

Cache and decoder (all CORE_CLK, decoder region to cache region):

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - From
     - Meaning
   * - ``fetch_valid``, ``fetch_addr[29:0]``
     - decoder
     - fetch register: word address of the next read
   * - ``fetch_need_first``, ``fetch_need_next``
     - decoder
     - the tracking needs the fetch line, or the next line, of this read
   * - ``fetch_named``
     - decoder
     - a location names the packet at which the decoder stands, or a location of 1 still
       can, so no line is requested
   * - ``cache_hit``
     - cache
     - the fetch line hits (combinational)
   * - ``read_issued``
     - cache
     - the banks read this cycle (combinational)
   * - ``read_slot_valid[7:0]``
     - cache
     - valid bit of each word of the read, in read order (combinational)
   * - ``bank_data[255:0]``
     - cache
     - ``dout0`` of bank *k* at [32k+31:32k], in the cycle after the read

Decoder to loop buffer (``event_*``) and loop buffer to commit tracker (``commit_*``),
each a valid/ready pair with a register on the sending side:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``kind[1:0]``
     - 0 execute packet, 1 replace (exception or sync named by a location with no packet
       decoded in between), 2 error
   * - ``addr[29:0]``, ``length[3:0]``
     - word address of the packet's first instruction and its length (packet); the
       vector (replace)
   * - ``end``, ``reason[2:0]``
     - the range ends after this packet, with this reason
   * - ``stamp[7:0]``, ``stamp_valid``
     - first-read stamp of the indirect, exception or sync packet that ends the range
   * - ``uses[1:0]``
     - trace packets (or atoms) used since the last event, for the retire events
   * - ``sploop``, ``loop_length[3:0]``
     - the packet is a SPLOOP packet with a body of this length (decoder side only)
   * - ``loop_last``, ``loop_replay[15:0]``
     - the body's last packet in the first iteration, and the packets to replay
       (decoder side only)

Commit tracker to decoder and ingest:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Meaning
   * - ``redirect_valid``, ``redirect_addr[29:0]``
     - one-cycle start of tracking at a sync address
   * - ``decoder_la_read``, ``decoder_la_take``
     - the decoder's lookahead handshake, ORed in the commit tracker with its own
       skipping into ``la_read`` and ``la_take``
   * - ``decoder_event_valid``, ``loop_busy``
     - enable terms from the decoder and the loop buffer

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hazard
     - How it is closed
   * - the last read of a resident line while the next fetch misses (R1)
     - a read issued last cycle and any queue entry keep the decoder clocked, so the read
       lands
   * - a prefetch of a missing line (R2)
     - a read is requested only through the need bits, which only a stalled decoder or
       the first read of a new stream sets, and neither while the decoder stands at a
       named packet
   * - the fill replaces the first line of a partly read entry
     - the needed re-read issues on the next line alone and merges slot by slot
   * - a target read that misses
     - it gives up the target, and the sequential reads go on; the switch finds the
       buffer empty and reads the target as needed
   * - a new target replaces the buffer while its read is in flight
     - the landing read is dropped unless the decoder switched to the buffer in that
       cycle, in which case it lands in the queue. A read ahead lands only while the
       buffer holds its address
   * - a read lands in an entry that the decoder releases in the same cycle
     - the entry takes none of the read's valid bits, so its next use shows no stale
       instructions
   * - the queue empties with the offset inside an unread entry
     - the stream realigns to the next packet's address, so its first word is always in
       the fetch line
   * - a branch in flight, or a vector to fetch, with nothing queued
     - the branch-in-flight and location terms keep the decoder clocked
   * - old events after a restart or resync
     - the decoder, loop buffer and commit tracker drop their event registers

Performance
-----------

The unit bench (cache and decoder with a reference model of the execution order) gives
these rates over the second half of each run, on hits.

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Program
     - Packets per cycle
   * - ``B X; NOP 5`` chains, each target at a random slot of a new line
     - 1.000
   * - ``B X || NOP 5`` with one packet in the last delay slot
     - 1.000
   * - 3,000 one-instruction packets, then ``B; NOP 5`` back
     - 1.000
   * - full-width packets entered at each slot 0 to 7, five full-width delay slots
     - 1.000
   * - full-width packets, a branch in the first packet of each target
     - 1.000
   * - a predicated packet that branches to itself
     - 1.000
   * - random code with 4% branches of every kind, 16 KB, on hits
     - 1.000
   * - returns, each ``IRP; NOP 5`` returning to another
     - 0.99
   * - blocks shaped like the testbench's random program (44 blocks)
     - 0.96
   * - random code with unconditional direct branches only
     - 0.92
   * - full-width packets, branch followed by a full-width packet holding ``NOP 5``
     - 0.80
   * - chain of packets that each hold ``B X`` and ``NOP 6``
     - 0.50

In the block's testbench the workload gives a decode rate of 1.000 and a worst
discontinuity latency (``LAT_MAX``) of 13 cycles.

The rate falls below 1.0 where a target cannot be read in time:

- A packet that holds its branch and a NOP of six or more needs its target one cycle
  after it is decoded. Next address, tag and read take three cycles from the branch's
  read, so a chain of such packets, each the target of the last, runs at one packet in
  two cycles.
- A location of count 1, 2 or 3 shows its exception packet too late for the vector's
  read, which costs up to three, two or one cycle.
- The target buffer holds one target, so a second branch in the delay slots of the first
  has its target read ahead in the cycle before the first takes effect, or in that cycle
  itself. A direct second branch that a NOP brings to one cycle after the first is read
  late and costs one cycle.
- A guess from the lookahead fails when another predicated branch, or another indirect
  branch, lies between the decoder and the branch whose read lands.
- In full-width code the NOP that shortens the delay slots is read only one cycle before
  the target is needed.
- A predicated return takes its atom and its target in two cycles when more atoms follow
  in its atoms packet, or when its indirect packet is not yet in the FIFO.

Timing
------

Placement with scan flops (``make place``, ideal clocks, 5% OCV and 0.4 ns of setup
uncertainty at ss) leaves these margins at 13.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 64 16

   * - Path
     - Slack (ns)
   * - decoder: SRAM data (7.1 ns), target adder, early target, target buffer, entry
       valid bits and fetch register
     - 0.06
   * - decoder: SRAM data, open packet record of the queue
     - 0.52
   * - decoder: queue map, window, boundary finder and queue map
     - 0.80
   * - decoder: lookahead loop packet, replay count
     - 0.84

Every endpoint below 0.39 ns belongs to the first row's family (fetch register, early
target beside the buffer, buffer target and stream address, and the entry valid bits,
which the buffer replacement reaches through the decision to keep a landing read).

The worst slack moved between -0.15 ns and 0.19 ns over synthesis and placement runs
with small RTL changes, so a single run says little below that. Two ways of writing the
same open packet record, for example, placed at -0.11 ns and 0.09 ns, both on the early
target path. Before the split target adder and the saturated cycle sum, the early
target path missed by 3.4 ns after placement. Synthesis then relaxed the whole clock and every
unit missed with it, so the worst path is the one to mend first after any change. The
early target path is still the one to watch through the clock tree and routing. It can
lose its last multiplexer if the early read is registered, at one cycle on
``B X; NOP 5`` chains.
