Ingest, records and configuration
=================================

This page describes three units as they are built: ``trd_ingest``, which carries trace
words from TRC_CLK into CORE_CLK and parses them, ``trd_formatter``, which turns
ranges into record words and sends them out of the record port, and ``trd_config``,
the AHB-Lite slave with its handshakes into and out of the core. What the ports and
registers show is fixed by the Flamenco-TRD interface document, and the unit
interfaces by the specification. Here we explain how the RTL meets them, and the few
choices that those documents leave open.

Ingest FIFO
-----------

The FIFO holds ``INGEST_DEPTH`` words of 32 bits in flops clocked by TRC_CLK. A trace
word taken at the port goes first into a port register and is written into the FIFO
in the next TRC_CLK cycle, so ``trace_data`` and ``trace_valid`` load nothing but that
register.

The write pointer and the free pointer are ``gray_pointer`` instances. Each keeps a
lap bit and a word address and, in a register of its own, the Gray code of
``lap x depth + address + offset``. The offset centres the 2 x depth values in the
next power of two, so the first and last codes are mirror images and differ in the
top bit only.

.. list-table:: Pointer codes
   :header-rows: 1

   * - ``INGEST_DEPTH``
     - Code bits
     - Offset
     - Values counted
   * - 16
     - 5
     - 0
     - 0 to 31
   * - 20
     - 6
     - 12
     - 12 to 51
   * - 32
     - 6
     - 0
     - 0 to 63
   * - 48
     - 7
     - 16
     - 16 to 111

The write pointer steps once for every word written. Its code crosses into CORE_CLK
through ``u_write_sync`` and is decoded back to lap and address by ``gray_decode``. The
parsers read a word only when it lies below that decoded position, and they use a
copy that is one more core cycle old (``written_q``), for the reason given under the
clock enable below.

Words are freed by the retire parser, whose position can jump by two words or, on a
flush, by many. Its Gray code would then change in several bits at once, so the code
that crosses to TRC_CLK belongs to a separate free pointer, ``u_free_pointer``, which
follows the retire position one word per core cycle. The write side compares its own
position with the synchronized free pointer. ``trace_ready`` is a register, and it is
set only when the words already stored, the word in the port register and the word
being taken in this cycle still leave room for one more. A lagging free pointer only
makes the FIFO look fuller than it is.

The free pointer, the write-pointer synchronizer, ``written_q`` and the enable term
below run on the ungated core clock. The parsers run on the ingest region's gated
clock.

Resets
^^^^^^

Both sides of the FIFO are reset while ``core_rst_n`` or ``trc_rst_n`` is low. The AND of
the two port resets drives two reset synchronizers, ``u_write_reset`` in TRC_CLK and
``u_read_reset`` in CORE_CLK. They clear the write side at once, and on the read side
the release flag ``read_open_q`` and the free pointer, and release them two edges of
their own clock after both port resets are high. The read side then sets
``read_open_q``, which reaches TRC_CLK through ``u_read_released_sync`` and one more
register before ``trace_ready`` may rise. Counting two core edges, one register, two
synchronizer stages and two TRC_CLK registers, ``trace_ready`` stays low for at least
four TRC_CLK cycles after the release, as the interface requires. Without this, one side
could be released with words that the other side has already forgotten.

The parsers, the lookahead and the synchronized write position feed the tracking and the
gate enables, so ``trc_rst_n`` clears them only through ``trace_restart``, on the CORE_CLK
edge that drops the tracking, and holds them clear while it is high. Until that edge the
tracking goes on with the packets already parsed. ``core_rst_n`` clears them at once,
together with the tracking. The write pointer's synchronizer takes the core reset alone,
because the write side's reset can move its code by more than one bit, and a code sampled
after the assertion reaches the parser no earlier than the restart edge.

.. list-table:: Reset release seen at the ports
   :header-rows: 1

   * - Event
     - Effect
   * - either port reset asserted
     - ``trace_ready`` low at once, every FIFO word dropped, both pointers to the
       start code. The lookahead and retire parsers are cleared at once by
       ``core_rst_n``, and by ``trc_rst_n`` on the restart edge
   * - ``trc_rst_n`` low
     - ``trace_restart`` high two core cycles later, through ``u_restart_sync``
   * - both resets high
     - ``trace_ready`` rises after at least four TRC_CLK edges, and a word offered at
       the first edge with ``trace_ready`` high is taken

``trace_restart`` is a level in CORE_CLK, high from two cycles after ``trc_rst_n`` falls
until two cycles after it rises. It comes from a two-flop synchronizer that is reset
by the core's own synchronized reset, so it is never asserted asynchronously into
the tracking's logic. In shift mode every synchronized reset is held released and
``trace_restart`` is held low.

Lookahead parser
^^^^^^^^^^^^^^^^

The lookahead parser keeps ``scan_q``, the position of the next word to read, and
presents two whole packets in its own registers: the packet at the lookahead
(``la_type``, ``la_header``, ``la_payload``) and the one behind it (``la_next_type``,
``la_next_payload``, held in the ``behind_*`` registers). It reads the first and second
word at ``scan_q`` through two multiplexers, so a two-word packet is loaded in one cycle.
When the lookahead is used up by ``la_take``, the packet behind moves up to it. The
parser loads into the lookahead when the lookahead will be empty and nothing is behind
it, and into the second stage when that will be empty and the lookahead full. In a
cycle where either stage can take a packet, the parser does one of the following:

- skips one idle word;
- loads the next packet when all of its words are below the synchronized write
  pointer, and moves ``scan_q`` past it;
- otherwise presents nothing.

A packet therefore follows the previous one in the cycle after its last take when its
words are already in the FIFO, and the packet behind is presented whenever the
lookahead is. The second stage is never valid while the lookahead is empty. Types 1, 3, 4 and 6 have two words and every other type
one. Undefined types (7 to 15) are presented as one-word packets so that the tracking
can find them unexpected. ``la_payload`` is 0 for one-word packets.

An atoms packet is presented once for each atom. ``la_atom`` is the header bit chosen
by the number of atoms already taken, and ``la_atom_last`` is high for the last one.
An atom count of 0 or more than 23 is unexpected, and such a packet is presented with
``la_atom_last`` high, so that one take passes it. ``la_atom_last`` is also high for every
packet of another type.

``la_stamp`` is the value of ``cycle_count`` in the first cycle in which ``la_read`` was
high while the packet was presented, and it is ``cycle_count`` itself until then. A
packet that is not complete in the FIFO is not presented and cannot be stamped. The
packet behind has its own stamp (``la_next_stamp``, read with ``la_next_read``), which
moves with it to the lookahead, so a packet is stamped by whichever read comes first.

``la_next_take`` with a take that uses up the lookahead uses both packets at once. The
decoder does this for a predicated indirect branch whose atom is the last of its
packet and whose target is the packet behind.

Retire parser
^^^^^^^^^^^^^

The retire parser walks the same words behind the lookahead. It reads only the type
and atom count of the word at its position (``retire_q``), skips idle words on its own,
and applies one ``rt_event`` per cycle. An atoms packet with a count from 1 to 23
takes that many events, and every other packet one, which matches the number of
takes that the lookahead needs. Events that arrive while the parser is stepping over
idle words wait in ``pending_q``. The parser never passes ``scan_q``.

``rt_flush`` moves the retire position to the presented packet, keeping the atoms
already taken from it, or to ``scan_q`` when nothing is presented, and it drops any
waiting events. The packet behind stays presented and is retired after it. A take in
the same cycle as the flush is covered by the flush, so it must not be followed by an
``rt_event``.

Clock enable
^^^^^^^^^^^^

``ingest_clock_enable`` is the OR of three registers:

- ``la_valid_q``, since a presented packet can be read or taken in any cycle (the
  second stage is valid only with it);
- ``retire_busy_q``, set when the retire position is behind ``scan_q`` or events are
  waiting, computed from next-state values so that it is exact in every cycle;
- ``words_waiting_q`` on the ungated clock, set when the synchronized write position
  differs from ``scan_q``'s next value.

Because the parsers use ``written_q``, which is the synchronized position one cycle
later, ``words_waiting_q`` is high in exactly the cycles in which the parser has words
to look at. When the enable is low no flop behind the gate has a different next
value, and the unit testbench checks this in every cycle.

Formatter
---------

The formatter takes one range per cycle at most. The encoder works straight from the
``range_*`` inputs and the fold state, and at the edge that takes the range it places
zero to three words in a write queue: a pending repeat mark, then the range as one
short word or a long head and tail. The queue writes one word per cycle into the
record buffer on port 0. A word written at one edge is read on port 1 at the next
edge, and the data, which the macro gives after the falling edge, is registered into
a three-word output stage whose first entry drives ``rec_data``. With the port ready,
a one-word record taken at edge *n* is on ``rec_data`` from edge *n* + 3 and leaves at
edge *n* + 4.

Reads are issued from registers alone. A read is issued while the output stage and
the read in flight together hold fewer than three words, so a word read just as
``rec_ready`` falls still has a place, and a stream of short records still leaves at
one word per cycle.

.. list-table:: Record words
   :header-rows: 1

   * - Written as
     - When
   * - short
     - the range is not the first after a sync or error, its start lies within
       -16,384 to 16,383 words of the word after the previous range's last
       instruction, and it holds at most 4,096 instructions
   * - long head and tail
     - every other range
   * - repeat mark
     - the fold count is non-zero and a different range or an error mark is taken,
       32 cycles pass without a range, or the count reaches 2\ :sup:`27` - 1
   * - error mark
     - a range with ``range_error_mark`` is taken

Repeat folding
^^^^^^^^^^^^^^

A range is folded when its start, last address and reason equal those of the last
range written, its reason is ``branch`` or ``loop``, it is not marked ``range_first``, and
no record has been written since that range. A repeat mark counts as such a record,
so after a mark the next equal range is written out again, and folding starts over
from it. Ranges with the other four reasons are always written.

The 32-cycle rule counts edges. If a range is folded at edge *e* and no range is taken
at edges *e* + 1 to *e* + 32, the mark is queued at edge *e* + 32. A range taken at
edge *e* + 32 or earlier can still fold. When the queue or the buffer is full the mark
waits, and a range that arrives after the 32 cycles is never folded.

Record port and range_ready
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``range_ready`` is low when any of these hold:

- the write queue holds two or more words, which happens for one cycle after a
  two-word record and two cycles after a three-word one;
- the buffer and queue together could not take three more words;
- eight discontinuity records are waiting for their latency to be measured.

With the record port ready only the first of these ever occurs. Note that a long
record behind a pending repeat mark needs three words, not two, and the eight-entry
limit is reached only under long backpressure, where the buffer has room but the
tracking stalls.

Latency
^^^^^^^

Each taken range with ``range_stamp_valid`` gets an entry that holds the buffer index
of its last word and an age. The age starts at ``cycle_count`` - ``range_stamp`` + 1, counts
every cycle and stops at 255. When the word whose index matches leaves the port,
``latency_valid`` and ``latency`` show the age in the next cycle. The stamp is only eight
bits wide, so a range that ``range_ready`` holds back starts its age in the first cycle
that it is offered, which keeps the count right for packets read up to 255 cycles
before their range was offered.

Clock enable
^^^^^^^^^^^^

``formatter_clock_enable`` is the OR of ``range_valid`` and registers: a word anywhere in
the queue, buffer or output stage, a pending repeat mark, a latency entry and
``latency_valid``. ``range_valid`` must therefore come straight from a register in the
commit tracker.

Configuration
-------------

The AHB-Lite slave samples the address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high and writes CTRL or COMMAND at the end of the data phase. Read
data is registered at the address phase, and a read right behind a write to CTRL
returns the written value. ``ahb_hreadyout`` is tied high and ``ahb_hresp`` low. The
slave is reset by ``hresetn`` or ``test_mode`` directly, so a transfer in the first
address phase after ``hresetn`` rises is taken.

CTRL and COMMAND go to the core as a held register (``held_ctrl_q``,
``held_command_q``) and a request toggle. The HCLK side sends a new copy whenever the
last one has been acknowledged, so CTRL is sent continuously and the core has it
again within one round trip after its own reset. Command bits are sent once. A
command bit written while the same bit is still on its way is dropped, so the action
happens once, as the interface requires. A command written while ``core_rst_n`` is low
can be lost, which does no harm because that reset already invalidates the lines,
drops the tracking and clears the counters.

The core side of both handshakes takes a copy of ``hresetn`` through the two-flop
synchronizer ``u_hreset_sync`` and clears on a CORE_CLK edge, in assertion as in release,
because the core goes on tracking with ``cfg_decode_enable`` and the command pulses.
``cfg_decode_enable`` returns to 1 there, and the command pulses, the acknowledge and the
status request clear. ``core_rst_n`` still clears them at once, with the rest of the
core. ``hresetn`` clears the HCLK side, ``held_ctrl_q`` and ``held_command_q`` included,
at once. An assertion in the CORE_CLK cycle in which the core takes a transfer can
therefore change those bits while they are taken.

The counters, ``LAT_MAX``, the sticky error bit and ``cycle_count`` run on the ungated
core clock. A snapshot of them is held in ``status_held_q`` and copied into HCLK each
time the previous copy has been acknowledged.

.. list-table:: Handshake timing, measured in the unit testbench
   :header-rows: 1

   * - Path
     - Bound from the interface
     - Measured
   * - CTRL write to ``cfg_decode_enable``
     - 8 core and 4 HCLK cycles (187 ns)
     - 120 ns
   * - age of a counter copy at a read
     - 12 core and 6 HCLK cycles (280 ns)
     - at most 20 core cycles (267 ns) allowed by the check, never exceeded

Top level
---------

``flamenco_trd`` holds the clock selection, the core reset synchronizer, the five
regional gates and the units. Each clock passes its own ``clock_mux``
(``u_core_clk_mux``, ``u_trc_clk_mux``, ``u_hclk_mux``), in which ``test_mode`` selects
``scan_clk``. ``u_core_reset_sync`` gives the synchronized core reset that every core
unit takes as ``rst_n``. Each ``clock_gate`` takes its region's enable and ``scan_en``,
which opens it in shift.

.. list-table:: Clocks of the units
   :header-rows: 1

   * - Unit
     - Clock
     - Enable from
   * - ``u_ingest``
     - ``u_gate_ingest``, and ungated CORE_CLK and TRC_CLK
     - ``trd_ingest``
   * - ``u_image_cache``
     - ``u_gate_cache``
     - ``trd_image_cache``
   * - ``u_decoder``
     - ``u_gate_decoder``
     - ``trd_decoder``
   * - ``u_loop``, ``u_commit``
     - ``u_gate_commit``
     - ``trd_commit``
   * - ``u_formatter``
     - ``u_gate_formatter``
     - ``trd_formatter``
   * - ``u_config``
     - HCLK and ungated CORE_CLK
     -

The lookahead goes to the decoder and the commit tracker, and the commit tracker
merges their reads and takes before they reach ``u_ingest``. The second packet goes to
the decoder alone, and its read and take come straight from the decoder. ``scan_out`` is tied low
and ``scan_in`` is left unread until the layout stitches the chains.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To (first stage)
     - Scheme
   * - ``u_ingest.u_write_pointer.code``
     - ``u_ingest.u_write_sync.stage1_q``
     - synchronizer, Gray code
   * - ``u_ingest.u_free_pointer.code``
     - ``u_ingest.u_free_sync.stage1_q``
     - synchronizer, Gray code
   * - ``u_ingest.words``
     - lookahead and retire registers
     - qualified by ``u_ingest.u_write_sync``
   * - ``u_ingest.read_open_q``
     - ``u_ingest.u_read_released_sync.stage1_q``
     - synchronizer
   * - ``trc_rst_n``
     - ``u_ingest.u_restart_sync.stage1_q``
     - synchronizer
   * - ``core_rst_n``, ``trc_rst_n``
     - ``u_ingest.u_write_reset``, ``u_ingest.u_read_reset``
     - reset
   * - ``core_rst_n``
     - ``u_core_reset_sync``
     - reset
   * - ``hresetn``
     - ``u_config.u_hreset_sync``
     - synchronizer
   * - ``u_config.config_request_q``, ``u_config.config_ack_q``
     - ``u_config.u_config_request_sync``, ``u_config.u_config_ack_sync``
     - synchronizer
   * - ``u_config.held_ctrl_q``, ``u_config.held_command_q``
     - core configuration registers
     - qualified by ``u_config.u_config_request_sync``
   * - ``u_config.status_request_q``, ``u_config.status_ack_q``
     - ``u_config.u_status_request_sync``, ``u_config.u_status_ack_sync``
     - synchronizer
   * - ``u_config.status_held_q``
     - ``u_config.status_copy_q``
     - qualified by ``u_config.u_status_request_sync``

Verification
------------

The one-bit step of the pointer is proved by ``tests/formal/run_gray_proof.sh`` with
SymbiYosys and ABC's PDR at depths 16, 32 and 48. The proof asserts that every
advance changes exactly one bit and every other cycle none, that any two steps of the
first lap give different codes, and that the code after 2 x depth steps is the start
code again. The script also runs the proof on a plain Gray count of 0 to 95
(``tests/cases/gray_pointer_plain.sv``) and passes only if that run fails, which it
does at the wrap.

Each unit was also simulated alone with its own testbench.

.. list-table::
   :header-rows: 1

   * - Unit
     - What was run
     - Result
   * - ``trd_ingest``
     - depths 16, 20, 32 and 48, six seeds each, five clock and traffic mixes
       (TRC_CLK faster and slower than CORE_CLK, ports idle and flooded), random
       takes, retires and flushes, six resets of one or both ports in mid-traffic
       per run, the gated clock modelled and checked every cycle
     - 120 runs pass
   * - ``trd_formatter``
     - random ranges with repeats, errors and far jumps at record-port readiness
       from 3% to 100%, a stream of short ranges at one per cycle, and directed
       cases around the 32-cycle flush, the short offset and length limits and
       the reasons that never fold, with the record buffer's Verilog model
     - all pass; records leave four cycles after their range is taken
   * - ``trd_config``
     - first-edge transfer after ``hresetn``, read behind write, byte writes,
       command merging, counter copies against a cycle-by-cycle history, counter
       clear, ``core_rst_n`` and ``hresetn`` alone
     - all pass

A repeat count reaching 2\ :sup:`27` - 1 was not simulated.
