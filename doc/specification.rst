Flamenco-TRD specification
==========================

Flamenco-TRD rebuilds a VLIW DSP's instruction-address stream from its compressed
trace. It holds its own copy of the program image in an image cache of eight SRAM banks,
follows the program execute packet by execute packet, takes branch outcomes, indirect
targets, loops and exceptions from the trace, and writes the result as address-range
records. It is one flat block, ``flamenco_trd``, in sky130hd at 75 MHz, with about
50,000 cells and nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

What is seen at the ports, the trace packets, the records and the registers are in the
Flamenco-TRD interface document. This document covers how the block does it: the
pipeline, the units, clocking, resets, memories, floorplan and budgets.

The RTL was frozen at commit ``30cbbf7``, which builds the block from the RTL of
``ccf2e6b``, the bank-slice decoder. It behaves at every port cycle for cycle as the RTL
frozen at ``8bf9610``, and 1,011 testbench runs gave the same records
on the same cycles on both (run record on the decoder's bank slices, Decode-rate changes
for dense in the bank slices). That frozen RTL
is the RTL first frozen at ``7e9809f`` with the decode-rate changes that the
testbench's known gaps and rate windows called for (testbench document, Known gaps), the
decoder gate's lookahead term, and, after ``20b34ca``, the two changes that took
``r15_nop_delay_slots`` and ``r11_jump_chains`` to 1.0 and the form of the sequential
reach compare that keeps the second of them off the decoder's worst path. Five changes
for the rate of ``dense`` followed ``e98548f`` (testbench document, Results on the current
RTL), and they are described under Fetch policy.

``ccf2e6b`` rebuilds the decoder's storage in bank slices (Decoder storage below), which
take the bank read data into a register beside each bank. The frozen decoder's bank read
paths met setup only with its registers clocked 0.40 ns after the banks. Under the
constraints' derating that offset alone leaves more skew than the clock trunk record
allows (run record on clock trials, Arrivals by region). On the layout of sign-off run
``signoff-24`` the record read 4.102 ns of insertion and 1.106 ns of skew at ss. With the
slices no CORE_CLK register needs a late clock, and every sink is aimed at one arrival
(Clocks below). A later change names, in its commit message, the report, review finding
or failing test that calls for it, and this document changes with it.

The RTL of this release is that freeze with changes made after it for three reasons.
Faults in the decoder are mended: a read that lands in a queue entry released in the same
cycle, a read ahead that lands after the target buffer has moved on, lines requested that
execution never needs (among them the line of a packet that a location names), a hang
where a location of 1 is followed by a packet that is neither an exception nor a sync,
switches that go ahead of a location that names the next packet,
and an unusable packet after an exception or sync found one packet late. Faults in the reset
crossings are mended, so that ``trc_rst_n`` and ``hresetn`` reach the tracking and the
core only on CORE_CLK edges (Resets below). Three changes recover decode cycles: the
buffer reads the vector first where a location names the packet at which the oldest
branch takes effect, or the second branch's target, and a chain of switches starts its
read aheads again after a late read (Fetch policy below).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - Unit
     - Region (gate)
     - Cells
     - Main state
   * - ``trd_ingest``
     - ingest
     - 5,750
     - flop FIFO of ``INGEST_DEPTH`` words (TRC_CLK to CORE_CLK), lookahead and retire
       parsers
   * - ``trd_image_cache``
     - image cache
     - 9,790
     - 64 tags of 24 bits with valid bits, two compares, round-robin replacement, miss
       and fill control, eight ``image_bank`` wrappers
   * - ``trd_decoder``
     - decoder
     - 26,617
     - fetch address, fetch queue, two-packet window, target buffer, boundary finder,
       and beside each bank a slice with its predecoder, read register and the entries'
       target column
   * - ``trd_commit``
     - commit and loop
     - 551
     - up to six taken branches in flight, range builder, retire events
   * - ``trd_loop``
     - commit and loop
     - 1,688
     - the address and length of up to 14 execute packets of a loop body, iteration
       counter
   * - ``trd_formatter``
     - formatter
     - 2,780
     - record encoder, repeat folding, record buffer (``record_ram``) and its pointers,
       output register
   * - ``trd_config``
     - HCLK and ungated CORE_CLK
     - 1,498
     - AHB-Lite slave, registers, handshakes, counters, latency monitor

The cell counts are those of the units synthesized apart (``make unit-counts``, 48,711
cells in all, at commit ``ccf2e6b``; see Sizing). The first plan's counts, which added up
to 36,000, and the choice of ``INGEST_DEPTH`` are in the section on sizing below.

Pipeline
--------

The tracking must decode one execute packet per core cycle while its instructions hit
in the image cache. The RTL misses this rate in the cases that the table at the end of
Fetch policy lists. Fetch runs ahead of decode in six steps.

1. **Next address.** The fetch address register takes the next of: a redirect from
   decode (a target or vector that was not read ahead), a direct target from the
   predecoder, an indirect target, exception vector or sync address from the trace
   lookahead, the first packet after a loop body, or the next eight sequential
   instructions.
2. **Tag.** The fetch address's line and the next line are compared with all 64 tags.
   Each bank gets its own address, so that one read returns the eight instructions from
   the fetch address on, across a fetch packet or line boundary. Each of the eight
   slots carries its own valid bit from the compare of its own line.
3. **Read.** The banks latch the address on the rising edge and give data after the
   falling edge. A predecoder beside each bank extracts ``p``, the branch class,
   ``creg``, the NOP count and the direct target (the fetch packet's address plus
   ``disp``), and the fetch queue captures the result. The direct target stays in the
   bank's own slice, and the slice's read register takes the predecode. The read's
   selects across the banks run in the next cycle, the slice cycle, on those registers
   (see Decoder storage below).
4. **Decode.** The boundary finder scans the two-packet window from the current offset
   to the next ``p`` of 0, takes the packet's length in cycles, and moves the offset.
   This loop closes in one cycle. The same cycle decides which packet comes next: the
   sequential one, or the target of a branch that takes effect.
5. **Commit.** The tracker counts delay slots in cycles, holds the taken branches in
   flight in issue order, ends an address range where a branch, a loop iteration, an
   exception or a sync takes effect, and sends one retire event for each trace packet
   (or atom) that its execute packets used.
6. **Format.** The range is encoded as a short or long record, folded into a repeat
   where it repeats, written to the record buffer, read on the second port in the next
   cycle and registered onto ``rec_data``.

Decoder storage
^^^^^^^^^^^^^^^

The fetch queue (four entries) and the target buffer (two entries) share six entries of
eight instructions. An entry never moves. The queue and the buffer are lists of entry
numbers, and a switch to the buffer exchanges numbers. Each entry keeps the small fields
of its instructions (valid, ``p``, branch, indirect, predicate, NOP, SPLOOP and the NOP
count) in read order in the middle of the spine, so the boundary finder, the delay-slot
count and the window scans read them with no rotation. A read that lands in an entry
released in the same cycle (by a pop, or by a switch inside the queue) sets none of its
valid bits, since the decoder has finished that entry or skipped it.

The direct targets are kept in bank order instead. Instruction k of a read comes from
bank k, so its target is added and stored in the slice of bank k (``g_slice[k]`` in
``trd_decoder``), which stands in the spine beside that bank and holds column k of all
six entries. A target leaves the slices on one-hot selects. The entry is selected inside
each column, and an OR of the eight columns picks the bank, so only 30-bit buses and the
small fields cross the spine. For the decoded packet's first branch, each column gets an
entry select of its own. The packet's eight slots lie in eight different banks, so the
entry that column k must read follows from the offset, the queue's map and the queue's
start bank alone, and is selected while the boundary finder runs. The first branch's
mask, rotated to bank order, then picks the column. For example, with the queue starting
at bank 5 and an offset of 4, banks 1 to 4 read the queue's first entry and banks 5, 6,
7 and 0 its second.

Each slice also has a read register, which takes its bank's predecode at the end of the
read cycle. Only the predecoder, the target adder and the entry write stand between the
SRAM's ``dout0`` and a register. The small fields still cross the spine to the entries in
read order, rotated by the registered start slot, but no select across the banks stands
in that path. In the next cycle, the slice cycle, the read's selects across the banks run
on the slice registers: the first branch and its early target, the long NOP or last-slot
branch that sends that target to the tag compare at once, the second direct branch, and
what the read leaves open for the next read of its stream. A selected target comes from
a 30-bit register in the slice, which takes the bank's target beside the column at the
end of the read cycle. It equals the column's new entry wherever the slice cycle reads
it, because a target is read only for a valid slot of a read that was not dropped, and
such a read writes that slot into the column in the same cycle. The masks that order the
banks from the read's start slot are formed in the read cycle and registered with the
slice registers, so the start slot's fan-out stays out of the slice cycle.

Several registers used to take a value from those selects at the end of the read cycle:
the fetch register and fetch address, the target buffer, the register that keeps a
waiting target, the kept second target, the entries' valid bits and the read stage's
valid bit. They are retimed across the selects. Each takes what the read cycle decides
without the read's early target, and a few held terms of that decision go with it. In the
slice cycle its readers see it through a select that puts in what the read would have
loaded. The tag compare therefore sees the read's early target in the slice cycle through
a bypass of the fetch address register, and a taken branch's target is still read two
cycles after its branch's own read. The next line that the tag compare also needs is the
fetch address's line plus one. The decoder increments each candidate (the fetch register,
the second fetch register and the early target) on its own and selects the result with
the address, so no adder stands between the slice cycle's select and the tags. The
queue's readers (the decode window, the far slot, the queue's cycle count and the merge
of a partial read) take the entries' valid bits straight from their register, because the
slice cycle only clears entries of the target buffer. For the same reason the sequential
reach bound and the buffer's release read the read stage's register for a sequential
read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - In slice k
     - Contents
   * - predecoder
     - ``p``, branch class, predicate, NOP and NOP count of bank k's instruction
   * - target adder
     - 19-bit add of ``disp`` to the packet's low bits, upper bits chosen by the carry
       and the sign
   * - target column
     - column k of the six entries' targets (6 x 30 flops), written with the read's
       valid slots
   * - decoded branch's target
     - one-hot select of the entry that holds bank k's slot of the decoded packet
   * - read register
     - ``p``, direct, indirect, predicate, long NOP, slot valid and direct target of the
       last read (36 flops)

Fetch policy
^^^^^^^^^^^^

The lookahead gives the fetch side each branch's outcome when the predecoder finds the
branch, so the fetch side reads only the path that runs. A direct target found in a read
goes to the tag compare in the slice cycle and is read into the target buffer, which lets
it be decoded two cycles after its branch's read (``B X`` followed by ``NOP 5``). A
branch in the last slot of the target buffer's first read is treated the same way when
that read lands at the switch, because the decoder reaches the branch in the next cycle
and the NOP counts of its delay slots come only with the next read. Sequential reads stop
at the packet where a taken branch will take effect, once the delay slots' NOP counts are
known. A sequential read that lands in the cycle of that decision counts as one packet
end when it fills an empty entry with eight instructions, all at or after the first one
counted (the decoder's, or the recorded branch's while no branch is in flight), since
eight instructions hold at least one packet end. A merge into a partial entry or a read
of fewer than eight instructions counts nothing there, because it may hold none. For
example, a branch in slot 6 of its read with delay slots of ``NOP 4`` and a
one-instruction packet stops the sequential reads as the read with that packet lands, and
its target is read in time.

Until the queue holds the packets up to that effect, a sequential read also goes ahead of
the target buffer's second read, because the buffer's second entry is decoded only after
the switch. The queue counts each sequential read still in flight as one packet end, the
fewest that eight instructions can hold. For example, a direct branch alone in the first
slot of a read, with delay slots of 4, 8, 8, 7 and 5 instructions, needs five sequential
entries, and the fifth is read right after the target's first entry. The buffer's second
read can then land at the switch. A target waiting beside the buffer (see below) still
takes the buffer then, because the first branch of that second read comes later in the
program.

The read's early target is chosen in the slice cycle, after the read. The fetch
address, the target buffer and the register that keeps a waiting target show it from
that cycle on, through the selects described under Decoder storage, so every port
behaves as if the read cycle had taken it.

A read's early guess takes the atom or indirect target at the lookahead only when no
branch ahead of it in the decode window still needs the trace, since that packet belongs
to the earlier branch. Often the outcome is not at the lookahead yet when the branch is
read, or the target buffer is busy. The read's direct target then waits in a register
beside the buffer, and it is recorded in the buffer once its branch is the first one in
the decode window and, for a predicated branch, the atom at the lookahead is a 1. The same
register takes the early target of the buffer's first read when that read lands before
the switch, and the target takes the buffer at the switch. A waiting target that is
dropped in that cycle, because the buffer has taken it up or the decoder has passed its
branch, gives way to the new one. An epilogue that was such a waiting target, for
example, has the target of its own branch read right at the switch to it. An
indirect target that reaches the lookahead after its branch was read is recorded the
same way. A target buffer that has read a branch's target is used at the switch even
when the target is still in the queue, since its stream runs further ahead.

The buffer's first read often lands while the lookahead still holds the indirect target of
the branch in flight, so a plain indirect branch that comes first in that read gets no
early target. Recorded from the window, its target would be read only after the switch,
a cycle late for a branch in the target's first packet that takes effect at the next
one. So at the switch of the last branch in flight, when the switching packet takes no
trace packet and an indirect target stands at the lookahead, the target is read into the
buffer at once if the first branch in the buffer's first entry is a plain indirect
branch. The entry's fields and valid bits are read from their registers. A buffer that
holds the branch in flight is done, so the slice cycle has released none of its entries,
and the read's selects meet no new term.

A branch decoded while the oldest branch in flight is four or more cycles from its
effect can take effect right after it, when the next packet's NOP cuts the oldest branch
short. Its target, from the lookahead for an indirect branch and from the decode window
for a direct one, is read ahead into the queue entry that the oldest branch's switch
hands to the buffer. If the oldest branch takes effect later, the read is dropped.

Branches that take effect one cycle apart form a chain, as in six indirect branches
each in the delay slots of the one before. In the cycle before the oldest of them takes
effect, the second target is read ahead as above, so that read stands in the fetch
register at the first switch. A location holds this read ahead back only when its named
packet is fewer than eight packets away, since a farther one cannot switch first. The
read ahead also goes when the buffer's second read of the oldest target stands in the
fetch register, since that read is issued in the same cycle. At every switch where such
a read ahead stands in the fetch register and brings eight instructions, the buffer
counts it as its own first read, and the fetch register reads the next target ahead in
the same way. That is the third branch's target when it takes effect at most two cycles
after the switch, or the vector of a location of 3 whose switch comes right after the
second branch. With neither, the fetch register goes on with the buffer's second read
(the target plus eight). Every target of the chain is therefore fetched in time, and one
target buffer serves a switch in every cycle. A read ahead that misses or brings fewer than
eight instructions ends the chain, and the buffer reads that target again. The decoder
then waits with the oldest branch one cycle from its effect and the buffer's first read
of its target in the fetch register, and the second target is read ahead in that cycle
too. The next switch finds it in the fetch register, and the chain runs at one switch a
cycle again. A read ahead lands only while the buffer still holds its address, so a
location's switch that drops its branch, or a new target in the buffer, drops it.

Only a read's first branch gets an early target. The target of its second branch, when
that is a direct branch, is kept in a register of its own together with the entry and
bank it landed in, and a later read into that entry without a second branch of its own
drops it. When the first branch ahead in the decode window is predicated and the atom at
the lookahead is a 0, a second scan of the window finds the first branch of a later
packet. If that is an unpredicated direct branch whose target is the kept one, a NOP of
five or more cycles follows it in the window, no branch is in flight and the buffer is
free, its target is fetched into the buffer at once. For example, a predicated
``B 0x2800`` that is not taken, followed by ``B 0x2C00`` and ``NOP 5``, has ``0x2C00``
decoded right after the NOP. The scan decides from registers and the lookahead, and the
target comes from the register, so the read data reaches no select of the buffer or of
the fetch address that it did not reach before.

A vector must be read three cycles before it is decoded. When a location of count 3 or
less stands behind the packet at the lookahead, the lookahead also shows the vector of
the exception or sync that follows it, and the vector is read once the packet that uses
the lookahead and the location's count are at most three execute packets away. The scan
that finds the packet using the lookahead covers the two-entry window and the first slot
behind it, because a full-width packet can push that packet just out of the window (a
packet of eight instructions followed by the loop branch that takes the last atom). A
location of 3 then switches to the vector like a branch, and a location of 2 switches
with the packet taken together with it. While the packet behind a location of 2 is not
parsed, the location is taken alone, and its first packet switches in the next decode
cycle. Neither costs a cycle. The vector of a
location whose switch comes right after the last branch in flight is read ahead into the
queue entry that the switch hands to the buffer, as a second branch's target is. With a
branch in flight, the vector is read this way too when the named packet comes before
that branch's effect, counting one cycle a packet, since the location then drops the
branch. The buffer keeps such a vector and does not take the branch's target back. The
compare of the buffer's target with the request that decides this can see the read's
early target in the slice cycle, as the buffer's other compares with the request do.

Once the exception or sync is read, the buffer reads the vector before the oldest
branch's target when the named packet comes before that branch's effect or is the packet
at which it takes effect, counting one cycle a packet, since the location drops that
branch. With two branches in flight, a location of 4 or less that names the packet at
which the second one takes effect drops that branch as well. The buffer then goes to the
vector at the first branch's switch and does not read the second target. When the second
branch takes effect one cycle after the first and the location counts 3, the vector is
also read ahead, in the cycle before that switch, into the queue entry that the switch
hands to the buffer.

The packet that uses the lookahead can itself be a branch that takes effect at the next
packet (``B X`` with a packet of ``NOP 5`` after it). A location of 3 behind it then names
the packet after the first one at ``X``, so the buffer must serve the switch to ``X`` and
the switch to the vector one cycle apart. When that branch is at the decoder, the buffer
holds its target, and the NOP counts in the window take it to its effect at the next
packet, the vector is read ahead into the queue entry that the branch's switch hands to
the buffer, and the buffer goes to the vector at that switch. A read ahead that brings
eight instructions counts as the buffer's first read, as in a chain. The decision is made
from the window, the lookahead and the buffer's registers alone, so that it adds nothing
to the boundary finder's paths. It needs a buffer that is done, and such a buffer took no
load in the slice cycle, so the registers of its target, branch, count and valid bit hold
what the read's selects would give.
Without the read ahead, the vector would replace ``X`` in the buffer, and the switch to
``X`` would restart and lose two cycles. The vector is read ahead in the same way when
the branch is the last one in flight and switches at the next packet, while the packet at
the decoder takes the trace packet in front of the location.

A location of 1 behind a loop packet names the first packet of the body, so the SPLOOP
packet itself switches to the vector. It takes the loop packet and the location, and the
exception or sync, which the parser loads in the next cycle, is taken then together with
the first packet at the vector. That packet may be decoded only when it needs no trace
packet and the packet after the exception or sync is known to be an atoms,
indirect-target or loop packet that some event can use. A location there would count
from the vector's first packet, and an unusable packet must stop the tracking at that
first packet. The parser has not loaded that packet yet, so the ingest registers whether
the word at the next FIFO head is such a packet (``la_head_plain``), and the decode
decision never waits for the FIFO's read multiplexer. A location
of 1 behind an atoms or indirect-target packet still costs one cycle, because the named
packet is the next one and the replacement takes a decode cycle of its own.

A predicated indirect branch that takes its atom and its target in one cycle empties both
lookahead stages, and a location of 3 behind them stands at the FIFO head, not parsed
yet. While both stages are full, the ingest therefore also registers such a location's
count and, from the third FIFO word, the vector of the exception or sync behind it. When
no other branch is in flight and the buffer already holds the branch's target, the
vector is read ahead into the queue entry that the branch's switch hands to the buffer,
in case the branch takes effect at the next packet. The buffer then takes the vector at
that switch, where the location is taken. If the branch takes effect later, the read is
dropped. That read is the first read of the exception or sync, and the ingest keeps its
stamp until the packet is parsed. From the word at the next FIFO head, as for
``la_head_plain``, the ingest also registers whether that packet is known and is no
location of 1 (``la_head_settled``), which the branch's switch waits for (see Protocol
rules below).

A location of 1 or 2 right behind the trace packet that a branch takes drops that branch
and every branch still in flight, since it switches before any of them can take effect.
Behind such a predicated indirect branch, the vector from the third FIFO word is
therefore read into the buffer in the cycle the pair is taken, in place of the branch's
target, and the buffer keeps it while the location waits at the lookahead. A vector read
early for such a location behind an indirect-target packet likewise stays in the buffer
when the branch that takes the packet is decoded.

In the cases below the RTL loses decode cycles on hits, so it misses the rate of one
execute packet per core cycle there. The cycles are the worst loss for one event that
the testbench's ``rate_rows`` run measured on the RTL of this release. Each of its cases
runs 16 turns of 10 to 15 ordinary packets on cached lines, with no backpressure and the
trace ahead of the tracking, and places the event once in every turn. A case's figure is
the lost cycles of its rate window divided by its 16 turns, and the table gives the
worst case of each row.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Case
     - Cycles lost
     - ``rate_rows`` cases (cycles a turn)
   * - a branch whose own packet lasts six cycles or more (``B X`` and ``NOP 6``), since
       the target is the very next packet but is read two cycles after the branch is
       decoded
     - 1
     - ``own_packet_target``, ``own_packet_target_indirect``,
       ``own_packet_target_nop9`` (1), where the packet is the first one at a branch
       target. The same packet in straight code or as the last packet of a line
       (``own_packet_straight``, ``own_packet_line_end``) loses nothing
   * - a location of count 1 behind an atoms or indirect-target packet, or behind a loop
       packet when the first packet at the vector needs a trace packet or a location
       follows the exception or sync, since the replacement then takes a decode cycle
     - 1
     - ``behind_not_taken``, ``behind_taken``, ``behind_target``, ``behind_loop`` (1)
   * - a location of 1 or 2 right behind two packets that are taken in one cycle (a
       predicated indirect branch with its target), or one of 3 there unless the branch
       is the only one in flight, its target is in the buffer and it takes effect at the
       next packet, since the exception or sync behind it is parsed two cycles after the
       pair is taken
     - 2
     - ``pair_location_1``, ``pair_location_3``, ``pair_location_3_flight`` (2),
       ``pair_location_2`` (1). A location of 3 behind a branch alone that takes effect
       at the next packet (``pair_location_3_effect``) loses nothing
   * - branches that take effect one cycle apart, from a read ahead that misses or
       brings fewer than eight instructions, since the buffer then reads that target
       again
     - 2 a chain
     - ``chain_six`` (2), ``chain_three`` (1), with every target the last instruction
       of a line whose next line is off the path. Two such branches (``chain_two``)
       lose nothing
   * - a direct branch behind a predicated branch that is not taken in the same read,
       when it is not the read's second branch, or no NOP of five or more cycles follows
       it in the decode window, or a branch is in flight or the buffer is busy
     - 2
     - ``second_branch_third`` (2, the read's third branch, with ``NOP 5`` behind it),
       ``second_branch_nop4`` (1, ``NOP 4`` and a packet behind it). One-cycle packets or
       ``NOP 3`` behind it, or a direct branch in flight, lose nothing
       (``second_branch_delay``, ``second_branch_nop3``, ``second_branch_flight``,
       ``second_branch_third_delay``)
   * - a branch or SPLOOP packet that uses the lookahead but lies beyond the window
       and the first slot behind it when the vector should be read
     - 1
     - ``beyond_slot2_location2``, ``beyond_slot5_location2`` (1), and
       ``beyond_slot3_location1``, ``beyond_slot7_location1`` (2, where the location of
       1 behind the atoms packet adds the second row)

A read of the next sequential line that misses stops sequential reading and requests
nothing. A line is requested only when the decoder needs an instruction from it, so a
taken branch at the end of a line never fills the line after it. A read whose first
line hits and whose second misses loads the valid slots, and the rest of the window
waits for the decoder to need it.

Trace lookahead and retire
^^^^^^^^^^^^^^^^^^^^^^^^^^

Two pointers read the ingest FIFO. The lookahead pointer and its parser take packets in
trace order as the fetch side meets the events that use them. The retire pointer and
its parser follow in the same order, one retire event at a time from the commit
tracker, and free the FIFO entries. A packet stays in the FIFO from its arrival until
its last use retires.

The lookahead reads a discontinuity packet no earlier than four decode cycles before
the decoder reaches the event that uses it. The decoder runs ahead only while the type
of the next packet is known, because a location packet can name any of the following
execute packets. With the trace ahead of the tracking this costs nothing; with the FIFO
empty the decoder waits. The loop buffer's replayed packets count as decode cycles, so
the decoder reads nothing while a long replay runs (see Loops below).

A location packet is read as soon as it is the next packet, and it starts a count of
execute packets in decode order. The exception or sync packet that follows it is read
when the count is four or fewer short of the location, which gives the fetch side time to
read the vector. The lookahead shows the packet after the next one as well, so a location
of count four or less and its exception or sync are read together.

A location has no second word, so while it waits behind the presented packet its
payload register takes the second word of the exception or sync that follows it, once
that packet is in the FIFO. The decoder reads the vector there a packet early. That read
is the first read of the exception or sync, so its stamp is kept with the location and
moves to the exception or sync when the parser loads it behind the location.

Protocol rules
^^^^^^^^^^^^^^

The protocol models (see the Flamenco-TRD protocol models document) needed these rules,
and the RTL follows them.

- The FIFO's write side drops idle words, so they never take an entry. One bit tells a
  packet's first word from its second, so that a second word whose top bits are 0 is
  not taken for an idle word. Idle words held in the FIFO could fill it behind a branch
  in flight and stop the block at any depth.
- A predicated branch retires its atom in the cycle it takes effect, or would have taken
  effect, so that retire events stay in use order.
- An exception or sync does not flush the FIFO. The branches it drops still send their
  retire events in order, then one each for the location and the exception or sync,
  because the lookahead may already hold packets for the code at the vector. A flush is
  used only after an error, a resync command or a restart.
- A location's count starts after the execute packet that made the last use of the
  previous packet, in decode order, not from the cycle in which the location is read.
  The decoder stops one packet short of the named one until the exception or sync has
  been read.
- The line of the packet at which the decoder stands is requested only when no location
  names that packet or can still name it: a location has been taken that does not name
  it, or the trace packet behind the last one used is parsed and is no location of 1, or
  is a location of 1 with a packet behind it that is neither an exception nor a sync. At
  a vector that trace packet is the one behind the exception or sync.
- No branch switches into the named packet. A location of 2 is taken alone while the
  packet behind it is not parsed. A packet that uses up the trace packet in front of a
  location of 1 is decoded without its switch, and the replacement in the next decode
  cycle drops every branch in flight. The location can stand in the lookahead's second
  stage, or at the FIFO head behind a predicated indirect branch that takes its atom and
  target together. A packet that takes the last atom of an atoms packet or an indirect
  target waits while the trace packet behind that one is not known, if a branch is in
  flight or its own branch is taken. This costs one decode cycle where the trace comes
  late, and nothing with the trace ahead.
- When a multi-cycle NOP runs past the effect of a branch in flight, later branches
  count only the cycles up to that effect.
- A read for the target buffer that misses gives up only the target, and the sequential
  reads that it displaced go on. The target's line is requested when the branch takes
  effect and the decoder needs it.
- The decoder gate's enable also includes a branch in flight at its effect, from a
  commit-region register, so that a taken branch with nothing fetched is still taken.

Loops
^^^^^

The decoder passes the body's execute packets to the loop buffer during the first
iteration. The loop buffer then replays the other iterations to the commit tracker, one
execute packet per cycle, with no reads, while the fetch side reads the code after the
body. The formatter folds the equal iterations into a repeat mark.

Decoder events wait while the loop buffer replays. A location that falls inside the
replayed iterations cuts the replay short, and its replacement then waits for the last
replayed packet. The loop buffer passes that packet with the replacement's range end,
reason, stamp and retire uses, as the decoder marks the packet before a named one, and
takes the replacement in the same cycle, so it costs no cycle of its own.

A replay of more than four packets holds the decoder. From the cycle in which the body's
last packet stands in the decoder's event register until the loop buffer has four
replays left, the decoder decides nothing and reads no trace packet, and the vector of a
location inside the replay is neither read nor fetched. Each replay is a decode cycle,
so the exception or sync of such a location is read at most four decode cycles before
its replacement, and the packet after the body and its trace packets likewise. The
decoder holds at most one event during a replay, so the hold costs no cycle. For
example, in the testbench's ``loop_exception`` the location names the tenth packet of
the last iteration, 37 replays after the body's last packet. The exception is read with
four replays left, and ``LAT_MAX`` of the case is 10 cycles, where it was 44.

Decoder clock gate
^^^^^^^^^^^^^^^^^^

The decoder region's gate enable for the next cycle is the OR of: this cycle's hit from
the tag compare, a read issued in the previous cycle, a valid slice read register (a
read issued two cycles before), an instruction in the fetch queue or window not yet
decoded, a valid entry in the target buffer, a redirect pending from the commit tracker
(with a branch in flight at its effect, see the protocol rules above), and a packet at
the lookahead while the decoder tracks. Only the compare is combinational, and the
other terms come from registers. The compare starts from the fetch address register, or
in the slice cycle from the slices' read registers through the first-branch select, and
it is the only logic ahead of the gate. The slice term keeps the slice cycle clocked
even when the fetch after the read misses, since its selects feed the decoder's
registers. A packet that was read is never lost when the next fetch misses, and an atom
that arrives late finds the decoder clocked.

The lookahead term is the ingest's lookahead valid flop, which drives ``la_valid``
directly, ANDed with the decoder's own tracking flop. It is needed while a fetch waits
for its line, because the decoder decides some packets with no instruction at hand: an
unusable packet, or a location of 1 with its exception or sync. Without it, an error
whose packet waits at the lookahead after a sync restarts the tracking on a missing line
is found only once the fill ends, and the recovery at the next sync waits as long.

The other four regions' enables are the OR of their units' valid inputs and non-idle
state, all from registers, with one exception. In a slice cycle the fetch request that
the cache sees can be the read's early target, so the registered slice term opens the
cache gate as well.

Unit interfaces
---------------

The units talk over the signals below. All are CORE_CLK signals unless marked, and a
name that ends in ``_n`` is active low.

Lookahead (``trd_ingest`` to ``trd_decoder`` and ``trd_commit``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``la_valid``
     - out
     - every word of the next packet is in the FIFO and parsed (idle words are skipped
       by the parser and never shown)
   * - ``la_type[3:0]``
     - out
     - the packet's type field
   * - ``la_header[27:0]``
     - out
     - the first word's other fields
   * - ``la_payload[31:0]``
     - out
     - the second word of a two-word packet
   * - ``la_atom``, ``la_atom_last``
     - out
     - for an atoms packet, the next unused atom, and whether it is the packet's last
   * - ``la_stamp[7:0]``
     - out
     - core cycle count at the packet's first read (this cycle's count if it is read
       for the first time now)
   * - ``la_read``
     - in
     - the tracking reads the packet this cycle (stamps the first read)
   * - ``la_take``
     - in
     - the tracking uses the packet (for an atoms packet, one atom), and the parser
       moves on; only with ``la_valid``
   * - ``la_next_valid``
     - out
     - the packet after the presented one is parsed as well (only with ``la_valid``)
   * - ``la_next_type[3:0]``, ``la_next_payload[31:0]``
     - out
     - that packet's type field and second word
   * - ``la_next_stamp[7:0]``
     - out
     - its first-read stamp, as ``la_stamp``; it moves with the packet to the lookahead
   * - ``la_next_read``
     - in
     - the decoder reads the packet behind this cycle (stamps the first read)
   * - ``la_next_take``
     - in
     - with a take that uses up the presented packet, the decoder uses the packet
       behind as well
   * - ``la_next_vector``
     - out
     - the packet behind is a location, and ``la_next_payload`` holds the second word of
       the exception or sync that follows it in the FIFO
   * - ``la_next_count[1:0]``
     - out
     - that location's count when it is 3 or less, else 0
   * - ``la_next_sync``
     - out
     - the packet whose second word a location behind shows is a sync
   * - ``la_head_plain``
     - out
     - the packet at the FIFO head, not parsed yet, is in the FIFO and some event can
       use it: an atoms packet of 1 to 23 atoms, an indirect-target packet, or a loop
       packet with a body of 1 to 14 packets and an iteration count other than 0
       (registered from the word at the next head)
   * - ``la_head_settled``
     - out
     - that packet is in the FIFO and is no location of 1 (registered with
       ``la_head_plain``)
   * - ``la_head_vector``
     - out
     - at the last edge both stages were full and the FIFO head held a location of 3 or
       less followed by an exception or sync
   * - ``la_head_count[1:0]``, ``la_head_target[29:0]``
     - out
     - that location's count, and the vector from the exception's or sync's second word
   * - ``la_head_read``
     - in
     - the decoder reads that vector this cycle (stamps the exception's or sync's first
       read, which moves with it when it is parsed)

Retire (``trd_commit`` to ``trd_ingest``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``rt_event``
     - in
     - one use retires, in the order of the uses (an atom, or a whole packet of any
       other type, skipped packets included); the retire parser moves on and frees the
       words of a packet once its last use retires
   * - ``rt_flush``
     - in
     - every packet that the lookahead has passed is freed at once (after an error, a
       resync command or a restart)

Ranges (``trd_commit`` to ``trd_formatter``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``range_valid``
     - in
     - a range ended, or an error mark follows (``range_error_mark``)
   * - ``range_ready``
     - out
     - the formatter takes it at this edge; low while the record buffer and write queue
       cannot hold three more words (a repeat mark with a long record), for one cycle
       after a two-word record, and while eight latency entries wait
   * - ``range_start[29:0]``, ``range_last[29:0]``
     - in
     - word addresses of the range's first and last instruction
   * - ``range_reason[2:0]``
     - in
     - end reason
   * - ``range_first``
     - in
     - the first range after a sync or an error (always written long)
   * - ``range_error_mark``
     - in
     - write an error mark (the range fields are unused)
   * - ``range_stamp[7:0]``, ``range_stamp_valid``
     - in
     - the first-read stamp of the discontinuity packet that ended the range

Configuration and status (``trd_config`` to and from the core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``cfg_decode_enable``
     - out
     - ``CTRL.DECODE_EN`` in CORE_CLK
   * - ``cmd_invalidate``, ``cmd_resync``, ``cmd_clear``
     - out
     - one-cycle pulses in CORE_CLK for the COMMAND bits
   * - ``cycle_count[7:0]``
     - out
     - free-running core cycle count for the latency stamps
   * - ``count_ep``, ``count_miss``, ``count_error``
     - in
     - one-cycle pulses from the tracking and the cache
   * - ``count_record``
     - in
     - a record word left on the record port
   * - ``latency_valid``, ``latency[7:0]``
     - in
     - the latency of a discontinuity record whose last word left this cycle
   * - ``status_tracking``, ``status_fill_busy``, ``status_records``
     - in
     - the STATUS bits

Latency of a discontinuity packet
---------------------------------

Counted from the first read of the packet in the ingest FIFO, on hits and without
backpressure:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Running
   * - lookahead read before the branch decodes, at most
     - 4
     - 4
   * - remaining delay slots, worst case
     - 5
     - 9
   * - retire, to the formatter
     - 2
     - 11
   * - encode and write, read, output register
     - 4
     - 15
   * - second word of a long record
     - 1
     - 16
   * - one earlier two-word record still leaving
     - 2
     - 18

Trace words arrive at most one per TRC_CLK cycle, and a discontinuity packet is two
words, so discontinuity records come at most once every 2.25 core cycles and two-word
records leave at most 0.89 words a cycle. A burst of two-word records therefore queues
by at most one record, which the last row allows for. Ranges that end with a direct
branch are one-word short records when their start is within 16,383 words of the
previous range's end, so a range ending every cycle (a one-packet loop of taken
branches) still leaves at one word a cycle.

Resets
------

``core_rst_n`` and ``trc_rst_n`` are combined for the ingest FIFO. The FIFO's write side
and read side are each reset while either reset is low, asserted asynchronously and
released through a synchronizer in their own clock. The write side holds ``trace_ready``
low until it has seen, through a second synchronizer, that the read side is released.
Without this, one reset alone would leave one side's pointers where they were, and the
core would parse old words or words that were never written. On the read side
``trc_rst_n`` itself clears only the release flag and the free pointer. The parser, the
lookahead, the retire parser and the synchronized write position are cleared by the
restart request on the CORE_CLK edge that drops the tracking, and stay clear while it is
high, so that the tracking and the gate enables see a trace reset only on a clock edge.
The write pointer's synchronizer takes the core reset alone, because the write side's
reset can move the pointer's code by more than one bit. A code sampled after the
assertion reaches the parser no earlier than the restart edge.

``trc_rst_n`` also reaches the core through a synchronizer as a restart request. It drops
the tracking without a record, and the tracker waits for a sync packet.

``core_rst_n`` is released through a synchronizer in CORE_CLK, and the core's ports hold
``fill_ready``, ``miss_valid`` and ``rec_valid`` low until 4 cycles after the release.
The AHB slave takes ``hresetn`` directly; its release is an HCLK input with recovery and
removal checks, and a synchronizer would lose a transfer whose address phase falls on
the first edge after reset. The copy of ``hresetn`` that resets the CORE_CLK side of the
configuration and status handshakes passes a two-flop synchronizer and clears them on a
CORE_CLK edge, in assertion as in release, because the core goes on tracking with
``DECODE_EN`` and the command pulses.

In shift mode every reset synchronizer's output is held released by ``test_mode``, and
the AHB slave's reset is ``hresetn`` or ``test_mode``.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Scheme
     - Note
   * - FIFO write pointer to CORE_CLK
     - Gray code, two flops
     - FIFO words are read only below the synchronized pointer
   * - FIFO retire pointer to TRC_CLK
     - Gray code, two flops
     - frees entries for the write side
   * - configuration, HCLK to CORE_CLK
     - held register, toggle request, two flops
     - acknowledge back the same way
   * - status and counters, CORE_CLK to HCLK
     - held register, toggle request, two flops
     - taken continuously
   * - ``core_rst_n``, ``trc_rst_n``
     - reset synchronizers
     - asserted asynchronously, and ``trc_rst_n`` reaches the tracking side through
       the restart request
   * - ``hresetn`` copy to CORE_CLK
     - two flops
     - asserted and released on a CORE_CLK edge
   * - read side released, to TRC_CLK
     - two flops
     - opens ``trace_ready``

Each crossing has a ``set_max_delay`` of one destination period with
``-ignore_clock_latency`` in the constraints, and no clock group hides a path. The bound
on ``hresetn`` into its CORE_CLK synchronizer is its AHB input delay (10 ns) plus one
CORE_CLK period, which leaves the wire the period that the other resets get. No scan
chain ends on a synchronizer's first stage.

Gray pointers
^^^^^^^^^^^^^

``INGEST_DEPTH`` is even, from 16 to 48. A pointer counts through 2 x depth codes, and
they are the binary-reflected Gray codes of the values centred in the next power of two.
For a depth of 48 the pointer counts through the codes of 16 to 111 in 7 bits. The codes
of 16 and 111 differ in one bit, so every step, the wrap included, changes exactly one
bit. A plain Gray count of 0 to 95 would change three bits at the wrap, and a
synchronizer could see 63. The one-bit step is proved for depths 16, 32 and 48.

The depth must cover the entries between the two read pointers plus the round trip of
the pointer synchronizers (about 3 TRC_CLK and 3 CORE_CLK cycles). Between the pointers
stand at most the packets of six branches in flight, a location and its exception or
sync, and the packets read ahead by four decode cycles. The section on sizing below works
this out for the chosen depth.

Memories
--------

The eight image banks use port 0 alone, for fills and reads, so that every pin in use
faces the spine. Port 1 is tied off (``csb1`` high) and its address and clock pins are
tied from the die margin. Bank *k* holds slot *k* of every fetch packet, at address
{line slot[5:0], packet[2:0]}. A fill beat writes two banks at the same address.

The record buffer writes on port 0 and reads on port 1. The read is issued in the cycle
after the write, and the word is registered onto ``rec_data`` in the cycle after that.

The kit gives a typical Liberty only, so timing derates the macros by 10%. Read data
comes about 0.6 ns after the falling edge at ss, which leaves about 5 ns to the
capturing flop. Each ``dout0`` bit drives at most 27.6 fF, so it gets a buffer at the pin
and its first flop stands within 150 um.

Clocks
------

CORE_CLK enters at the south edge centre and passes ``u_core_clk_mux`` (``test_mode``
selects SCAN_CLK). A planned trunk drives the five regional gates, ``u_gate_ingest``,
``u_gate_cache``, ``u_gate_decoder``, ``u_gate_commit`` and ``u_gate_formatter``, each a
``sky130_fd_sc_hd__sdlclkp_4`` behind the ``clock_gate`` wrapper. The trunk's branch heads
stand together with the mux, and each branch runs along the spine to its gate. Each gate
drives its region's flops and SRAM clock pins through a balanced local tree. ``scan_en``
opens every gate in shift. TRC_CLK and HCLK pass ``u_trc_clk_mux`` and ``u_hclk_mux`` and
get ordinary trees.

No region is aimed late. Every CORE_CLK sink, the SRAM clock pins included, aims at one
arrival, which is at most 3.10 ns at the clock stage. The aim allows 0.35 to 0.40 ns for
routing and the late derate, which kept the routed insertion under the limit of 3.5 ns on
the layouts up to ``signoff-31`` (run record on clock trials, Bank slices without the
decoder offset).

Registers of a region that stand more than 300 um along the spine from the rest of it get
a root and a branch of their own from their gate, as an SRAM clock pin does, with delay
cells ahead of the root to bring them to the common arrival. One
``sky130_fd_sc_hd__clkbuf_16`` beside each gate drives the heads of all that gate's
branches, and the gate itself drives only that buffer, its local tree and its delay
cells. With all the heads on its own output, the cache gate carried ten of them and took
0.75 ns alone, against 0.33 ns at the decoder gate (run record on clock trials, Bank
slices without the decoder offset).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target (ss, OCV applied, common path removed)
     - Budget
   * - clock pin to every gate's clock pin
     - 1.4 ns within 0.1 ns (limit 1.0 to 1.8)
   * - gate to its sinks
     - 1.5 ns within 0.1 ns
   * - ungated CORE_CLK flops and port registers
     - 2.9 to 3.1 ns
   * - insertion to every flop and SRAM pin
     - at most 3.3 ns (limit 3.5)
   * - skew over all CORE_CLK sinks
     - at most 0.4 ns, with 0.2 ns kept for OCV (limit 0.6)
   * - flops behind a regional gate
     - at least 90%

The gates are balanced to each other, not only held inside their window, because gates
anywhere in 1.0 to 1.8 ns with local trees of 1.4 to 1.6 ns would allow 1.0 ns of skew.

The built layout misses the insertion limit. In sign-off run ``signoff-32`` the gates'
clock pins came at 1.259 to 1.677 ns, the insertion at 3.529 ns and the skew at 0.553 ns,
so the clock trunk record fails on insertion by 0.029 ns. There the commit, loop and
ingest sinks behind the clock stage's delay cells came 0.35 to 0.42 ns after its estimates
of 3.10 to 3.14 ns, at the top more than the aim allows for, and the formatter's far group, estimated at
3.29 ns, came at 3.52 ns. The cache and formatter trees stand over the aim without delay
cells (run record on sign-off closure, A location of 1 with no exception or sync behind
it). The
decoder's sinks aim 0.15 ns early, because its tree grows the most. The 3.3 ns and 0.4 ns
budgets above were not reached.

The ungated CORE_CLK flops are the gate enables' registers, reset synchronizers, the
configuration handshakes, the counters and the FIFO pointer synchronizers. The decoder
gate sees the clock about 1.6 ns before the flops, so its enable has about 11 ns. In the
slice cycle the compare behind that enable starts from the slices' read registers, and on
the routed layouts of the slice decoder the enable met setup with no margin or little
(0.38 ns in ``signoff-32``; run record on clock trials, Building the slice decoder).

Floorplan
---------

.. code-block:: text

    north: fill and miss pins, in the channels of the north row
    +------+------+------+------+----+
    |  N0  |  N1  |  N2  |  N3  |    |
    +------+------+------+------+ RB |
    ingest   cache+decoder   commit+loop  formatter   spine     east: record pins
    +------+------+------+------+    |
    |  S0  |  S1  |  S2  |  S3  |cfg |
    +------+------+------+------+----+
    south: scan pins and clocks (core_clk at the centre), AHB pins at the east end

Banks 0 to 3 form the north row (N0 to N3, west to east) in R0, and banks 4 to 7 the
south row in MX, so that port 0 of every bank faces the spine. The rows stand flush with
the north and south core edges, with 40 um between banks in a row and a routing gap of
at least 10 um west of the first column. The record buffer stands turned at the east
end, with its write port towards the formatter and its read port towards the record
pins, and the configuration logic sits in the pocket beside it. The die keeps a margin
of 10 to 15 um outside the core on every edge, for routing only.

Sizes, derived from the macro (683.1 x 416.54 um):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - bank row width, 4 x 683.1 + 3 x 40 + 10
     - 2,862 um
   * - record buffer turned, with its gaps
     - about 460 um
   * - core width
     - about 3,320 um
   * - core height, 2 x 416.54 + spine
     - about 1,033 um with a 200 um spine
   * - macro area
     - 2.56 mm2
   * - free area at 48% with 0.41 mm2 of cells
     - 0.85 mm2

The starting utilization is the synthesized standard-cell area with scan flops over the
core area outside the macros, and it is 48%. The spine's own density is held to at most
60% at the start, since taps, repair and the tree add 7 to 10 points and met1 to met4
routed clean at 68% and not at 74%. The measured outline is in the README.

Signals route on met1 to met4. The grid has met4 and met5 straps over the whole die,
macros included, and every macro joins it through ``vccd1`` and ``vssd1``. The block's
supply pins are the met5 straps, fed at their west and east ends. Static IR drop is
limited to 3% per rail, with every macro at 4 mW.

Scan
----

Every flop is a scan flop, stitched by location into chains of one clock domain each, at
most 800 flops long. ``scan_en`` gets a buffer tree. The RTL has the scan ports with
``scan_out`` tied low, and the layout stitches them.

Verification
------------

The reference model (``model/``) reads the same case files as the testbench: the program
image, the trace words and the expected records. It produces the expected records from
the image and the trace using the rules of the interface document, with no timing. The
testbench drives the case's trace and fill ports, checks every record word against the
expected list, and measures the decode rate and the discontinuity latency in the
workload. Its runs are listed in the testbench's own document.

Two Murphi models check the trace-packet protocol against the tracker's state and the
fetch, decode and commit pipeline cycle by cycle. What they found is in the section on
protocol models below.

Sizing
------

The first synthesis of the full RTL at ss (``make synth``, flat) gave 40,525 cells, of
them 7,375 registers. ``make unit-counts`` synthesizes the same RTL with the units kept
apart, which gives their share. The RTL of commit ``a08fe98`` synthesizes to 45,548 cells
flat, 7,543 of them registers. The column of ``8bf9610`` is the frozen decoder's RTL,
counted in the clean checkout of sign-off run ``signoff-24``. The last column is the slice
decoder's RTL of ``ccf2e6b``, counted with the same synthesis script and constraints,
which give every count of the ``8bf9610`` column again on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 11 11 11 25

   * - Unit
     - Planned
     - First synthesis
     - ``a08fe98``
     - ``8bf9610``
     - ``ccf2e6b``
     - Note
   * - ``trd_ingest``
     - 5,500
     - 4,705
     - 5,940
     - 5,681
     - 5,750
     - depth 32
   * - ``trd_image_cache``
     - 9,500
     - 9,404
     - 9,671
     - 9,162
     - 9,790
     - eight bank macros included
   * - ``trd_decoder``
     - 8,000
     - 20,133
     - 25,610
     - 29,107
     - 26,617
     - holds the delay-slot tracking and packet handling
   * - ``trd_commit``
     - 5,000
     - 544
     - 544
     - 550
     - 551
     - range building and retire events only
   * - ``trd_loop``
     - 3,000
     - 1,822
     - 1,926
     - 1,653
     - 1,688
     -
   * - ``trd_formatter``
     - 2,500
     - 2,748
     - 2,724
     - 2,741
     - 2,780
     - record buffer included
   * - ``trd_config``
     - 2,500
     - 1,522
     - 1,521
     - 1,480
     - 1,498
     -
   * - total
     - 36,000
     - 40,913
     - 47,967
     - 50,405
     - 48,711
     - 40,525, 45,548, 48,096 and 50,454 when synthesized flat

The tracking of branches in flight moved from the commit tracker into the decoder, because
the next packet is chosen in the decode cycle. Decoder, commit and loop together are
31,310 cells in the frozen decoder's RTL and 28,856 in the slice decoder's, against 16,000
planned. The decoder's count from the synthesis that keeps the units apart grows faster
than the flat netlist does: the decode-rate work from ``4175f5b`` to ``a08fe98`` added
4,240 cells there and 3,004 flat.

The planned size now follows the measure. The frozen decoder's RTL of ``8bf9610``
synthesizes to 48,096 cells flat, 7,575 of them registers, in sign-off run ``signoff-24``
(commit ``9312d3b``), and to 50,405 cells with the units kept apart. The five changes for
``dense`` after ``e98548f`` touch the decoder alone. The flat count grew by 729 cells over
the 47,367 of ``e98548f`` in run ``signoff-22``, with the register count unchanged. Flat
counts from one RTL to the next moved by up to 1,300 cells as synthesis chose other
structures, so the plan is about 48,000. The limits' ceiling of 72,000 cells stands.

With the units kept apart, the slice decoder's RTL of ``ccf2e6b`` synthesizes to 48,711
cells, 1,694 fewer than ``8bf9610``. Its decoder counts 26,617 cells against 29,107,
although the bank slices add 288 flops of slice read registers, the masks and terms held
for the slice cycle, and the selects that put the read's early target in where the read
cycle used to load it. The image cache counts 9,790 cells against 9,162, and the other
units move by less than 70 cells each. Flat, the same RTL synthesizes to 50,454 cells in
sign-off run ``signoff-25`` (commit ``64586f2``), 2,358 more than the frozen decoder's
48,096, while the count with the units apart fell. Why the two moved apart was not
measured. The RTL of this release, with the mends and the decode-rate changes made after
the freeze, synthesizes flat to 50,609 cells, 8,050 of them registers, in sign-off run
``signoff-32`` (commit ``48407aa``). The plan moves to about 50,000 cells, and the ceiling
of 72,000 stands.

The block is 40% over the first plan of 36,000 cells with ``INGEST_DEPTH`` at 32. A
smaller depth would come nearer, about 140 cells per word, but the depth must hold every
packet between the retire and lookahead pointers. With six branches in flight, each a
predicated indirect branch whose atom comes in a packet of its own, that is 18 words, and
a location with its exception adds 3 more, before the packets read ahead for the next four
decode cycles and the pointer synchronizers' round trip. The protocol model proves the
rule only at two branches in flight (7 words), so the depth stays at 32, and no function
is cut to reach the plan. The testbench at a depth of 16 bears this out: case
``m2_six_in_flight`` then decodes 62 packets in 65 cycles, against 62 at 32 and 48
(``make bench-depths``).
