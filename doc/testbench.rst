Flamenco-TRD testbench
======================

The testbench checks ``flamenco_trd`` at its ports only, against record lists that a
reference model derives from the interface document. It stands the design once as
``dut`` with its default parameters (``INGEST_DEPTH`` of 32), clocks CORE_CLK at the
``+period_ns`` it is given (13.333 ns), TRC_CLK at 14.99 ns and HCLK at 20 ns, and holds
SCAN_CLK low with ``test_mode`` and ``scan_en`` at 0. HCLK is exactly one and a half CORE_CLK
periods, so a steady HCLK would meet CORE_CLK at two phases only. Each of its half periods is
therefore stretched by up to 50 ps at random (with a seed of its own). No HCLK cycle is then
shorter than 20 ns, the mean period is 20.05 ns, and the phase against CORE_CLK drifts
through every value.

Reference model
---------------

``model/trd_model.py`` reads a case's program image and trace words and writes the
record words that the block must produce, with no timing. It follows the rules of the
interface document's sections on instructions, execution order, trace packets and
records. It counts delay slots in DSP cycles, takes atoms, indirect targets, loop
packets, locations, exceptions and syncs in trace order, and encodes ranges as short or
long records with repeat folding. A packet of the wrong kind is found at the event that
needs a packet, and a packet that no event can use is found at the execute packet after
the one that used the previous packet. When that leaves the open range empty, the model
writes the error mark alone, and an unexpected sync packet starts the tracking again
right after the mark.

A branch whose effect falls on the packet that a location names is dropped with the
others when an exception or sync follows the location, so the open range runs on to the
named packet and ends with that reason. A location of 1 right behind a sync or exception
names the first packet at the new address, and nothing runs there, so the model writes no
range for it. A range that an exception or sync would end empty after a loop iteration
raises ``UndefinedOutcome``.

.. code-block:: text

    python3 model/trd_model.py tests/cases/r2_return_end           # writes the expected files
    python3 model/trd_model.py --check tests/cases/*/              # compares them with the model
    python3 -m unittest discover -s tests/model                    # unit checks

The unit checks compare the model with record lists worked out by hand, among them the
loop example of the interface document, the three error rules above (an unusable
packet found after the last use, an error with an empty range, and an unexpected sync)
and the two location rules (a branch dropped at its target, with a NOP 5 in the packet
after it or a NOP 6 in its own packet, and a location of 1 right behind an exception).
One of them alters a word of a case's expected list and sees the model's check fail.

Decode costs
^^^^^^^^^^^^

Every rate window must decode one execute packet per core cycle. The specification's
cost table (section Fetch policy) lists the cases in which the RTL misses that, and the
model places cycles on those rows wherever the program and the trace show a row's
pattern. These placed cycles never widen a window. When a window fails, the testbench
prints how many of its extra cycles the model places on the rows, so a loss that no row
explains stands out. The model keeps, for each record, the running count of execute
packets plus the placed cycles, and the testbench takes the difference of that count
between the window's two records.

The model places cycles on the rows as follows, and where one event fits several rows
it places only the largest:

- a taken branch whose packet lasts six cycles or more, 1 cycle,
- a location of 1 behind an atoms or indirect-target packet, or behind a loop packet
  under the row's conditions, 1 cycle,
- a location of 1 or 2 behind a predicated indirect branch taken with its target, and
  one of 3 there while another branch is in flight or when the location drops the
  branch, 2 cycles,
- the second of two branches that take effect one cycle apart, where the target's line
  has not run yet or its eight instructions run into a line off the path, 1 cycle for
  every other such branch,
- a direct branch behind a predicated branch that is not taken in the same read, where a
  branch was in flight, the direct branch is not the read's second, or no NOP of five
  cycles or more stands in the 16 instructions after it, 2 cycles,
- a branch or SPLOOP packet that uses the lookahead beyond the window and the first slot
  behind it when the vector should be read, 1 cycle.

A row that depends on state the model does not keep is placed only where the model can
decide it:

- The target buffer is not modelled, so a location of 3 behind a predicated indirect
  branch and its target gets nothing when the branch is alone in flight and takes
  effect before the named packet, and a busy buffer never counts for a direct branch
  behind a not-taken predicated branch.
- Reads are taken to be eight instructions from the start of the stream (a sync address,
  vector, branch target or the first packet after a loop body), then the next eight, as
  the specification's next-address step gives. Inside a loop the reads are not followed,
  so the last two rows are never placed there.
- A chain's read ahead counts as short only where the target's line has not been run yet
  in the case, or where the eight instructions run into a line that the path never
  enters. A line that the cache has replaced is not seen.

The placed cycles are the model's reading of the table, not a measurement. The
``rate_rows`` cases (see Rate rows below) show where the two differ: the model places a
cycle on every branch whose own packet lasts six cycles, while the RTL loses it only
where that packet is the first one at a branch target, and it places cycles on chains of
two branches and on direct branches behind a not-taken branch with one-cycle packets
behind them, where the RTL loses none. A location of 1 behind an atoms packet whose
branch lies beyond the window loses 2 cycles, and the model places 1.

``python3 model/trd_model.py --window CASE`` prints the cycles placed on each row in a
case's window. The unit checks build each row's pattern by hand, with a variant that the
row leaves out, and each was seen to fail with the other variant's input. Outside
``rate_rows`` the model places cycles in these committed windows:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Case
     - Packets
     - Cycles
     - Placed
     - Rows
   * - ``dense``
     - 6,003
     - 6,068
     - 17
     - five locations of 1 behind an atoms or indirect-target packet (5), and six
       locations of 1 to 3 behind a predicated indirect branch taken with its target (12)
   * - ``r4_branch_chains``
     - 134
     - 142
     - 8
     - eight branches whose own packet lasts six cycles or more
   * - ``r2_return_end``
     - 152
     - 152
     - 2
     - two branches whose own packet lasts six cycles or more
   * - ``m1_idle_words``
     - 46
     -
     - 2
     - two locations of 1 behind an atoms packet (its rate is not checked)

Where the interface document leaves an outcome open, the model raises
``UndefinedOutcome`` instead of choosing one, and the generator never builds such a
trace. These are listed under known gaps below.

Cases
-----

``tests/cases/generate.py`` builds every case with fixed seeds. It places execute
packets in a program image, runs the program as the DSP would (cycle by cycle, with five
delay slots, loops and exceptions), and writes the trace that the DSP emits for that run.
Outcomes that depend on data (atoms, indirect targets, loop counts, exception points)
come from a script for the directed cases and from a seeded random walk for the others.
The generator keeps its own path and its own list of ranges, and it stops with an error
when the model's records, decoded back into ranges, differ from that list, or when the
lines and packet counts differ. For the error cases it puts a packet of the wrong kind
in front of the one that an event needs, or a packet that no event can use right after
an execute packet that used a trace packet, and ends its own range where it placed the
packet. A sync placed this way restarts its own tracking at once, so it is only placed
where no branch or loop is in flight.

The cases for the decoder's faults (below) are written the other way round: the trace
packet by packet and, beside it, the ranges that the interface document gives for it and
the number of execute packets, worked out by hand. The generator stops when the model's
records, its packet count or its lines differ from those. Each pass starts with a sync
packet and ends with a location and a sync packet that start the next one.

.. code-block:: text

    python3 tests/cases/generate.py                 # every case
    python3 tests/cases/generate.py s2_late_atom    # one case

Each case folder holds these files, all readable by ``$readmemh``, each starting with a
comment naming the command that wrote it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``params.hex``
     - image base address, image, trace and record word counts, lines on the path,
       lines allowed, restart count, rate window (first and last record word), flags,
       execute packets, unexpected packets, trace pause (word index and core cycles)
   * - ``image.hex``
     - program image, one instruction a line from the base address
   * - ``trace.hex``
     - trace words in port order
   * - ``expected.hex``
     - expected record words (model)
   * - ``annot.hex``
     - for each record word: execute packets tracked so far, the index of the
       discontinuity packet whose record ends there, and the packets so far plus the
       cycles that the model places on rows of the specification's cost table (model)
   * - ``lines.hex``
     - lines the tracking runs through, then lines where a sync packet starts it (model)
   * - ``restart.hex``
     - each sync packet that starts the tracking, with the first record word after it
       (model)

A trace ends with a location and a sync packet, because the block decodes only while it
knows the type of the next packet, so the last range before that location is written
and the tracking then waits.

Directed cases run their scenario three times from an entry point that branches into it.
The first pass fills the image cache, and the later passes run on hits.

Testbench
---------

The testbench is ``tb/flamenco_trd_tb.sv``. Every port of the block is driven and
checked by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it does
   * - trace driver
     - offers the case's trace words on TRC_CLK, holds valid and data until taken,
       can leave gaps (throttle), and can hold one word back for a number of core
       cycles (a late atom or indirect target); records the core cycle at which each
       word is taken
   * - fill responder
     - takes each line request, serves the 32 beats from the case image after a set
       latency with optional gaps, and fails on a request for a line that the tracking
       never needs, a request for a line that the cache still holds, a second request
       while one is outstanding, or ``fill_ready`` high with no line requested
   * - record checker
     - compares every ``rec_data`` word in order with the expected list, records its
       core cycle, and fails on a missing, changed or extra word
   * - port rules
     - valid and data held until taken on ``rec`` and ``miss``, no transfer on any port
       while the logic behind it is in reset, and ``rec_data`` and ``miss_line`` held from
       1 ns after ``core_rst_n`` falls until it rises
   * - AHB-Lite master
     - single transfers with an idle cycle between, a two-beat read burst, transfers
       whose address phase waits while another slave holds ``ahb_hready`` low, and
       transfers whose address phase falls on the first HCLK edge after ``hresetn``
       rises
   * - backpressure
     - ``rec_ready`` always high, random, one cycle in four, or low until a set cycle
   * - watchdog
     - each case ends within a cycle budget derived from its size, and the run within
       ``+limit_us`` (3 ms by default)

Every check prints ``CHECK name PASS`` or ``CHECK name FAIL`` and a failure also prints
a ``FAIL`` line with the expected and seen words. The last line is ``BENCH PASS`` only
when every check passed; otherwise it is ``BENCH FAIL`` and ``$error`` is called. After
each case the testbench also reads ``RECORD_COUNT``, ``ERROR_COUNT``, ``EP_COUNT``,
``MISS_COUNT`` and ``STATUS`` and compares them with the model and with its own counts.
It reads ``LAT_MAX`` as well, which must not be 0 once a discontinuity record has left
and must not exceed the longest time from a discontinuity packet's first word on the
trace port to its record's last word on the record port.

``LAT_MAX`` also has a floor of 9 cycles. It applies when an exception or sync packet
whose location counts five or more stood in the ingest FIFO at least 40 cycles before its
record left, with no backpressure and more than 20 cycles after the last counter clear.
Such a packet is read when the location's count is four short, so three execute packets
are still decoded before its range ends, and retire (2 cycles) and the record pipeline (4)
follow. A packet that arrived later than that is read at once, and its record still leaves
well over 9 cycles after the read. The floor catches a first read that is stamped too late.

Between cases it writes ``COMMAND`` 7 (invalidate, resync, clear), so every case starts
with an empty cache and a block waiting for a sync packet.

Once a case in the registers run has ended and the block is idle, each of ``STATUS``,
``EP_COUNT``, ``RECORD_COUNT``, ``MISS_COUNT``, ``ERROR_COUNT`` and ``LAT_MAX`` is read
back to back for 800 core cycles, and every read must return the value of the first. The
HCLK drift takes the status handshake through all its phases in about 400 core cycles, so
a copy that is wrong at some phases only is seen there.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - Cases and checks
   * - ``+test=workload``
     - a random program of 44 blocks run twice (4,406 execute packets), the second run
       on hits without backpressure; prints the figures, then runs ``loop_exception``
   * - ``+test=review_a``
     - ``r1_line_end``, ``r2_return_end``, ``r3_lookahead``, ``r4_branch_chains``,
       ``r5_full_width``, ``return_delay_branch``, ``delay_slot_reads`` and
       ``first_slot_delay`` (below), then the cases for the revised fetch path,
       ``r11_nop_chains``, ``r11_jump_chains``, ``r12_fill_last_packet``,
       ``r13_long_runs`` and ``r15_nop_delay_slots``, then ``far_banks``, and last the cases of
       ``+test=rate_rows`` and ``+test=rate_cases``
   * - ``+test=review_b``
     - ``s1_exception_60``, ``s2_late_atom``, ``s3_wide_not_taken``, ``s4_self_loop``,
       ``s6_two_line_return``
   * - ``+test=protocol``
     - the seven cases of the protocol models (``m1`` to ``m7``), listed below, with
       ``second_branch`` run after ``m4``, and last the cases of ``+test=tracking``
   * - ``+test=tracking``
     - part of ``+test=protocol``: the decoder fault cases listed below: locations that name a branch's target, queue
       entries that change role while a read is on its way, an unusable packet right after
       a restart, lines that execution never needs, and lines requested for a packet that a
       location of 1 names
   * - ``+test=rate_rows``
     - part of ``+test=review_a``: 27 cases with one event of a row of the specification's cost table in every turn
       of 10 to 15 ordinary packets (see Rate rows below), each window held to one packet
       a cycle
   * - ``+test=stress``
     - random programs with random backpressure and slow fills with gaps, one-in-four
       backpressure with a throttled trace and a slow ``miss_ready``, 60-cycle fills, and
       a record buffer held full for 6,000 cycles
   * - ``+test=loops``
     - loops of up to 40 iterations with exceptions inside them, the corner cases
       ``far_after_repeat``, ``long_nops``, ``late_indirect``, ``sync_at_one``,
       ``top_of_memory``, ``dense``, ``turnover`` and ``loop_bodies`` listed below, and
       fills that start in the cycle after the request
   * - ``+test=errors``
     - an exception packet without a location after the atom of a branch that is not
       taken (``e1``), an undefined type at a branch target whose range is still empty,
       so only the error mark is written (``e2``), and a sync packet without a location,
       which starts the tracking again (``e3``). Then fourteen kinds of unexpected packet
       in two orders (``errors_a``, ``errors_b``, five errors with an empty range in
       each), with the recovery at the next sync, twelve errors whose restarts are timed
       (``error_recovery``), and an error mark that follows a repeat
       (``error_in_repeat``)
   * - ``+test=registers``
     - register reset values, read-only and unmapped addresses, byte, halfword and
       unaligned writes, a byte read, a read burst, transfers held by another slave's
       wait states, ``DECODE_EN`` off and on, split ``COMMAND`` writes, invalidate
       during a fill, ``DECODE_EN`` cleared during a fill, steady reads of an idle
       block, counter clear, and three ``hresetn`` pulses with a write or a read on the
       first edge
   * - ``+test=reset_core``
     - ``core_rst_n`` alone three times in mid-traffic, then three times more at random
       trace words, phases and lengths (60 to 300 ns)
   * - ``+test=reset_trace``
     - ``trc_rst_n`` alone in the same way
   * - ``+test=reset_min``
     - all resets at their minimum from power-up, then ``core_rst_n``, ``trc_rst_n`` and
       both at 60 ns at each of six core cycles after a trace word is taken, then
       ``core_rst_n`` and both at each of six core cycles after a record word leaves,
       then ``trc_rst_n`` released where the read side opens first
       (``reset_min_trace_phase``), then ``hresetn`` alone at its minimum in mid-traffic,
       then the resync command at five points of ``resync`` (below), and last
       ``trc_rst_n`` at four phases of a CORE_CLK cycle and ``hresetn`` against
       ``DECODE_EN`` at 0 and against commands on their way to the core (see Reset
       crossings below)
   * - ``+test=random +seed=1``
     - four cases drawn at random with random backpressure, throttle, fill latency,
       beat gaps and ``miss_ready`` delay
   * - ``+test=rate_cases``
     - part of ``+test=review_a``: the rate rings (below), each with exact records and a window held to one execute
       packet per core cycle

Sign-off takes at most twelve runs, so the ``tracking`` cases run at the end of
``protocol``, and the ``rate_rows`` and ``rate_cases`` cases at the end of ``review_a``.
Each of the three can also be started alone with its own plusarg.

After ``trc_rst_n`` alone the record checker accepts any prefix of whole records of the
expected list, since the record buffer is kept, and then requires the records from the
first sync packet sent after the release onwards. ``core_rst_n`` clears the record buffer,
so after it the next word must be the first record of that sync packet. When a second
``trc_rst_n`` comes before the restart of the first has shown a record, the records of that
restart may still leave, from its first record on and in order, because the tracking runs
until the second core edge after the assertion (interface document, Resets). The run then
prints a ``NOTE`` line. A word left in the
ingest FIFO from before the reset would be parsed ahead of that sync and change or add
records, and a word left in the record buffer would leave ahead of them. The ready and
valid outputs are checked low from 1 ns after the assertion and for four cycles of their
own clock after the release, and ``trace_ready`` for five, as the interface document
gives. One release of ``reset_min`` is placed just after a TRC_CLK edge and 0.3 to 2.5 ns
before a CORE_CLK edge, so that the read side of the FIFO opens before the write side and
``trace_ready`` waits on the write side's synchronizer alone.

After every release of ``core_rst_n``, ``trc_rst_n`` or both, ``trace_ready`` must also be
high at the latest edge that the interface document gives. The testbench counts CORE_CLK
edges after the release to the third, where the read side opens, and samples
``trace_ready`` 0.1 ns after the fourth TRC_CLK edge after that one, or after the sixth
TRC_CLK edge after the release if that comes later. An edge at the same instant as the
release or as the third CORE_CLK edge is not counted. The edges are taken from the clocks
as they run, so the check follows ``+period_ns``. On a copy of the RTL with one more
register after ``read_released_q`` in ``rtl/trd_ingest.sv``, ``reset_core``,
``reset_trace`` and ``reset_min`` failed at all 43 of their releases, with ``trace_ready``
low at the sixth TRC_CLK edge after the release (the seventh at three of them). The only
other failing checks were the cases' record checks, which count those failures, and
``stress`` and ``errors`` passed. In those runs only ``reset_min_trace_phase`` had its
sixth edge after the release come later than the fourth after the read side opened.

The counters are kept through ``trc_rst_n`` and cleared by ``core_rst_n``. After the reset
runs the testbench therefore reads ``RECORD_COUNT`` and ``MISS_COUNT`` and compares them
with the words and requests it saw since the last ``core_rst_n`` (or since the case
started).

The resync command (``COMMAND[1]``) drops the tracking like ``trc_rst_n`` but keeps the
FIFO, so the block skips the packets it has not read up to the next sync packet. The
``reset_min`` run ends by writing it at five points of one pass of ``resync``, a random
program without loops or repeats that has a sync packet about every 45 execute packets.
It stands there rather than in the registers run, which it would have made 40% longer,
and it makes ``reset_min`` about 4% longer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check prefix
     - Placement of the write
   * - ``resync_command_in_fill``
     - during the fill of the first line, which is served after 120 cycles, with the
       trace held back in front of the second sync packet
   * - ``resync_command_live``
     - in running traffic, once trace word 80 is taken
   * - ``resync_command_indirect``
     - with the trace held back right behind the indirect target at word 244, once
       ``EP_COUNT`` stands still and no fill is under way, so the tracking waits with
       that branch in flight
   * - ``resync_command_buffered``
     - 100 cycles into 150 cycles of ``rec_ready`` low, so that records wait in the
       record buffer
   * - ``resync_command_atom``
     - held back as above, right behind the atoms packet at word 345

The record checker reuses the hunt that follows a ``trc_rst_n`` release. Records written
before the drop may still leave, whole and in the model's order, and then the first record
of a sync packet must follow, with every later word as the model gives it. The core sees
the command within 8 core and 4 HCLK cycles of the write, and the testbench cannot tell
which packets the core had read by then. A restart is therefore accepted at any sync
packet whose records have not begun to leave, up to the first one taken on the trace port
after that delay. The records kept must stop short of that sync packet's own record (the
range that ends with reason ``sync``), because the dropped tracking never reaches the
sync. An error mark, or any word that is not the next one of the model's list, is taken
as the first word of the restart and compared with it.

In running traffic ``EP_COUNT`` is read just before the write, and every record whose
range ended within that count must leave. ``EP_COUNT`` leaves out the packets that earlier
drops skipped, so the testbench adds the model's count at each restart less ``EP_COUNT``
at its drop, which it can read only while the trace is held back. Each drop in running
traffic therefore follows a held one. Where the trace is held back, every record has left
before the write, and no further word may leave before the restart. ``STATUS`` must read
tracking before the write and neither tracking nor an error after it (with a fill under
way at the first point). At the end of the case ``RECORD_COUNT`` and ``MISS_COUNT`` must
equal the words and requests seen, ``ERROR_COUNT`` must read 0 and ``STATUS`` tracking
alone. The lines of the dropped stretches need not be requested, so the lines requested
are not compared with the path.

On the current RTL the five drops keep 0, 41, 182, 210 and 260 record words and restart
at words 6, 60, 192, 214 and 266 of the model's 280. The checks were seen to fail on a
copy of the RTL in the build folder whose command also empties the record buffer (the
read pointer jumps to the write pointer). There ``resync_command_buffered`` kept 197
words where at least 209 had to leave, and the run then hung until the watchdog at 3 ms.
The other eleven runs gave the same results as on the RTL, so no earlier check saw the
change.

The fill responder models the cache's 64 line slots, which are replaced in round-robin
order from slot 0 after ``core_rst_n`` and emptied by an invalidate. A request for a line
that a slot still holds fails, and so does a request for a line off the path. At the end
of a case every line on the path must have been requested at least once. Cases that run
through 64 lines or fewer therefore request each line exactly once.

Reset crossings
^^^^^^^^^^^^^^^

``trc_rst_n`` and ``hresetn`` are asserted asynchronously (interface document, Resets),
but the logic they reach in the core keeps running on CORE_CLK. The tracking goes on until
the second CORE_CLK edge after ``trc_rst_n`` falls, and the core goes on tracking through
``hresetn``. Every input of the tracking or the core that either reset moves must
therefore change at a CORE_CLK rise, or registers that read it can take the change in
different cycles. ``core_rst_n`` may act at any point of the cycle, because it resets the
tracking together with everything the tracking reads.

``tb/flamenco_trd_crossing_tb.sv`` stands the block's testbench once, as ``bench``, and
watches these inputs at the ports of the units that read them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Inputs watched
   * - ``trc_rst_n``
     - ``la_valid``, ``la_next_valid``, ``la_next_vector``, ``la_next_sync``,
       ``la_head_plain`` and ``la_head_vector`` at ``u_decoder``, ``la_valid`` at
       ``u_commit``, and the enables of the ingest, decoder and commit clock gates
   * - ``hresetn``
     - ``cfg_decode_enable``, ``cmd_invalidate`` and ``cmd_resync`` at ``u_decoder``,
       ``cmd_invalidate`` at ``u_image_cache``, ``cmd_resync`` at ``u_loop`` and
       ``u_commit``, ``cmd_clear`` at ``u_config`` (the counters), and the enables of the
       decoder, commit and cache clock gates

Every change must fall in the time step of a CORE_CLK rise. The check is made 10 ps after
the change, so that a rise in the same time step is seen whichever process runs first.
Changes while ``core_rst_n`` or the core's synchronized reset is low are not checked. Any
other change counts as a failed check of the run and prints the signal, its new value,
the time since the last rise and the resets that are low:

.. code-block:: text

    FAIL resync: u_decoder.la_valid changed to 0 1.667 ns after the CORE_CLK rise at 1017617.545 ns, with trc_rst_n low

Each fall of ``trc_rst_n`` or ``hresetn`` while ``core_rst_n`` is high also prints a
``CROSSING`` line with its phase and what it met: the two valid flags of the lookahead,
or the decode enable and the three command pulses, as they stood after the last rise.

Sign-off's bench may not name anything inside the design, so these checks cannot stand in
``flamenco_trd_tb`` itself. ``make bench-crossings`` builds the wrapper without
optimization (about a minute and a half with ``-j 2``), runs every entry of
``BENCH_RUNS`` in it (about 40 s together) and prints each run's result with its count of
crossing failures.
Sign-off, CI and the gate-level runs do not run it. The synthesized and final netlists are
flat, so none of the watched names exists there, and the wrapper is built on the RTL only.

At 13.333 ns the reset runs place the two resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run or check prefix
     - Placement
   * - ``reset_trace``
     - six ``trc_rst_n`` pulses in ``resync``, at 2.8, 7.1, 8.5, 11.3, 11.5 and 12.3 ns
       after a rise, as the trace positions and the random draws give them
   * - ``reset_min``
     - ``trc_rst_n`` 0.7 ns after a rise five times, and at 4.0 and 5.6 ns
   * - ``reset_min_trace_phases``
     - four ``trc_rst_n`` pulses in one pass of ``resync``, at 1/8, 3/8, 5/8 and 7/8 of
       the period after a rise, with the restart and the records checked as in
       ``reset_trace``
   * - ``reset_min_ahb_decode_off``
     - ``CTRL`` written 0 in ``random_c``, then ``hresetn`` 0.3 periods after a rise. The
       reset value of ``DECODE_EN`` lets the tracking go on, so the records, the counters
       and ``CTRL`` reading 1 are checked
   * - ``reset_min_ahb_command``
     - a resync written while the tracking waits at the end of ``random_c``, then an
       invalidate with a clear in traffic in ``resync``, each followed by ``hresetn`` in
       the middle of the third to eighth CORE_CLK cycle after the write, twelve times
       each. The lines are forgotten around each write and the counters are not
       compared, since either command may be done or lost
   * - ``registers``, ``reset_min_ahb``
     - ``hresetn`` with ``DECODE_EN`` at 1 and no command on its way

Every ``trc_rst_n`` pulse above met the lookahead valid, and all but one of
``reset_trace`` the packet behind it as well. The command's pulse reaches the core at the
third rise after the write when the handshake is idle, and later when a snapshot of
``CTRL`` is still on its way, which the ports do not show. So only some of the attempts
meet the pulse.

We ran ``make bench-crossings`` on the frozen RTL (``30cbbf7``), on a merge of the
testbench with the changes that clear the ingest's read side on the restart edge and the
core side of the handshakes on a CORE_CLK edge (``456ef1d`` and ``3543e26``), and on the
RTL of this release.

.. list-table::
   :header-rows: 1
   :widths: 20 26 34 20

   * - RTL
     - ``reset_trace``
     - ``reset_min``
     - Other runs
   * - frozen
     - fails, 29 changes at its six assertions of ``trc_rst_n``
     - fails, 66 changes at eleven assertions of ``trc_rst_n`` and 21 at seven of
       ``hresetn`` (``DECODE_EN`` at 0 once, the resync pulse twice, the invalidate and
       clear pulses four times)
     - no change away from a rise
   * - with the reset crossing changes
     - passes
     - passes, with ``hresetn`` meeting ``DECODE_EN`` at 0 once, the resync pulse once
       and the invalidate and clear pulses three times
     - no change away from a rise
   * - this release
     - passes
     - passes, with ``hresetn`` meeting ``DECODE_EN`` at 0 once, the resync pulse once
       and the invalidate and clear pulses once
     - no change away from a rise

In every build the only other failing checks are the rate windows that fail in
``flamenco_trd_tb`` built alone: that of ``dense`` in ``loops`` in the first two, and on
the RTL of this release those of ``review_a``, ``loops``, ``rate_rows`` and
``rate_cases`` as listed under Results on the current RTL. We also ran the wrapper's ``reset_trace`` and
``reset_min`` by hand at the six CORE_CLK periods of ``make bench-periods``. On the frozen
RTL they failed at every period, with 27 to 32 and 74 to 100 changes and no other failing
check, and with the crossing changes they passed. ``hresetn`` met two to eight command
pulses in ``reset_min`` at each period.

Figures
-------

``FIGURE decode_rate`` is the sustained rate in execute packets per core cycle on hits.
The workload runs the same program twice with the same trace, and the window runs from
the first word of the record that ends the first run to the first word of the same record
at the end of the second. The packets between are the model's running count at those two
records, and the cycles are the core cycles between the two words on the record port.
Because both ends are the same record with the same history, the record pipeline's delay
cancels out. The directed cases measure the same way over their second and third passes.
Every window fails when it takes more core cycles than it holds execute packets, that is
below a rate of 1.0, with no allowance for any row of the specification's cost table. The
failure gives the extra cycles and how many of them the model places on those rows (see
Decode costs).

``FIGURE discontinuity_latency_cycles`` is ``LAT_MAX``, read over AHB after the workload.
The testbench writes ``COMMAND`` 4 once the first run's last record has left, so only the
second run, on hits, counts. The testbench cannot see the first read of a packet in the
ingest FIFO, so it also measures, for each discontinuity record, the core cycles from the
cycle in which the packet's first word was taken on the trace port to the cycle in which
the record's last word left. That is an upper bound on the block's own figure. The run
fails when ``LAT_MAX`` is 0 although discontinuity records left, when it is above the
bound, when it is above the interface's limit of 20, or when it is above 18. The
specification's latency table adds up to 18 cycles on hits without backpressure, so a
stamp that moves by a few cycles shows there before it reaches the limit.

Recovery after an error mark
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After an error mark the tracking waits for the next sync packet. In ``errors_a``,
``errors_b`` and ``error_recovery`` the testbench times every such restart: the core
cycles from the handshake of the sync packet's first word on the trace port to the first
word of the first record after it, printed as a ``RECOVERY`` line. A restart counts as on
hits when no line was requested or being filled in that time, and the worst of those must
not exceed ``RECOVERY_LIMIT``. The limit comes from the specification's section on the
decoder clock gate, which keeps the decoder clocked while it has work.

To set the limit, the testbench was also built from a copy of the RTL whose
``decoder_clock_enable`` is tied to 1 (the copy stands in the build folder, and
``rtl/`` is not changed). The limit was to be 24 cycles, but that copy already needs
more, so the limit is its worst figure on hits plus 4, 104 cycles. The figures are the
worst over the restarts of each case.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Case
     - On hits, RTL
     - On hits, gate open
     - Restarts that wait for a fill
   * - ``errors_a``
     - 76 (1 restart)
     - 75
     - 13 restarts, up to 78 cycles slower than with the gate open
   * - ``errors_b``
     - 103 (4 restarts)
     - 100 (1 restart)
     - 10 restarts, up to 83 cycles slower
   * - ``error_recovery``
     - 33 (9 restarts)
     - 32
     - 7 restarts. Where an unexpected packet follows the sync at once and the line
       misses, the error mark leaves 54 cycles after the sync against 15 and 16

For a restart that is on hits in both builds, the two differ by at most one cycle. The
large figures of ``errors_a`` and ``errors_b`` come from the trace running ahead, so the
sync packet waits in the FIFO while the tracking before the error goes on (the error
mark before the restart leaves 56 to 84 cycles after the sync packet was taken). In
``error_recovery``, where the block is idle when the sync packet arrives, a restart on
hits takes 15 to 21 cycles, and 33 where the sync packet follows the error packet at
once. The gate's delay shows only in restarts
that wait for a fill: after a sync packet followed at once by an unexpected packet, at
a line that misses, the RTL writes the error mark only once the fill is done, and with
the gate open it finds the error at once.

Review findings covered
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Finding
     - Case
     - Check
   * - R1
     - ``r1_line_end``
     - a resident line's last packet (a branch) with its delay slots in a missing line,
       and 300 one-instruction packets over five missing lines; exact records, no hang
   * - R2
     - ``r2_return_end``
     - a taken return, a return with a NOP 7 in one packet, and a taken predicated
       branch in the last fetch packet of a line; no request for the next lines and a
       rate of 1.0
   * - R3
     - ``r3_lookahead``
     - a predicated branch and a return one cycle later, a taken and a not-taken
       conditional return, an exception right behind an atoms packet; rate of 1.0
   * - R4
     - ``r4_branch_chains``
     - ``B X; NOP 5`` chains across fetch packets and lines, jump-to-jump chains with
       filled delay slots, and branches with a NOP 6 in the same packet; rate of 1.0
   * - R5
     - ``r5_full_width``
     - eight-instruction packets entered at each of the eight slots, one chain crossing a
       line; rate of 1.0
   * - R6
     - ``registers``
     - a write and two reads whose address phase is on the first HCLK edge after
       ``hresetn`` rises, and an ID read on that edge after ``hresetn`` alone in traffic
   * - R7
     - all runs
     - the default depth of 32 only, since the testbench cannot override parameters
   * - R8 to R10
     - none
     - floorplan and clock findings, outside the testbench
   * - R11
     - ``r11_nop_chains``, ``r11_jump_chains``
     - ``B; NOP 5`` chains and jump-to-jump chains with the branch in every slot of a
       read, on hits; rate of 1.0
   * - R12
     - ``r12_fill_last_packet``
     - the last fetch packet of a line filled on demand with the next line absent, with
       and without a return; exact records, no hang, no request for the next line
   * - R13
     - ``r13_long_runs``
     - a predicated branch, a predicated return and an exception after runs of 40 or
       more one-instruction packets; ``LAT_MAX`` of at most 20 and a rate of 1.0
   * - R14
     - none
     - floorplan check and global routing at 48%
   * - R15
     - ``r15_nop_delay_slots``
     - delay slots of multi-cycle NOPs and ordinary packets, with the branch in every slot
       of a read; exact records and a rate of 1.0
   * - second review 1
     - ``s1_exception_60``
     - location and exception 60 packets after a taken predicated branch (the 55th
       of 100 straight-line packets); exact records and ``LAT_MAX`` of at most 20
   * - second review 2
     - ``s2_late_atom``
     - predicated branch and NOP 5 end line L, the target is the last fetch packet of
       line M, L+1 and M+1 never cached, and the atom held back 150 core cycles
   * - second review 3
     - ``s3_wide_not_taken``
     - thirty full-width packets with a not-taken predicated branch in each slot, targets
       in missing lines; rate of 1.0 and no request for them
   * - second review 4
     - ``s4_self_loop``
     - six predicated branches to a packet that branches to itself, 34 repeats of a
       one-packet range folded into one mark, then an exception; rate of 1.0 and ``LAT_MAX`` of at
       most 20
   * - second review 5
     - ``reset_core``, ``reset_trace``
     - each reset alone three times in traffic, no old word parsed after it,
       ``trace_ready`` low during it
   * - second review 6
     - ``s6_two_line_return``
     - a read across a line boundary where only the first line is cached and the
       program returns inside that line; no request for the second line, no hang

Protocol model cases
--------------------

Each counterexample of the Murphi models is a directed case of ``+test=protocol``. In two
of them the exception names the packet after a branch's target instead of the target
itself, which ``loc_names_target`` covers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Differences from the model's description
   * - ``m1_idle_words``
     - none; the final range is written short, as its offset fits. Its 40 idle words a
       pass outrun the trace port, so only its latency is checked, not its rate
   * - ``m2_six_in_flight``
     - every packet up to the sixth target starts its own range, so the exception names
       the packet after the sixth target; depth 16 is not run
   * - ``m3_two_atoms``
     - the location names the fifth packet after 0x1008 (the packet after the target)
   * - ``m4_nop_cut``, ``m5_target_miss``, ``m6_late_atom_at_effect``, ``m7_line_end_branch``
     - none; the late atom is held back 250 core cycles on the trace port in the first
       pass

Corner cases
------------

These cases reach decoder, formatter and register paths that the cases above leave
out. Each checks its records, line requests and counters like every other case, and only
``return_delay_branch`` and ``dense`` have a rate window.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Case
     - Run
     - What it does
   * - ``far_after_repeat``
     - loops
     - six branches in flight, five to one packet, so its range is folded into a repeat.
       The sixth lands 64 KB on and across the 16 MB line (image at 0xFF8000), so the
       repeat mark is followed by a long record, and direct targets carry into address
       bit 24 up and down
   * - ``far_banks``
     - review_a
     - 30 direct branches that cross the 16 MB line at 0x1000000, 15 upwards and 15
       downwards, one after the other. Each stands in the first read of its landing, in
       every slot. For a branch in slot *k* the read starts at or before *k* in the same
       fetch packet, or after *k* in the fetch packet before (slots 0 to 6), so every bank
       slice adds an upper part of the target with a carry and with a borrow, in both of
       its selects. Two passes
   * - ``long_nops``
     - loops
     - NOPs of 8 to 15 cycles alone and inside a packet, a NOP 12 and a NOP 13 cut short
       by branches in flight, and a taken predicated branch with a NOP 14 in its packet
   * - ``late_indirect``
     - loops
     - a taken predicated return whose target packet is held back 300 core cycles on the
       trace port in the first pass, so the atom is taken while the target is missing
   * - ``sync_at_one``
     - loops
     - a location of count 1 right after a branch that used its atom, then a sync
       packet, which replaces the very next packet
   * - ``top_of_memory``
     - loops
     - code from 0xFFFFE000 up to the last fetch packet of the address space, a loop of
       14 packets run 2,400 times (a repeat count of 2,397), a loop of 3 and a return,
       in one pass
   * - ``error_in_repeat``
     - errors
     - a branch to itself repeats its range, then an indirect-target packet stands where
       its fifth atom should. The range is empty, so the repeat mark and the error mark
       are written alone
   * - ``error_recovery``
     - errors
     - twelve stations in lines of their own, each run once cleanly and then with an
       unexpected packet of one of six kinds. Before each error the trace pauses for 200
       idle words (600 before the first), so the block has caught up, and the sync packet
       that restarts the tracking follows the error after 0 to 40 idle words. Seven
       stations restart on hits. At the other five the program has branched, in the
       second pass only, to a line that the first pass never ran. At four stations a second
       unexpected packet follows the sync at once, so the restart writes only an error
       mark, and another sync comes eight idle words later
   * - ``dense``
     - loops
     - a random program of 100 blocks, with full-width packets, predicated branches in
       delay slots (three in ten, half of them returns), and returns and SPLOOP packets
       more often than in the other random cases, run twice like the workload. The
       second run is on hits, and its ``LAT_MAX`` is held to the limit of 20 cycles and
       its rate to 1.0. No exception falls inside a loop or in the six packets after
       one, since that latency is the subject of ``loop_exception``
   * - ``turnover``
     - loops
     - 896 packets that start in the last fetch packet of a line L and end in line L+1,
       where L is the oldest of the 64 lines held, so the request for L+1 replaces L and
       the packet's first slots must be kept while L+1 is read alone. A first round
       touches line 0 of each of 64 tracks of 15 lines. Then every step branches to the
       end of the next track's line and makes exactly one request. The steps go
       through every start slot, every place in the kept slots and a direct branch, an
       indirect branch or a SPLOOP there, in shuffled rounds
   * - ``return_delay_branch``
     - review_a
     - eight rounds of a return that goes back to its own first packet with a taken
       predicated branch in its delay slots, run three times. On the second time round the
       return is still in flight when the predicated branch takes effect, and the return
       takes effect two cycles later. The predicated branch's target must therefore be read
       as soon as the sequential reads hold the packets before it. Rate of 1.0
   * - ``loop_exception``
     - workload
     - a loop of 14 packets run four times, with an exception that names the tenth packet
       of the last iteration, 37 packets into the loop buffer's replay. It runs three
       times, and ``LAT_MAX`` of the last two passes is held to 20 cycles
   * - ``loop_bodies``
     - loops
     - loops of every body length from 1 to 14, two of each, run three times. One loop of
       each length takes an exception in its second iteration, so a range ends inside the
       replay, and half of the SPLOOP packets follow the previous body at once, so the
       decoder holds them while the loop buffer replays

Decoder read cases
------------------

Three directed cases check fetch decisions that no other case depends on. Each runs three
passes from the usual entry and must decode the second and third passes at 1.0, as the
specification promises for these patterns on hits.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Case
     - Run
     - What it does
   * - ``second_branch``
     - protocol
     - six reads, each reached by a branch, that hold a predicated branch that is not
       taken and then a direct branch followed by a NOP of 5 to 7 cycles, as in ``m4``.
       The second branch's target is kept from that read and must be fetched as soon as
       the atom of 0 shows. In four reads a third direct branch that never runs stands
       behind the second, once in the same packet and once in a read that starts in slot
       6 and wraps into the next fetch packet. In the other two the read starts one slot
       before the predicated branch, in a packet of its own or in the branch's packet
   * - ``delay_slot_reads``
     - review_a
     - six taken branches (direct, predicated and indirect) in the sixth slot of a read.
       Each has five delay slots, a packet of one instruction and then four of 5 to 8,
       which end in the fourth read after the branch's, so the last one
       arrives just in time only when the sequential reads run until the queue holds
       every cycle up to the branch's effect
   * - ``first_slot_delay``
     - review_a
     - a direct branch in the first slot of a read, with delay slots of 4, 8, 8, 7 and 5
       instructions and its target in another line. The read starts at four places in
       its fetch packet (slots 0, 3, 5 and 6)

Rate rows
---------

These cases measure the rows of the specification's cost table at the ports. Each runs
eight turns from the usual entry, three passes in all, so the second and third passes
run on cached lines, with no backpressure and the trace ahead of the tracking. A turn
is 10 to 15 ordinary packets of one to three instructions and then the row's event,
which leads on to the next turn (the last turn leads to the epilogue). The rate window
covers the 16 turns of the second and third passes and is held to one packet a cycle,
so every case that loses a cycle fails. The table gives the figures on the RTL of this
release, which are also those of the frozen RTL (``30cbbf7``). Lost is the window's
cycles less its packets, and Placed the cycles that the model places on the cost
table's rows.

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 10 10

   * - Case
     - Event in every turn
     - Packets, cycles
     - Lost
     - Placed
   * - ``own_packet_straight``
     - ``B`` to the next turn and ``NOP 6`` in one packet of three, after the ordinary
       packets
     - 228, 228
     - 0
     - 16
   * - ``own_packet_line_end``
     - the same packet as the last of its line, after one-instruction packets
     - 848, 848
     - 0
     - 16
   * - ``own_packet_target``
     - ``B`` with ``NOP 5`` to a target whose first packet is ``B`` to the next turn
       with ``NOP 6``
     - 260, 276
     - 16
     - 16
   * - ``own_packet_target_indirect``
     - as ``own_packet_target``, with an indirect branch and ``NOP 6`` at the target
     - 260, 276
     - 16
     - 16
   * - ``own_packet_target_nop9``
     - as ``own_packet_target``, with a taken predicated branch and ``NOP 9``
     - 260, 276
     - 16
     - 16
   * - ``behind_not_taken``
     - a predicated branch not taken, then a location of 1 and an exception to the next
       turn
     - 228, 244
     - 16
     - 16
   * - ``behind_taken``
     - as ``behind_not_taken``, with the branch taken, so the location drops it
     - 228, 244
     - 16
     - 16
   * - ``behind_target``
     - an indirect branch, then a location of 1 and an exception
     - 228, 244
     - 16
     - 16
   * - ``behind_loop``
     - a SPLOOP packet, then a location of 1 and an exception to a vector whose first
       packet is a predicated branch not taken
     - 308, 324
     - 16
     - 16
   * - ``pair_location_1``
     - a predicated indirect branch taken with its target, then a location of 1 and an
       exception
     - 228, 260
     - 32
     - 32
   * - ``pair_location_2``
     - as ``pair_location_1`` with a location of 2
     - 244, 260
     - 16
     - 32
   * - ``pair_location_3``
     - as ``pair_location_1`` with a location of 3, which drops the branch
     - 260, 292
     - 32
     - 32
   * - ``pair_location_3_flight``
     - as ``pair_location_3``, with a direct branch in flight ahead of the pair
     - 276, 308
     - 32
     - 32
   * - ``pair_location_3_effect``
     - as ``pair_location_3``, with ``NOP 5`` behind the branch, so it takes effect at
       the next packet and the location names the second packet at its target
     - 260, 260
     - 0
     - 0
   * - ``chain_two``
     - two one-instruction branches in a row, the second target at offset 0xF0 of a line
       whose next line is off the path
     - 356, 356
     - 0
     - 16
   * - ``chain_three``
     - three one-instruction branches in a row, every target the last instruction of a
       line whose next line is off the path
     - 372, 388
     - 16
     - 16
   * - ``chain_six``
     - as ``chain_three`` with six branches
     - 420, 452
     - 32
     - 48
   * - ``second_branch_delay``
     - a predicated branch not taken, then ``B`` to the next turn, in one read from the
       turn's start, and five one-instruction packets
     - 372, 372
     - 0
     - 28
   * - ``second_branch_nop3``
     - as ``second_branch_delay``, with ``NOP 3`` and two packets behind the branch
     - 354, 354
     - 0
     - 28
   * - ``second_branch_nop4``
     - as ``second_branch_delay``, with ``NOP 4`` and one packet behind the branch
     - 338, 354
     - 16
     - 28
   * - ``second_branch_flight``
     - as ``second_branch_delay``, with a direct branch in flight ahead of both
     - 410, 410
     - 0
     - 32
   * - ``second_branch_third``
     - two predicated branches not taken, then ``B`` and ``NOP 5``, so the direct branch
       is the read's third
     - 330, 362
     - 32
     - 32
   * - ``second_branch_third_delay``
     - as ``second_branch_third``, with five one-instruction packets behind the branch
     - 398, 398
     - 0
     - 32
   * - ``beyond_slot2_location2``
     - a packet of eight from slot 2 of its read, then a packet of eight ending in a
       predicated branch not taken, then a location of 2 and an exception
     - 314, 330
     - 16
     - 16
   * - ``beyond_slot5_location2``
     - as ``beyond_slot2_location2``, from slot 5
     - 314, 330
     - 16
     - 16
   * - ``beyond_slot3_location1``
     - as ``beyond_slot2_location2``, from slot 3 and with a location of 1
     - 316, 348
     - 32
     - 16
   * - ``beyond_slot7_location1``
     - as ``beyond_slot3_location1``, from slot 7
     - 310, 342
     - 32
     - 16

The record times show the same loss in every turn of a case, except in the two cases
with a location of 1 beyond the window, where the loss of some turns is split between
two records.
Without the row's event the same turns lose nothing: turns that end in ``B`` and
``NOP 5``, in an exception after a location of 4, or in a location of 2 behind an atoms
packet ran at 1.0 in trial cases that were not kept.

Revised fetch path
------------------

These directed cases cover the fetch path with a register beside each bank (the design
review document's findings R11 to R15). The chains in ``r11_nop_chains``,
``r11_jump_chains`` and ``r15_nop_delay_slots`` stand in line order shuffled with a fixed
seed, so the branches jump back and forth, and every target lies at least a read's length
before the end of a line held in the cache. Each of them places its branch in every slot
of the read that starts at its target (the branch follows that many ordinary instructions
in its packet), and steps the target through the fetch packet, so the branch also lands
in every bank. All run three passes and check the rate over the second and third, except
``r12_fill_last_packet``, whose subject is the first pass.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - What it does
   * - ``r11_nop_chains``
     - 64 targets, each holding ``B`` to the next target and then ``NOP 5``, eight for
       every slot of the branch. Rate of 1.0
   * - ``r11_jump_chains``
     - 32 jumps to jumps with five one-instruction packets in the delay slots, four for
       every slot. Then, for every slot, six branches in consecutive packets whose targets
       are branches again, so six stay in flight and a branch takes effect in every cycle
       for twelve cycles. Rate of 1.0
   * - ``r12_fill_last_packet``
     - 21 last fetch packets of lines that are filled on demand, each holding a return, a
       direct branch or a taken predicated branch with all its delay slots, entered at
       slots 0 to 6, by a branch or by running on from the fetch packet before. The next
       line is never on the path. Exact records, no hang, and every request for a line
       on the path (a request for the next line fails the fill responder and the line
       count)
   * - ``r13_long_runs``
     - a taken predicated branch after 45 one-instruction packets, a taken predicated
       return after 50, an exception that names the 49th packet of a run, and a
       predicated branch that is not taken after 40 more. The trace runs far ahead, so
       the atoms and packets wait in the ingest FIFO. ``LAT_MAX`` of at most 20 (and the
       budget of 18) and a rate of 1.0
   * - ``r15_nop_delay_slots``
     - 32 branches whose delay slots mix multi-cycle NOPs with ordinary packets (``NOP 4``
       then one packet, two ``NOP 3``, a ``NOP 7`` cut at the branch's effect, a NOP
       beside an ordinary instruction, and others), four patterns for every slot. Exact
       records and a rate of 1.0

A case image holds at most 65,536 words (``turnover`` has 61,442 over 961 lines).

Decoder fault cases
-------------------

These cases of ``+test=tracking`` check the rules that the decoder broke in five faults
found after the freeze: a location that names a branch's target, a queue entry whose role
changes while a read is on its way, an unusable packet right after a restart, a line
requested that execution never needs, and a line requested for a packet that a location
of 1 names (right after a used trace packet, at the sync that starts the tracking, at a
vector, and once the location is taken), together with the hang behind a location of 1
followed by a packet of another kind. Every trace is written packet by packet with its
ranges listed by hand (see Cases). Most cases run two to five passes, so the lines are
cached from the second pass on, and six of the last seven run one. The third column gives
the first failure on the RTL before the mend: the frozen RTL (``30cbbf7``) for the first
nine rows, ``388396f`` for the next six, and ``44973fe`` for the last seven. The last
column gives the result on the RTL of this release, where all twenty-five cases pass.

.. list-table::
   :header-rows: 1
   :widths: 20 40 26 14

   * - Case
     - What it checks
     - Before the mend
     - With the mend
   * - ``loc_names_target``
     - a predicated indirect branch at 0x10000, then a NOP 5 packet, and a location of 2
       that names the branch's target with an exception behind it. The branch is
       dropped, so the range is 0x10000 with two instructions, ending with reason
       ``exception``, and the target's line 0x104 is never needed
     - record word 1 reads reason ``indirect`` (0x88000001 for 0x98000001), and line
       0x104 is requested
     - passes
   * - ``loc_names_fused_target``
     - a predicated branch with a NOP 6 in its own packet, and a location of 1 that names
       its target with a sync behind it. The range ends with reason ``sync``
     - record word 1 reads reason ``branch`` (0x80000001 for 0xA0000001), and line 0x104
       is requested
     - passes
   * - ``stale_entry_wide_target``
     - two branches that take effect one cycle apart, the second target a packet of
       eight instructions with a NOP 15 in its second slot. The range at 0x04000810 holds
       33 instructions
     - in the second and third passes that range holds 37 (record word 9)
     - passes, 33 in every pass
   * - ``stale_entry_random_1``, ``_3``, ``_5`` and ``_6``
     - sixteen groups of the same shape each, with random widths, branch slots, NOPs of 6
       to 15 cycles and places, and a loop after the second target in about three groups
       in ten. Three passes
     - one group in each, in a later pass, gives a range two to five instructions too
       long and moves the next one (``_1``: record word 76, 38 instructions for 36)
     - all four pass
   * - ``dropped_read_ahead``
     - a location of 1 that drops a direct and an indirect branch in flight while the
       read ahead of the indirect branch's target is on its way. ``EP_COUNT`` counts 26
       packets a pass (records of 14, 12, 7, 6, 4, 2 and 6 instructions and the pass end)
     - ``EP_COUNT`` reads 54 for 52, the records are right
     - passes, ``EP_COUNT`` 52
   * - ``restart_unusable_after_loop``
     - a location of 1 that names the first packet of a loop body, an exception (a sync
       in the last pass) to a NOP 13 in a line cached from the first pass, and right after
       it an atoms packet of count 0, a loop packet with an iteration count of 0 (third
       pass) or a type-15 word (fourth pass). Only the error mark is written
     - from the second pass on, an error range of one instruction at 0x20400 comes before
       the mark (record word 7)
     - passes, the mark alone
   * - ``loop_body_line_end``
     - loops of 3, 5, 7 and 14 packets whose bodies end with a line's last instruction,
       each left by an exception that names the second to thirteenth packet of its last
       iteration. The line after each body is never needed
     - lines 0x6001, 0x6003, 0x6005 and 0x6007 are requested
     - passes, none of the four requested
   * - ``replace_after_stall``
     - a location of 1 behind an atoms packet names a packet that runs into line 0x8046,
       the exception's vector is cached, and a location of 5 ends execution with the last
       instruction of the vector's line 0x80A0. Neither 0x8046 nor 0x80A1 is needed
     - line 0x80A1 is requested in the second pass
     - passes
   * - ``named_vector_packet``
     - a location of 1 right behind an exception names the vector's first packet, so
       nothing runs there and no range is written for it, and the vector's line 0x904 is
       never needed
     - line 0x904 is requested, the records are right
     - passes
   * - ``named_after_used_packet``
     - a location of 1 right behind the trace packet that the packet at a line's last
       instruction (0x...fc) uses up names the first packet of the next line, which never
       runs: behind an atom of 0, with the first line cached by an earlier visit, behind an
       atom of 1 (the named packet is the branch's first delay slot), and behind an
       indirect branch's target packet, each in a region of its own (0x900000, 0x904000,
       0x908000, 0x90C000). A location of 2 comes last (0x910000), where the packet at
       0x100 runs and line 0x9101 is needed. Two passes
     - ``line 0x009001 requested but never needed on the path``, and so lines 0x009041,
       0x009081 and 0x0090c1; ``miss_lines`` 16 for 12, the records are right
     - passes
   * - ``named_after_used_packet_pause``
     - the first region of ``named_after_used_packet``, with the trace paused for 200
       cycles before the location in the first pass
     - ``line 0x009001 requested but never needed on the path``
     - passes
   * - ``named_at_start_sync``
     - a location of 1 right behind the sync that starts the tracking names the first
       packet at 0x601040, and the exception behind it comes 60 cycles late. Line 0x6010
       is never needed. The second pass starts there by a sync behind a location
     - ``miss_lines`` 3 for 2 (line 0x6010 is the first request): the model lists the
       line of every sync address as one that may be read, so the request passes the fill
       responder's check
     - passes
   * - ``named_vector_after_atoms``
     - a location of 1 behind an atom of 1, an exception to 0x641000, and a second location
       of 1 that names the vector's first packet. Line 0x6410 is never needed
     - ``line 0x006410 requested but never needed on the path``
     - passes
   * - ``named_vector_after_loop``
     - a location of 1 behind a loop packet names the body's first packet, an exception
       leads to 0x31000, and a second location of 1 names the vector's first packet. Line
       0x310 is never needed
     - ``line 0x000310 requested but never needed on the path``
     - passes
   * - ``named_vector_late_exception``
     - the shape of ``named_vector_packet`` with line 0x7000 cached by an earlier visit:
       a location of 1 names the first packet at the vector 0x701040, and the exception
       behind it is held back 200 cycles in the first pass. Line 0x7010 is never needed
     - ``line 0x007010 requested but never needed on the path``
     - passes
   * - ``named_other_at_sync``
     - a location of 1 right behind the sync that starts the tracking, in a line not
       cached, and behind it a type-7 word, an atoms packet of count 0, a loop packet of
       body length 0, a location of 0, an atoms packet, an indirect-target packet or a
       location of 3, each in a region of its own. The error mark alone, then the range
       after the next sync. Each next variant's sync comes without a location at a vector
       that waits for an atom (13 errors)
     - on ``44973fe`` ``.no_hang``, 0 of 28 record words, ``ERROR_COUNT`` 0; passes on
       ``388396f``
     - passes
   * - ``named_other_at_vector``
     - the same seven packets behind a location of 1 right behind an exception whose
       vector's line is not cached: a range of one packet, the error mark, then the next
       variant's sync, at 0x2000 in a line of its own. The vector's line may be requested
     - on ``44973fe`` ``.no_hang``, 2 of 24 record words; passes on ``388396f``
     - passes
   * - ``named_late_location``
     - a location of 1 right behind the atoms or target packet that the packet at 0xf0
       uses, 160 idle words late, names the next packet, which runs from a cached line
       into the next: atom 0, atom 1, an indirect target, and the named packet two, three
       and four instructions wide, each in a region of its own. Its second line is never
       needed
     - ``line 0x00a101 requested but never needed on the path``, and so 0x00a141,
       0x00a181, 0x00a1c1 and 0x00a201, on ``44973fe`` and on ``388396f``
     - passes
   * - ``named_late_location_pause``
     - the first region of ``named_late_location`` with the trace paused 200 cycles at the
       location in place of the idle words
     - ``line 0x00a101 requested but never needed on the path`` on ``44973fe`` and on
       ``388396f``
     - passes
   * - ``named_late_exception``
     - the five regions of ``named_late_location`` with the location of 1 right behind the
       trace packet that the packet at 0xf0 uses, so that it is parsed just after that
       packet, and the 160 idle words between the location and the exception
     - ``line 0x00a101 requested but never needed on the path``, and so 0x00a141,
       0x00a181, 0x00a1c1 and 0x00a201, on ``44973fe`` and on ``388396f``
     - passes
   * - ``named_late_exception_pause``
     - the first region of ``named_late_exception`` with the trace paused 200 cycles
       between the location and the exception
     - ``line 0x00a101 requested but never needed on the path`` on ``44973fe`` and on
       ``388396f``
     - passes
   * - ``named_other_after_loop``
     - a location of 1 behind a loop packet switches to the exception's vector at the
       SPLOOP packet, with the exception used early, and a second location of 1 names the
       vector's first packet with a word of type 7 behind it: the loop range, the error
       mark alone, then the range after the next sync (two passes)
     - on ``44973fe`` ``.no_hang``, 2 of 12 record words; passes on ``388396f``
     - passes

Some placements did not show the faults on the frozen RTL and were changed. The loops of
``loop_body_line_end`` start a whole number of reads before their line's end, since bodies
of 5, 7 and 14 packets whose reads ran over the line's end requested nothing. In
``replace_after_stall`` the stream starts off the read grid (at 0x8045C4), so the read
that holds the named packet runs over the line's end. With the start at 0x8045C0 no extra
line was requested in 36 variants of named packet, width, trace gap and location, and none
either with the location counted from the sync at four starts off the grid. Seeds 2 and 4
of the random scenario passed and are not kept.

With the first twelve of these cases added, the other twelve runs gave the same checks and
figures on the frozen RTL as before. The hand-listed ranges were seen to stop the
generator with one reason altered (``indirect`` for the first range of ``loc_names_target``), and so was a
packet count three short in ``stale_entry_wide_target``.

The pause of ``named_vector_late_exception`` starts when the trace reaches the exception,
while the tracking still waits for the two fills of the earlier visit. With pauses of 60
and 80 cycles the exception came before the request and the case passed on ``388396f``.
From 85 cycles on, line 0x7010 is requested there, and the case keeps 200. For the
six cases added last, a range one instruction longer, an altered reason, a start one
instruction later and the named packet listed as run each stopped the generator, and so
did a pause without a marked trace word.

``named_late_location`` and its pause case need the location to come late. With 56 idle words (about 60 cycles)
in place of 160, or a pause of 60 or 80 cycles, the location of ``named_late_location``
arrived while the tracking still waited for the earlier visit's fills, and the case
passed on ``44973fe``. With the trace sent whole, none of its five regions requested the
named line on ``44973fe`` or ``388396f``, at an ingest depth of 32 or 16, so no case sends
it whole. Each of the seven packets of ``named_other_at_sync`` alone, behind the sync that
starts the tracking after the resync, after a join and behind a vector, hung on
``44973fe`` and passed on ``388396f``. Whether the block reads the named packet before it
finds the unexpected packet is free, and the model allows that packet's lines. With the
model's lines from before that rule, this RTL fails ``named_other_at_vector`` on ``line
0x006500 requested but never needed on the path``.

Rate rings
----------

These cases run one ring of code many times on cached lines, with no backpressure and the
trace ahead of the tracking. None of them holds a row of the specification's cost table,
so each must decode one execute packet per core cycle. The sync packet starts the ring,
which runs twelve turns, and a location ends the tracking inside the thirteenth. The rate
window runs from the record that ends the first turn, which fills the lines, to the one
that ends the twelfth, so it covers eleven whole turns on hits. The generator builds them
with ``run_ring``, and the last three draw their rings from a seed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - What it does
   * - ``rate_h_delay_branches``
     - nine packets a turn in three lines. A packet of ``B`` and ``NOP 4`` is followed by
       a packet of ``B`` and ``NOP 3``, which issues in the first branch's delay slots
       and is cut at its effect. Each target starts with a one-instruction packet and
       then NOP packets of 2 to 5 cycles, and the last one branches back. The trace is
       the sync packet and one far location, so no trace packet is used in the window
   * - ``rate_i_target_chain``
     - six one-instruction branches to T0 to T5, where each Tk is a one-instruction
       branch to T(k+6 mod 12) at offset 0x40 of a line of its own. From the seventh
       cycle on, one branch issues and one takes effect in every cycle. Every range is
       one packet, so the ring is left by an atoms packet in place of the exception
       behind the final location, which writes only the error mark
   * - ``rate_j_location_4``, ``rate_j_location_6``, ``rate_j_location_7``
     - twelve ordinary packets, a predicated indirect branch that takes its atom and
       target together, and five one-instruction delay slots. A location and an
       exception back to the start end every turn. The location of 4 names a delay slot,
       the location of 6 names the branch's target, and in the third case the first
       delay slot holds a direct branch whose target the location of 7 names. Both of
       those branches are dropped (interface document, Execution order, rule 6)
   * - ``rate_ring_a``, ``rate_ring_b``, ``rate_ring_c``
     - random rings of 8, 10 and 12 branches, each target in a line of its own. Branches
       issue in the delay slots of earlier ones, NOP packets last 2 to 5 cycles, and a
       branch with ``NOP 5`` closes the turn once no branch is in flight

The table gives each window's cycles on the frozen RTL (``30cbbf7``), on the RTL with the
decoder's fault mends and the reset changes but without the three decode-rate changes
(``300b611``), and on the RTL of this release. Reading the vector first where the location
names the packet at which the oldest branch takes effect takes ``rate_j_location_6`` to
1.0. Reading the second target ahead while the decoder waits for the buffer's first read
of the oldest one takes ``rate_i_target_chain`` from 198 to 133 cycles, and the last lost
cycle there has another cause. Taking the vector at the first switch where the location
names the second branch's target, with the vector read ahead, takes ``rate_j_location_7``
to 1.0 (219 cycles without the read ahead).

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Case
     - Packets
     - Cycles, ``30cbbf7``
     - Cycles, ``300b611``
     - Cycles, this RTL
   * - ``rate_h_delay_branches``
     - 99
     - 121
     - 121
     - 121
   * - ``rate_i_target_chain``
     - 132
     - 198
     - 198
     - 133
   * - ``rate_j_location_4``
     - 176
     - 187
     - 187
     - 187
   * - ``rate_j_location_6``
     - 198
     - 220
     - 220
     - 198
   * - ``rate_j_location_7``
     - 209
     - 230
     - 230
     - 209
   * - ``rate_ring_a``
     - 242
     - 267
     - 265
     - 265
   * - ``rate_ring_b``
     - 330
     - 376
     - 363
     - 363
   * - ``rate_ring_c``
     - 352
     - 409
     - 396
     - 386

Results on the current RTL
--------------------------

The runs other than ``tracking`` and ``rate_rows`` take about 4.5 s together in
Verilator, after a build of five to thirty minutes with ``-j 2``, depending on the
machine's load. The ``loops`` run takes about 1.6 s and ``reset_min`` about 1.4 s, the
others well under a second. ``tracking``, ``rate_rows`` and ``rate_cases`` have been run
only in a build without optimization, where each takes a few seconds. Before the cases
for the revised fetch path were added, the twelve first runs were also run in the
simulator with the same results; the cases added since have been run in Verilator only.
The figures below are those of the RTL of this release, from a build without
optimization, with the random run at seeds 1 to 60. Those of the RTL frozen at
``30cbbf7``, of sign-off run ``signoff-20`` (RTL of ``20b34ca``), of the frozen RTL of
``7e9809f`` and, for ``dense``, of the frozen RTL of ``e98548f`` are given beside them
where they differ.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Result
     - Failing checks
   * - workload, review_b, protocol (with tracking), errors, registers, stress, reset_core,
       reset_trace, reset_min, random
     - pass
     - none. The workload decodes 2,203 packets in 2,203 cycles (1.000) with ``LAT_MAX``
       13, ``loop_exception`` reads 10, and ``m2`` (62 packets in 62 cycles), ``m4``
       (56 packets in 56 cycles) and ``second_branch`` (80 in 80) run at 1.0. On
       ``7e9809f`` the worst recovery on hits was 76 cycles in ``errors_a``, 103 in
       ``errors_b`` and 33 in ``error_recovery``
   * - review_a
     - fail
     - the rate of ``r4_branch_chains`` (134 packets in 142 cycles, 8 over, all 8 placed
       on branches whose own packet lasts six cycles or more). ``r11_jump_chains`` (754 in 754; 754 in 758 on ``20b34ca`` and 754 in 850 on
       ``7e9809f``), ``r15_nop_delay_slots`` (282 in 282; 282 in 284 and 282 in 286),
       ``first_slot_delay`` (106 in 106; 106 in
       114), ``r11_nop_chains`` (290 in 290; 290 in 320), ``return_delay_branch`` (220 in 220),
       ``delay_slot_reads`` (154 in 154) and ``r13_long_runs`` (500 in 500, with
       ``LAT_MAX`` 10) run at 1.0, and ``r12_fill_last_packet`` and ``far_banks`` pass
   * - loops
     - fail
     - the rate of ``dense`` (6,003 in 6,061, 58 over, 17 of them placed on the cost
       table's rows; 6,003 in 6,068 on ``30cbbf7``, 6,003 in 6,111 on ``e98548f`` and
       6,003 in 6,119 on ``7e9809f``), with ``LAT_MAX`` 14
   * - review_a: rate_rows
     - fail
     - the rates of 19 of its 27 cases, as listed under Rate rows. Every record and
       counter check passes
   * - review_a: rate_cases
     - fail
     - the rates of 6 of its 8 cases (``rate_h_delay_branches``,
       ``rate_i_target_chain``, ``rate_j_location_4`` and the three random rings), as
       listed under Rate rings. ``rate_j_location_6`` and ``rate_j_location_7`` run at
       1.0, and every record and counter check passes

Sign-off's coverage and mutants checks need every run to pass, so they give no figure
while ``loops`` fails. The decode-rate changes after ``7e9809f`` took these
causes out, each found from a per-cycle log of decode and fetch, and each named in its
commit message:

- A sequential read that the delay slots need now goes ahead of the target buffer's second
  read (``first_slot_delay`` on a trial case of one such branch), and only the buffer's
  first read may then replace the target waiting beside the buffer (``first_slot_delay``
  itself, which the first change had taken from 114 to 118 cycles).
- A chain's next target is read ahead also while the buffer's second read stands in the
  fetch register, and while a location is active whose named packet is eight or more
  packets away (``r11_jump_chains``, whose trace holds a location of 1,133 packets).
- The target of a branch in the last slot of the buffer's first read is fetched at the
  switch (``r11_nop_chains``, slot 7).
- A sequential read that lands as the sequential reads are stopped counts as one packet
  end when it brings eight instructions into an empty entry, so the target's read is no
  longer a cycle late (``r15_nop_delay_slots``, at the link with its branch in slot 6 and
  delay slots of ``NOP 4`` and a packet). Counting every read in flight in the same way
  had moved records of ``loops`` later, because a merge into a partial entry that the
  decoder waits on holds no packet end past the decoder.
- The early target of the buffer's first read is kept when that read lands in the cycle
  in which the target waiting beside the buffer is dropped because the buffer has taken
  it up. Both were dropped before, so the epilogue's branch back to the start of the next
  pass had no recorded target and its switch restarted (``r11_jump_chains``, two cycles a
  pass).

After ``e98548f`` these changes were made for ``dense``, each decided from registers, the
window and the lookahead so that the placed setup slack stays at +0.05 ns or better:

- A branch at the decoder that takes effect at the next packet, with a location of 3
  behind it, has the vector read ahead into the queue entry that its switch hands to the
  buffer, where the vector used to replace the branch's target (6,111 to 6,095 cycles).
- A plain indirect branch first in the buffer's first read, which landed while the
  lookahead held the target of the branch in flight, has its target read at the switch
  of that branch instead of a cycle after it (6,095 to 6,089 cycles).
- The vector of a location of 1 to 3 behind an atoms or indirect-target packet is read
  early also while a branch is in flight, when the named packet comes before the
  branch's effect (6,089 to 6,081 cycles).
- A location of 1 or 2 right behind a branch's trace packet drops the branch, so its
  vector is read into the buffer when the pair of an indirect branch is taken, or kept
  there, in place of the branch's target (6,081 to 6,071 cycles).
- The vector of a location of 3 is read ahead as in the first change also behind the last
  branch in flight when that branch switches at the next packet (6,071 to 6,068 cycles).

The RTL of this release adds to the freeze at ``30cbbf7`` the decoder's fault mends, the
reset crossing changes and three decode-rate changes (specification, introduction).
Against the frozen RTL, the only RATE lines of the named runs that move are those of
``dense`` (6,068 to 6,061 cycles, with ``LAT_MAX`` 16 to 14) and of the rate rings (see
Rate rings), and the workload's figures stay at 1.000 and 13 cycles. Counting a full
read ahead at a chain's switch as the buffer's first read took ``dense`` from 6,068 to
6,057 cycles on its own. The twenty-five decoder fault cases pass, and so does the random run
at seeds 1 to 60.

What is left:

- ``dense``: the model places 17 of the second run's 58 extra cycles on rows of the
  specification's cost table (see Decode costs), and 41 on no row. Twelve
  locations of 1 to 3 stand right behind an atoms packet and an indirect-target packet
  there, but only six of them follow a predicated indirect branch that takes both packets
  in one cycle, which is the pattern of the table's row. In the other six an earlier
  branch used the last atom, and no row covers them. A study of the
  frozen RTL's 116 lost cycles put 22 on sequential reads that lose their slot to the
  target buffer, 20 on chains whose next target comes late, 20 on a vector read early that
  evicts a branch's target, 17 on vectors read only at their switch, 14 on locations of 1
  behind atoms while a branch is in flight, 8 on the specification's replacement cycle and
  the rest on smaller classes. Two further changes gained 5 and 9 cycles on ``dense`` but
  moved other records later, so they were not kept. Five more after ``e98548f`` took the
  second run to 6,075 cycles, still 55 over, and are not in the RTL either, since they cost
  routed setup and moved some records of random runs later (run record on sign-off
  closure). The changes listed above take up their causes again with decisions that do
  not wait for the boundary finder or the read data. The 65 cycles that the second run
  lost on the frozen RTL are put in classes below. Three more changes were placed and not kept: a full read ahead of the second of two
  chained targets counted as the buffer's first read (4 cycles, placed at -0.109 ns),
  the next target taken at a switch when the NOPs of the first two packets at the
  target bring its branch forward (3 cycles, -0.117 ns), and the vector read ahead while
  the buffer's first read of the branch's target is still in the fetch register
  (2 cycles, -0.055 ns). The placed slack moves by up to 0.3 ns between such small
  changes, because synthesis rebuilds the path from the bank read data to
  ``fetch_addr`` each time, so every change was placed as it stands.

A per-cycle log of decode and fetch, printed from a scratch copy of the frozen RTL, puts
the 65 cycles that the second run of ``dense`` lost there in the classes below. A lost cycle is
one in which no execute packet reaches the commit tracker, and it is counted at the
decoder two cycles earlier. The third column gives what two later changes left of each
class, and the last the row of the specification's cost table that covers it. Twelve of
the 65 cycles fall on the table's rows, on which the model places 17, and no lost cycle
fell on a pattern that a row describes and the model leaves out.

.. list-table::
   :header-rows: 1
   :widths: 58 10 12 20

   * - Class
     - ``30cbbf7``
     - ``ed060c8``
     - Row
   * - replacement cycle of a location of 1 behind an atoms or indirect-target packet
     - 5
     - 5
     - second (5 placed)
   * - location of 1 to 3 right behind the atom and target of a predicated indirect
       branch taken in one cycle
     - 7
     - 8
     - third (12 placed)
   * - read ahead of a chain's second target read again, so the code at that target,
       or the next target of a longer chain, comes a cycle late
     - 15
     - 3
     - none
   * - target of a predicated indirect branch recorded one packet before the branch is
       decoded, with a NOP of five behind it, so it is read at the switch
     - 5
     - 2
     - none
   * - vector of a location of 3 read early over a target still in the fetch register,
       so the switch to that target restarts
     - 2
     - 0
     - none
   * - target of an indirect branch decoded at the switch of the last branch in flight,
       read ahead of the sequential read that the code at the switch needs next
     - 4
     - 4
     - none
   * - vector of a location of 2 behind an indirect-target packet not yet in the ingest
       FIFO when it should be read, so the switch restarts
     - 4
     - 4
     - none
   * - vector read as a location of 4 is taken, over the target of a branch that NOPs
       bring to its effect first, so the switch restarts
     - 2
     - 2
     - none
   * - NOPs that bring a branch's effect forward past the cycle its target is read for
     - 4
     - 4
     - none
   * - location at the lookahead holding back a chain's read ahead, and the stalls behind
       it
     - 5
     - 5
     - none
   * - sequential reads that lose their slot to the buffer's first read or to a vector
       read early
     - 4
     - 4
     - none
   * - event not taken by the loop buffer while the commit tracker holds its input,
       because the formatter's write queue refuses a range (see below)
     - 3
     - 3
     - none
   * - others, one or two cycles each
     - 5
     - 5
     - none

``c52904c`` counts the read ahead of a chain's second target as the buffer's first read
also when no third target follows, with the read ahead's address compared in the fetch
register (6,068 to 6,057 cycles). Its RTL is in the RTL of this release (``147ec33``).
``ed060c8`` records the indirect target of the first branch of the queue entry behind an
empty decode window a cycle earlier (6,057 to 6,052 cycles), and it is kept in the
history and not built. Together the two kept records word for word in every run and
random seeds 1 to 40, and only records of ``loops`` came earlier. Both placed within
budget, but the routed layout of the pair missed setup by 0.369 ns after the ECO, and
the pair moved sign-off's mutant draw to a new survivor (run record on sign-off closure,
The rate of dense after the freeze). Three more changes were placed and not kept. Recording
the target of an indirect branch decoded at the switch of the last branch in flight
instead of reading it at once gained 5 cycles but placed at -0.010 ns alone and -0.059
and -0.172 ns with the second change, and its decision comes from the boundary finder.
Holding a chain's read ahead back only for a location that can switch before the second
branch placed at -0.207, -1.094 and -0.153 ns in three forms, so its gain was not
measured.

The three cycles of the loop buffer's class come from the formatter. When a range closes
a run of repeats, the formatter queues two words in one cycle (the repeat mark and a short
record), and its three-word write queue then refuses the next range for a cycle, so the
commit tracker holds its input and the loop buffer cannot take the decoder's event. A
per-cycle log of ``dense`` shows six such refusals in the second run, three of which cost
a cycle. A scratch copy of the formatter with a four-word queue, which takes a range
while it holds two words or fewer, was run through every run of the bench. The second run
of ``dense`` then took 6,065 cycles, every record list matched, and every other window and
``LAT_MAX`` were unchanged. Synthesis of that copy put the formatter's worst path at
-2.62 ns against synthesis's tighter constraints (+0.02 ns before), through the range's
offset subtraction and the wider write select, and it was not placed. Since the window
would still fail, the change is not in the RTL.

Every record list matches the model word for word, the error cases included.

Each check added with these cases was seen to fail on a bad input, run with
``+test=case`` from a scratch folder that holds an altered copy of the case:

- The records of every new case and of ``dense``, with one expected word altered.
- ``no_hang`` of ``r12_fill_last_packet``, with one expected word added at the end.
- The fill responder and ``miss_lines``, with line 0x502 taken out of the lines of
  ``r12_fill_last_packet``, so its request counts as one for nothing.
- The rate of ``r13_long_runs``, with the window's bound one cycle lower. The other new
  windows failed on the RTL itself.
- ``LAT_MAX`` against 20 and 18 in ``r13_long_runs``, and the rate, in a scratch build
  whose limits are 5 cycles and whose rate bound is one cycle tighter.
- The recovery bound, with the sync packet of one restart of ``error_recovery`` moved
  128 trace words earlier (159 cycles against 104), and in all three cases with the
  limit at 24.

``loop_exception`` used to exceed the latency limit. Its location names a packet 37
packets into the loop buffer's replay, and the decoder read the exception packet when it
decoded the body's last packet, so the record could leave only after the 37 replays
(``LAT_MAX`` 44 or 45). ``dense`` showed the same with exceptions that fell inside loops
(``LAT_MAX`` 31 in its second run), so its exceptions are kept clear of loops and the case
is left to ``loop_exception``. The decoder now reads no trace packet while more than four
replays are left, so the exception is read four replays before its replacement and
``LAT_MAX`` reads 10.

The registers run used to fail in the simulator alone, where ``invalidate_in_fill`` saw
line 0x13 requested twice at 24,221 ns. The testbench read the line being filled from
the fill responder's ``fill_line`` right after the edge at which the responder writes
it. The simulator ran the test first and so took line 0x13 of the previous case as the
line that stays valid, and the first real request for 0x13 was then counted as a second
one. The line actually being filled (0x12) was not requested again, as the interface
document's section on where requests meet requires. The testbench now reads the line
from ``miss_line`` while the request is offered, before that edge.

Coverage
--------

Sign-off's coverage check builds the testbench with Verilator's line coverage, runs all
twelve runs and counts lines and branches over them together (both arms of every ``if``
and ``?:``, and every case item), with a module's instances counted once. Each must
reach 90%. The check needs every run to pass, so while the decode-rate runs fail it
stops at the first of them with an error and gives no figure.

We therefore measured it on a copy of the project whose design lists only the eight
runs that pass. The four failing runs were then run with coverage by hand and counted
the same way. They add one branch before the corner cases (the six-cycle limit on the
elapsed cycles, from ``r2`` and ``r4``) and nothing after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Eight passing runs
     - Lines
     - Branches
   * - before the corner cases
     - 98.7% (1,275 of 1,292)
     - 96.7% (521 of 539)
   * - with them
     - 99.5% (1,286 of 1,292)
     - 99.1% (534 of 539)

The cases added later for the mutants check (below) leave both figures where they are,
measured again on the same copy.

Six places stay uncovered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Why
   * - ``trd_formatter``, repeat count at its limit
     - needs 2\ :sup:`27` − 1 repeats of one range in a row, about 134 million ranges
   * - ``trd_formatter``, age saturated at the first refusal
     - needs a range refused for the first time exactly 255 cycles after its packet's
       first read, which no case can place to the cycle
   * - ``trd_ingest``, idle word at the lookahead and at the retire parser
     - the write side drops every idle word that is not a second word, so neither
       parser meets one
   * - ``trd_commit``, a sync that finds no open range
     - only a location that names the first packet of a range gets there, and the
       interface gives no record for the empty range it would end
   * - ``trd_decoder``, a chain in the sequential stream's fetch select
     - since ``7e9809f`` the fetch address's next value is written as separate selects,
       and that one repeats the chain's priority for a sequential read. No run makes a
       chain in a cycle that reads the sequential stream; the twelve runs gave the same
       records on the same cycles before and after the change. It is one of the six
       branches that sign-off lists as uncovered in run ``signoff-16`` (99.1% of
       branches)

No input reaches the two idle-word skips or the sync without an open range. These three
are proposed as exclusions, with their reasons, in
``signoff/coverage_exclusions.toml.txt``. With them the copy measures 100% of lines and
99.6% of branches.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic,
and needs 26 and 14 of them caught. A mutant is caught when some run fails or hangs. Like
the coverage check it needs every run to pass first, so we measure it on a copy of the
project whose design lists only the runs that pass, for the default draw and for
``--seed 2``. The first rounds used the eight runs that passed then. At ``56d91e8``
``review_a`` and ``review_b`` pass as well, so the latest rounds use ten runs and leave out
only ``workload`` and ``protocol``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 15 15

   * - Draw
     - Testbench
     - Runs
     - All
     - Control
   * - default
     - before the corner cases
     - eight
     - 17 of 30
     - 13 of 20
   * - default
     - with the corner cases
     - eight
     - 21 of 30
     - 14 of 20
   * - default
     - with the corner cases, again at ``56d91e8``
     - eight
     - 19 of 30
     - 13 of 20
   * - default
     - with the corner cases
     - ten
     - 21 of 30
     - 14 of 20
   * - default
     - with steady reads, latency budget and floor
     - ten
     - 22 of 30
     - 14 of 20
   * - default
     - with steady reads, latency budget and floor, on the RTL of ``a08fe98``
       (sign-off run ``signoff-12``)
     - twelve
     - 20 of 30
     - 15 of 20
   * - default
     - with ``return_delay_branch``, on the RTL of ``d443d35`` (sign-off's own check)
     - twelve
     - 21 of 30
     - 16 of 20
   * - default
     - with ``second_branch`` and ``delay_slot_reads`` alone, same RTL (sign-off's mutants
       check alone)
     - twelve
     - 23 of 30
     - 15 of 20
   * - default
     - with all three new cases, on the RTL of ``a08fe98`` (sign-off run ``signoff-14`` at
       ``2b106cb``)
     - twelve
     - 24 of 30
     - 16 of 20
   * - default
     - the same, on the RTL of ``7e9809f`` (sign-off run ``signoff-16`` at ``ce65550``),
       whose decoder change moved no mutant of the draw
     - twelve
     - 24 of 30
     - 16 of 20
   * - default
     - the same, on the frozen RTL of ``30cbbf7`` (scratch copy of ``7d7b246`` without
       ``loops``)
     - eleven
     - 23 of 30
     - 16 of 20
   * - default
     - the same, with ``loops`` run by hand on each survivor
     - twelve
     - 24 of 30
     - 16 of 20
   * - default
     - with ``far_banks``, same RTL (scratch copy of the testbench of ``7eef7c5`` without ``loops``)
     - eleven
     - 24 of 30
     - 16 of 20
   * - default
     - the same, with ``loops`` run by hand on each survivor
     - twelve
     - 25 of 30
     - 16 of 20
   * - ``--seed 2``
     - before the corner cases
     - eight
     - 20 of 30
     - 11 of 20
   * - ``--seed 2``
     - with the corner cases
     - eight
     - 24 of 30
     - 17 of 20
   * - ``--seed 2``
     - with the corner cases, again at ``56d91e8``
     - eight
     - 23 of 30
     - 16 of 20
   * - ``--seed 2``
     - with the corner cases
     - ten
     - 26 of 30
     - 17 of 20
   * - ``--seed 2``
     - with steady reads, latency budget and floor
     - ten
     - 27 of 30
     - 18 of 20

Measured again on the eight runs at ``56d91e8``, the same testbench gives two and one
fewer in the default draw and one fewer of each with ``--seed 2`` than first recorded. We
did not find what changed.

``--seed 2`` meets both bars with the ten runs. The default draw meets the control bar
and stays at 22 of 30. Of its eight survivors, four change no port, two
(``slot_weight`` and ``next_line_used``) showed no difference at any port in any run, one
(``late_stops``) lengthens the rate window of ``workload``, and one (``seq_wanted``) that
of ``dense``, which is not checked. Even with ``workload`` passing, it would reach 23.

Sign-off itself could run the check once every run passed, on the RTL of ``a08fe98``. Its
default draw caught 20 of 30 and 15 of 20 in control logic. The RTL changes moved the
draw: besides four that change no port and ``slot_weight``, ``next_line_used`` and
``seq_wanted`` as above, three survivors now sit in logic that the last two decode-rate changes added: the m4
fix's ``second_jump`` and ``first_mark``, which only the protocol run reaches, and
``head_switch`` (through ``flight_switch``), the read ahead of a sync behind a location of
3 that ``4fc56c6`` added for the workload.

The decoder read cases answer three of these (``second_jump``, ``first_mark`` and
``slot_weight``), and ``return_delay_branch`` answers ``seq_wanted``. Each group alone
raised sign-off's default draw, to 23 and 21 of 30 (the rows above), and together, in
sign-off run ``signoff-14``, they catch 24 of 30 and 16 of 20 in control logic. The six
survivors are the four that change no port, ``next_line_used``, which no read can reach,
and ``head_switch``, which only makes a read earlier (see the survivor table below). We
found no case that catches any of these six, so the default draw stays two short of its
bar of 26.

Survivors on the frozen RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bank-slice decoder (RTL frozen at ``30cbbf7``) moved the draw again. Sign-off's
mutants check was run on a scratch copy of ``7d7b246`` whose design leaves ``loops`` out,
and caught 23 of 30 and 16 of 20 in control logic. Sign-off's own mutant testbench was then
run by hand with ``+test=loops`` for each of the eleven survivors. It catches 16 in
``turnover`` (an error mark in place of record word 112, then the watchdog), and every other
survivor fails ``loops`` only on the rate window of ``dense`` as the RTL does, so the draw
reads 24 of 30 and 16 of 20 with ``loops``. With ``far_banks`` in ``review_a`` the same
scratch run of sign-off's check catches 24 of 30 (mutant 20 in ``review_a``) and 16 of 20,
so the draw reads 25 of 30 with ``loops``. With ``reset_min_trace_phase`` in ``reset_min``
as well, the same scratch run (checkout of ``70b2d81``) catches 25 of 30 (mutant 12 in
``reset_min``) and 16 of 20, so the draw reads 26 of 30 and 16 of 20 with ``loops``, which
meets both bars. Sign-off gives that figure only once ``loops`` passes. The table gives
each survivor's outcome.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Outcome
   * - 0
     - ``rtl/trd_decoder.sv:2474``, ``flight_remaining`` never reset
     - survives. The decoder miter proves that it changes no output, on the decoder of
       ``61afe23`` and again on this RTL in 81 s (see Mutant proofs below)
   * - 12
     - ``rtl/reset_sync.sv:12``, first stage of the ingest write-side reset synchronizer
       never reset
     - caught by ``reset_min_trace_phase`` in ``reset_min``. It moves the rise of
       ``trace_ready`` one TRC_CLK edge earlier at release phases where the write side
       comes last, before the sixth edge that the interface document gives (survivor 11
       under Mutant proofs)
   * - 15
     - ``rtl/clock_gate.sv:9``, the ingest gate's test pin inverted
     - survives in sign-off. It changes only power at the ports, and ``make bench-gate``
       catches it in the ingest gate's unit testbench (survivor 14 under Mutant proofs)
   * - 16
     - ``rtl/trd_decoder.sv:2250``, ``entry_sploop[26]`` stuck at 0
     - caught by ``turnover`` in ``loops``, which the scratch copy left out
   * - 20
     - ``rtl/trd_decoder.sv:256``, bit 6 of ``upper_this_up`` inverted in the upper select
       of bank slice 5
     - caught by ``far_banks`` in ``review_a`` (see below)
   * - 22
     - ``rtl/trd_image_cache.sv:94``, ``start_slot != 3'd0`` stuck at 1 in
       ``next_line_used``
     - survives, since no reachable input changes a port (see below)
   * - 28
     - ``rtl/trd_decoder.sv:1403``, ``flight_switch`` stuck at 1 in ``head_switch``
     - survives. It only makes records leave earlier, which no document forbids (see
       below)
   * - 94, 99, 101, 106
     - control draw: ``after_region``, ``seq_stop_last_q``, ``branch_taken`` and
       ``ahb_hrdata``
     - not studied here

Mutant 20 flips bit 6 of the upper part of a direct target (address bit 30) when the
branch stands in bank 5, the read starts at slot 5 or before in the same fetch packet,
and the target lies in the next 16 MB above the branch. The interface document fixes the
target (section Program image and instructions), so the branch goes to a wrong address.
No case had a branch in slot 5 cross the 16 MB line upwards: ``far_after_repeat`` crosses
it from slot 6. ``far_banks`` crosses it from every slot, in both selects and both ways.
The testbench was built on a copy of the decoder with the one edit, in the build folder.
There ``review_a`` fails in ``far_banks`` alone: the block requests line 0x410005, which
is off the path, writes a long record for 0x41000514 in place of record word 23 and hangs
after 25 of the 66 words. The other runs give the results of the RTL, and on the RTL
``far_banks`` passes.

Mutant 22 lets a read from slot 0 of a line's last fetch packet go ahead on the next line
alone when the line is missing. The decoder asks for the next line only for the read of a
queue entry whose waiting packet runs past the line, and that read starts where the entry
starts. An entry that starts at slot 0 of a last fetch packet ends in the same line, so
the request never comes with that address. Over the twelve runs, with sign-off's mutant
testbench and ``+show_records``, the mutant gives the same record words on the same cycles
and the same ``LAT_MAX`` as the RTL, as the trial case of the earlier draw did.

Mutant 28 reads the vector of a location of 3 into the target buffer, and reads the
exception or sync at the FIFO head, as soon as the location is taken, not only when a
branch switches in the same cycle. The condition needs the lookahead's second word still
empty, which follows two packets taken in one cycle. A branch in flight, or one in the
packet taken with the location, then either switches at that packet or is dropped by the
location, or it would end an empty range, for which no record is defined. The buffer
therefore holds no target that a later packet needs. The twelve runs give the same record
words on the same cycles and the same ``LAT_MAX`` with it. Two trial cases gave the same
words with it and records up to 16 cycles earlier, and none later:

- eight locations of 3, each right behind a location of 1 or 2 with its exception, or
  behind a predicated indirect branch taken with its target (hit passes in 516 cycles
  against 532),
- six locations of 3 right behind a location of 1 or 2 with its exception, where the
  vector's first packet holds a direct branch and a NOP of 6 or 7, so the branch takes
  effect right after the packet that is taken with the location (458 cycles against
  470).

Records that leave earlier break no rule of the documents, so no check is added and the
trial cases were not kept. Both also show the RTL over their windows, beyond even the
508 and 458 cycles that their packets and the model's cost-table cycles come to, so the
rate of this pattern is a further miss of the kind listed for ``dense``.

A sign-off mutant changes one copy of an unrolled loop, so each case has to reach the very
bank or slot that the mutant sits in. ``second_jump`` acts only for bank 1, ``first_mark``
only for the second slot of the decode window, and ``slot_weight`` only for the third slot
of the fourth queued entry.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Mutant
     - Seen
   * - ``second_branch`` (protocol)
     - ``second_jump``: a direct branch in bank 1 taken for the read's second branch
       when two branches stand ahead of it
     - the read that starts in slot 6 keeps a target made of the second and third
       branches' targets together, so the buffer fetches a wrong target and the switch
       reads again. The passes take 84 cycles for 80 packets instead of 80
   * - ``second_branch`` (protocol)
     - ``first_mark``: the branch in the second slot of the window marked as first only
       when the first slot holds a branch too
     - the predicated branch in the second slot is not seen as the first branch ahead,
       so the second target is fetched only when its branch is decoded. The passes take
       88 cycles for 80 packets
   * - ``delay_slot_reads`` (review_a)
     - ``slot_weight``: a packet that goes on through the third slot of the fourth queued
       entry counted as ending there
     - the queue seems to hold one cycle more than it does, so the sequential reads stop
       one read early and the last delay slot comes late. The passes take 162 cycles for
       154 packets instead of 154

``turnover`` catches the decoder entry mutants, whose fields in the kept slots (a SPLOOP or
indirect flag, a target bit) go wrong only when the first line is gone at the second
read. ``dense`` catches a shift of the targets in flight, and ``loop_bodies`` catches a
wrong length in the eighth body entry (no random case had a body of eight) and a SPLOOP
flag lost while the decoder holds it.

The checks added last catch these.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Check
     - Mutant
     - Seen
   * - steady reads (registers run)
     - ``status_held_q`` bit 9 of ``MISS_COUNT`` inverted (default draw)
     - the held copy flips every core cycle while it waits, and HCLK takes it inverted at
       one phase of the handshake. The 50th read of ``MISS_COUNT`` returns 0x209 instead of
       0x009
   * - latency budget of 18 (``dense``)
     - ``flight_stamp`` bit 2 of the second branch in flight inverted (``--seed 2``)
     - ``LAT_MAX`` of the second run of ``dense`` is 20 instead of 16, within the
       interface's limit but over the budget
   * - latency floor of 9 (every case)
     - ``la_replace`` inverted in ``vector_read`` (``--seed 2``)
     - the exception or sync is stamped when it is taken, not when it is read ahead.
       ``LAT_MAX`` drops from 10 to 7 in ``e1``, ``e2``, ``e3``, ``error_in_repeat``,
       ``long_nops`` and ``r1_line_end``, and to 8 in ``far_after_repeat`` (from 11),
       ``top_of_memory`` and ``s1_exception_60``
   * - ``trace_ready`` low for five TRC_CLK cycles after a release, and the release of
       ``reset_min_trace_phase``
     - survivor 12 of the bank-slice draw, the first stage of the ingest write-side
       reset synchronizer never reset, on a copy of the RTL with that one flop's reset
       taken out
     - ``reset_min`` fails in ``reset_min_trace_phase`` alone, with ``trace_ready`` high
       at the fifth TRC_CLK edge and one record word wrong after it. ``reset_core`` and
       ``reset_trace`` pass, since none of their releases falls where the write side
       comes last
   * - ports low for four cycles after a release (reset runs)
     - none drawn. Seen on a copy of the RTL whose reset synchronizers pass the reset
       straight through
     - ``reset_core`` and ``reset_trace`` fail with ``trace_ready`` high within four
       TRC_CLK cycles of the release, at every reset of the run
   * - rate of ``return_delay_branch`` (review_a run)
     - ``seq_wanted`` stuck at 1 in ``want_load`` (default draw), and the test for a target
       already in the queue inverted in ``want_flight`` (control draw)
     - with ``seq_wanted`` the predicated branch's target is read only once its switch is
       close, and each round loses a cycle (220 packets in 236 cycles). With
       ``want_flight`` they take 284 cycles

To see what each survivor changes, every one was run through all twelve runs with the
record words, their cycles, the line requests and their cycles and ``LAT_MAX`` printed, and
compared with the run without a mutant. The survivors of the latest rounds fall into these
groups.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - What it changes at the ports
   * - ``want_vector_switch``, ``seq_late``, ``late_stops`` (default draw)
     - only the time of reads changes and the records stay right. They lengthen the rate
       window of ``m3`` (``protocol``) or of ``workload`` by 1 to 8 cycles, so they are
       caught once those runs pass
   * - ``tb_guess``
     - it lengthens the second run of ``dense`` by 2 cycles and moves words in first
       passes, where the lines miss and no rate is checked. ``return_delay_branch`` runs
       at 1.0 with it. The rate window of ``dense`` fails without the mutant as well,
       since its second run, on hits, took 6,119 cycles for its 6,003 packets (0.981) on
       the RTL of ``7e9809f`` (6,111 on ``20b34ca``).
       Its first run, with the misses, takes 8,532 cycles for 5,997 packets (0.703)
   * - ``seq_stop_last``, ``late_stops`` (``--seed 2``), ``use_sploop`` (``far_open``)
     - nothing in any of the twelve runs: the records, their cycles, the requests and
       ``LAT_MAX`` are all the same. They change which reads and early targets are made,
       and the decoder reads again in time
   * - ``head_switch`` (``flight_switch`` stuck at 1)
     - the buffer goes to the vector of a location of 3 when the location is taken, not
       only at a branch's switch. That happens only right after two packets taken in
       one cycle, a location of 1 or 2 with its exception or a predicated indirect
       branch with its target. A branch in flight that does not take effect at that
       packet is dropped by the location, or would end an empty range, which has no
       defined record, so the early read is never wrong. It moves the vector read and
       the exception's first read a cycle earlier. A location of 3 right behind a
       location of 1 or 2 and its exception costs the RTL a cycle, which the
       specification's cost table lists after two packets taken in one cycle, and the mutant saves
       it (a trial case with four such pairs took 122 cycles for 108 packets against
       130). No rule of the documents makes the earlier read wrong, so no case catches
       it
   * - ``next_line_used`` true at slot 0
     - it acts only on a read that the decoder marks as needed for the next line. That
       mark comes when the packet that the decoder waits for runs past the line, and the
       read then starts where the packet's queue entry starts, so a read from slot 0 of a
       line's last fetch packet never carries it. A trial case put eight-instruction
       packets at slot 0 of a line's last fetch packet, with the next line off the path
       (in a branch's last delay slot, as a branch target one cycle before the next
       branch takes effect, and with a branch and a NOP 6 in the packet). With the mutant
       the records, their cycles and the requests were the same, so the case was not
       kept
   * - ``flight_remaining`` never reset
     - an entry is read only while its branch is in flight and is written when the
       branch enters, so no value from before a reset is used. The decoder miter proves
       that no output changes (see Mutant proofs below)
   * - ``read_inflight_q`` never reset
     - the flop is part of the formatter gate's enable, so the gate stays open in reset
       and the flop takes 0 at the first edge. A legal reset has at least four. When a
       buffer read was in flight at the reset, though, ``status_records`` stays high
       until that edge, and the edge puts the word read on ``rec_data`` while
       ``rec_valid`` is low, so the formatter miter refutes it. The port rule that holds
       ``rec_data`` through ``core_rst_n`` now catches it in ``reset_core`` and
       ``reset_min`` (see Checks for the refuted survivors)
   * - first stage of the ingest write-side reset synchronizer never reset
     - the write side is released one TRC_CLK edge early. That moves only the rise of
       ``trace_ready``, and only when the read side opens before the write side's second
       edge. Over 400 release phases at 14.99 ns, ``trace_ready`` rose at the sixth or
       seventh TRC_CLK edge after the release, and with the mutant at the fifth for 13 of
       them. A slower TRC_CLK lets the write side come last more often: at 30 ns the
       release always took six edges, and five with the mutant for 347 phases. Either
       reset alone and both together gave the same counts. The ingest miter refutes it
       with the early ``trace_ready``, as expected. The interface document (section
       Resets) now gives the earliest rise, the sixth edge, which follows from the two
       synchronizers in turn, and ``reset_min_trace_phase`` releases the reset at a
       phase where the write side comes last. The mutant fails there (see Survivors on
       the frozen RTL). The document now gives the latest rise as well, which the
       reset runs check at every release (see Runs)
   * - the ingest gate's test pin, the TRC_CLK mux select stuck at 0
     - an open gate changes only power, and ``test_mode`` is 0 in every run. The open
       ingest gate does change ``la_head_count`` and ``la_head_target`` while the ingest
       idles, when the decoder does not read them (see Mutant proofs below). The ingest
       gate's unit testbench catches the inverted test pin, outside sign-off
   * - the decoder gate's test pin or its enable stuck open
     - on the RTL of ``7e9809f`` the records and requests stay right, but after an error
       mark the next error mark of ``errors_a`` left 39 cycles earlier (cycle 1,587
       against 1,626), and ``errors_b`` moved by up to 75 cycles, since the closed gate
       delayed the recovery. The decoder gate now also opens for a packet at the
       lookahead while the decoder tracks (specification, Decoder clock gate), and the
       errors run gives exactly the record cycles of a gate held open, so the mutant
       now changes only power at the ports in every run
   * - ``ahb_hrdata`` loaded outside reads
     - it changes ``ahb_hrdata`` only outside a read's data phase, which the interface
       document does not define

Mutant proofs
-------------

Sign-off replaces a surviving mutant when its own proof shows that the mutant changes no
output, but that proof did not decide the four survivors above that change no port in
our runs. ``make mutant-proofs`` tries each of them with a miter of its unit: the unit as
written and a copy with the one mutation, on the same inputs, with every output compared
in every cycle. ``tests/formal/mutate.py`` writes the copy into the build folder and stops
when an edit no longer matches the RTL. The proofs run in SBY in prove mode with ABC's
PDR engine. A proof that has not finished after 10 minutes is stopped and counts as
undecided.

Both copies start from all zeros, which is sign-off's own start. The resets are free
inputs like all others, so a reset can come at any time, also while an unreset register
of the mutant holds something other than its reset value. A lost reset leaves the flop
its clock and its next value and takes away only the reset. The formatter and the ingest
are proved together with their clock gate and the core reset synchronizer in front of
them, as the top connects them, so that a gate that opens differently in the mutant is
seen. Their clocks are free inputs with any phase
between them (SBY's multiclock mode). The record buffer's SRAM is cut out: both copies
read the same free data, and the miter checks that they select, address and write the
buffer alike at every clock edge. ``test_mode`` is tied to 0 in both copies, so the
proofs hold in functional mode only, whereas sign-off's proof leaves it free. Reads past
the end of an array, which the RTL leaves undefined, give 0 in both copies.

The decoder has about 2,800 flip-flops, and a plain miter of two copies was not decided
in 10 minutes, neither by PDR nor by k-induction with z3. ``tests/formal/share_state.py``
therefore rewrites the flattened miter. Each flip-flop of the mutant keeps its value only
as a shadow, all logic reads the original's flip-flop instead, and an added assertion
requires every shadow to equal the original in every cycle. ``flight_remaining`` stays
apart, and its entries below ``flight_count`` are asserted equal. Up to the first cycle
in which a shadow differs, the rewritten miter runs exactly as the plain one, so a proof
of it holds for the plain miter. The two copies then share all logic that
``flight_remaining`` does not reach, and PDR proves it in a minute.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Survivor
     - Result
     - Run time
     - What the counterexample changes
   * - 0, ``flight_remaining`` never reset (decoder, at ``61afe23``)
     - proved
     - 57 s
     - nothing: no output of the decoder changes
   * - 6, ``read_inflight_q`` never reset (formatter)
     - refuted
     - 6 s
     - a read of the buffer is in flight when ``core_rst_n`` falls. The original clears
       the flop at once, and the mutant holds it until the first CORE_CLK edge, so
       ``status_records`` stays high in between. The core's copy of the status for the
       AHB side can take that value at the same edge. At that edge the mutant also puts
       the word that was in flight on ``rec_data``, where it stays after the release
       while ``rec_valid`` is low. The miter's cover of this is reached after the
       release at step 13 (``tests/formal/run_mutant_proofs.sh`` with ``covers``)
   * - 11, first stage of the ingest write-side reset synchronizer never reset (ingest)
     - refuted
     - 22 s
     - the write side is released at the first TRC_CLK edge after the release instead of
       the second, and ``trace_ready`` rises one edge earlier
   * - 14, ``scan_en`` inverted at the ingest gate, which is then always open (ingest)
     - refuted
     - 32 s
     - a trace word reaches the FIFO while the ingest is idle. With the gate open,
       ``head_count_q`` loads it at the next edge, so ``la_head_count`` changes while
       ``la_head_vector`` and ``la_valid`` are low
   * - 14, as the decoder reads the ingest (see below)
     - undecided
     - 600 s
     - none found. PDR stopped at the limit, on the plain miter and on one rewritten as
       for the decoder

The decoder survivor's result above is for the decoder as it was at ``61afe23``. On the
bank-slice decoder of the freeze (``30cbbf7``), where the same mutant is survivor 0 of the
new draw, ``make mutant-proofs`` proved it again, in 81 s, and the other proofs gave the
results above (three refuted, the decoder's view of the ingest gate undecided at 600 s).
Its generator reads the decoder's ports anew, and the mutation stops with an error if the
lines it changes are gone.

Survivor 11 changes ``trace_ready`` at some release phases only, which the proof finds at
once. No input rule of the interface document removes it, because it depends only on
the phase between the two clocks at the release. No input rule helps with survivor 6
either. The core reset synchronizer in the region already holds the formatter in reset
for at least two CORE_CLK edges, and the change starts at the assertion, so the interface
document's minimum reset length (section Resets) would not remove it.

Survivor 14 changes ``la_head_count`` and ``la_head_target`` only while
``la_head_vector`` is low, and the decoder reads them for nothing else (``ahead_head``,
``head_switch`` and the address of their read all need ``la_head_vector``). A second task
therefore compares the two only while ``la_head_vector`` is high. It also needs a rule
for its inputs: a use (``rt_event``) arrives only while the retire position is behind the
scan position, that is for a packet that was parsed and is not yet retired. Without the
rule, a use that arrives while the ingest idles is counted by the copy with the open gate
and not by the original, which then retires its next packet a use later. The rule comes
from the commit tracker, which counts uses only of packets it took. No document states
it, and sign-off's own analysis does not make it either, since sign-off proves the whole
block with the commit tracker inside. With both, PDR did not decide the proof in 10
minutes, on the plain miter or on one rewritten as for the decoder. k-induction with z3
on the rewritten miter failed its step from states with the FIFO pointers out of order,
and, once invariants of the pointers were added by hand, from states with more uses
than taken packets. Closing it needs those invariants, which hold in the ingest, and a
bound on the uses owed, which only the commit tracker gives.

Each miter must be seen to fail. ``make mutant-proofs-fail`` runs the same miters on three
mutants that the testbench catches, the ingest's in both forms, and passes only if each
proof fails with a trace.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Mutant caught by the testbench
     - Miter
     - Result
   * - control draw 95, the clear condition of ``flight_count`` stuck at 1
       (``reset_trace``)
     - decoder
     - refuted in 35 s at step 4: the mutant clears ``flight_count`` where the original
       keeps a branch in flight
   * - default draw 9, ``read_enable`` stuck at 0 at the record buffer (``reset_trace``)
     - formatter
     - refuted in 4 s at step 9: the mutant never selects the buffer's read port
   * - default draw 1, ``available >= 2`` inverted in ``load`` (``reset_trace``)
     - ingest
     - refuted in 27 s at step 18
   * - the same
     - ingest, as the decoder reads it
     - refuted in 28 s at step 18

``make mutant-proofs`` fails while any of its proofs is refuted or undecided, so it fails
now and lists survivors 6, 11 and 14 as misses, the last both refuted as it stands and
undecided as the decoder reads it.

Checks for the refuted survivors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We looked for a rule in the documents behind each of the three refuted survivors. Each
mutant was written into a scratch copy of the RTL in the build folder, with the edits of
``tests/formal/mutate.py`` applied to the one instance that sign-off changes, and the
testbench was built on that copy.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Survivor
     - Check
     - Rule
     - Run on the mutant
   * - 6, ``read_inflight_q`` never reset
     - ``rec_data`` and ``miss_line`` hold from 1 ns after ``core_rst_n`` falls until it
       rises (port rules, every run)
     - interface document, Resets: every reset is asserted asynchronously and
       ``core_rst_n`` resets the whole core side, so no core-side register moves while
       it is held
     - ``reset_core`` fails: at 24,901 ns ``rec_data`` moves from 0x00000000 to
       0x0ff5100f at the first CORE_CLK edge in the reset and keeps it. ``reset_min``
       fails at ``both_3`` and ``both_5``. The record words that leave are the same as
       without the mutant, and the other ten runs give the same results as without it
   * - 11, first stage of the ingest write-side reset synchronizer never reset
     - none
     - no document fixes the edge at which ``trace_ready`` rises. The interface document
       asks for four cycles low after ``core_rst_n`` and for low until both sides are
       released after ``trc_rst_n``, and the specification gives a synchronizer on each
       side and a second one of two flops for the read side's release, with no count of
       stages for the first. The fifth edge, where the mutant opens, meets all of them
     - not built
   * - 14, the ingest gate's test pin inverted
     - ``tests/units/ingest_gate_tb.sv`` (``make bench-gate``): the gated clock of the
       ingest region gives no edge in 200 idle core cycles after reset and after a
       packet was taken and retired, runs while a packet waits at the lookahead, and
       runs while ``scan_en`` is high
     - specification, Decoder clock gate (the other regions' enables are the OR of their
       units' valid inputs and non-idle state) and Clocks (``scan_en`` opens every gate)
     - ``make bench-gate-fails`` fails both idle checks (201 edges in 200 cycles) and the
       ``scan_en`` check (no edge in 20 cycles)

Without a mutant the new checks pass. The twelve runs give the results listed under
Results on the current RTL, where ``review_a``, ``loops`` and ``rate_rows`` fail on their rate windows alone, and ``make bench-gate`` passes. The new port rule reads only ports, so it needs no
guard in sign-off's gate-level simulation, which was not run for this change. The
original RTL keeps ``rec_data`` through the reset because the output words load only when
a word leaves or a read lands, and both need flops that the reset clears at once.

Survivor 14 changes only the power of the block at its ports. Sign-off's bench check
does not let the testbench reach inside the design, so the gated clock cannot be checked
in ``flamenco_trd_tb``, in RTL or on a netlist. The unit testbench builds the ingest
region from the RTL as the top connects it (core reset synchronizer, gate and ingest)
and drives the ingest's own inputs, so it reaches the gate at its own ports. Sign-off's
mutants check runs only the block's testbench, so it still counts survivor 14. Survivor
11 of that draw (survivor 12 of the bank-slice draw) is now caught by
``reset_min_trace_phase``.

Running
-------

``tb/bench.mk`` is a make include. ``make bench`` builds the testbench in Verilator in
``build/bench/`` (with ``-j 2``) and runs every entry of ``BENCH_RUNS``, printing one line
a run with its result, time and figures. A run passes when it exits with 0 and its last
line is ``BENCH PASS``, and a failing run does not stop the runs after it. ``make bench-files`` writes ``build/bench/bench.f``,
the file list that the simulator's own rules use, and ``make bench-model`` runs the
model's checks. ``make bench-depths`` runs every run again at ``INGEST_DEPTH`` of 16 and
48, each from a copy of the top whose default depth is changed, since the testbench may
not override a design parameter. ``make bench-gate`` builds and runs the ingest gate's
unit testbench, and ``make bench-gate-fails`` runs it on a copy of the gate wrapper whose
test pin is inverted and passes only when it fails. ``make bench-crossings`` runs every
run in the wrapper that watches the reset crossings (see Reset crossings).
``+test=case +case=NAME`` runs one case alone with the default port
timing, which is handy while a case is written. The kit's cell models (with ``FUNCTIONAL``
and ``UNIT_DELAY`` defined) and the SRAM model are read from ``$PDK_ROOT`` where they are
installed.

The kit's SRAM model prints a line for every read and write, because its ``VERBOSE``
parameter is 1. The testbench may not override a parameter of the design, and the
documents give no other way to turn this off, so the logs are long (about 15,000 lines
for the registers run) and only the testbench's own lines are read from them.

Known gaps
----------

- A range that an exception or sync would end empty after a loop iteration (a location
  that names the first packet of the next iteration) has no defined record, so no case
  names such a packet, and ``loop_body_line_end`` names the second packet of the last
  iteration instead of the first. An error with an empty range writes only the error
  mark, and that is tested.
- A repeat that goes on after the 32-cycle mark timeout has no defined outcome, so no
  case repeats a range of more than 24 packets more than twice, and cases that stall the
  tracking (full buffer, resets) contain no repeats.
- The resync command is placed in traffic in ``resync`` only, which has no loops and no
  repeats, so a drop during a loop or during a repeat is not tested. In running traffic
  a restart is accepted at any sync packet that the core may not yet have read when the
  command arrived, since the testbench cannot see the core's read position.
- A range that has ended and still waits for the formatter goes with the tracking that
  the resync command drops (interface document, Where requests meet). The commit tracker
  clears its range output on the command, and the formatter refuses every range while
  eight discontinuity records wait in the record buffer. A copy of the testbench in the build folder held ``rec_ready`` low for 300
  cycles before the write of ``resync_command_buffered`` instead of 100. Words 194 to 209
  then held eight discontinuity records, ``EP_COUNT`` already counted the packets of word
  210 (an indirect range), and that word never left, so the check failed with 210 words
  kept where 211 must leave. In the committed placement ``EP_COUNT`` read before the
  write does not yet count the packets of word 210, which is dropped there as well, so
  the check passes. The check that every range counted by ``EP_COUNT`` before the write
  still leaves therefore holds only where the formatter is not holding ranges back, and
  no case checks that such a range is dropped.
- No committed case hangs on the RTL frozen at ``30cbbf7``. Scratch runs of the shape of
  ``stale_entry_wide_target`` hung 9 times in 2,000 there (a stale queue entry first in
  the window while the sequential stream waits to merge a read that stops at a line end)
  and never on the RTL of this release, but the four committed random seeds of that shape
  fail on wrong ranges only.
- No random case checks the line of a packet that a location of 1 names. In the random
  walks every exception returns to the named packet, so its line is needed later in the
  same case and an early request passes every check. Scratch walks of 400 blocks with
  exceptions every six packets or so, or only right after a used trace packet, did not
  fail on ``388396f``. Only the directed cases check it, and none of them sends the trace
  whole: with the whole trace the directed regions did not reach the timing in which the
  location stands untaken while the decoder waits for the named packet, so
  ``named_late_exception`` holds back the exception behind the location (see Decoder
  fault cases).
- ``ERROR_COUNT`` is checked as a total against the model's count only. In
  ``named_other_at_sync`` that total includes the six error marks of the joins between
  variants.
- The counter clear is not placed in the same cycle as a count.
- The decode-rate windows measure the passes on hits only. The rate in the first pass,
  with its misses, is not checked.
- The model places cycles on the cost table's rows only where it can decide them (see
  Decode costs above), so the count printed beside a failing window is a guide to the
  cause, not a measurement. The ``rate_rows`` cases measure each row at the ports.
- Locations of 3 right behind a location of 1 or 2 and its exception ran over their rate
  windows in two trial cases that were not kept (see Survivors on the frozen RTL), so no
  run checks the rate of that pattern.
- The latency floor holds only for exception and sync packets whose location counts five
  or more. The stamps of indirect targets are checked against the budget of 18 alone.
- ``ahb_hrdata`` is checked only where a read's data phase ends, since the interface
  document defines it nowhere else.
- Sign-off and CI run every case at the design's own clock periods, so there the status
  handshake and the reset releases are seen only at the phases that 13.333 ns, 14.99 ns
  and 20 ns (with the HCLK drift) give. ``make bench-periods`` runs every run again at
  CORE_CLK periods of 13.8, 14.8, 16.3, 18.0, 18.4 and 20.0 ns, outside sign-off and CI.
  On the bench of ``reset_min``'s resync case (the last testbench commit) every run passed
  at each period but ``loops``, which failed on the rate window of ``dense`` alone (6,068
  cycles at each period). The first such runs found ``reset_trace`` failing at 13.8, 16.3,
  18.0 and 18.4 ns, where a second ``trc_rst_n`` came while the records of the restart
  after the first one were leaving. The record checker now accepts those records (see
  Runs), and ``reset_trace`` prints a ``NOTE`` at 13.8, 16.3, 18.0, 18.5 and 18.6 ns. With
  the expected tail of record word 215 altered in a scratch copy of ``resync``, the run at
  18.0 ns fails on that word.
- The recovery time counts from the sync packet's first word on the trace port. Where
  the trace runs ahead of the tracking, as in ``errors_a`` and ``errors_b``, that word
  is taken long before the block reaches the error, so the figure holds the tracking
  before the error as well. Only ``error_recovery`` pauses the trace until the block is
  idle.
- The other ingest depths run outside sign-off and CI (``make bench-depths``, on the RTL
  of ``a08fe98`` and the testbench of ``2fe335c``). At 48 every run passes. At 16 every run passes but ``protocol``, whose
  case ``m2_six_in_flight`` decodes 62 packets in 65 cycles (0.954) with its six branches
  in flight, because 16 words cannot hold the packets between the retire and lookahead
  pointers. This is a miss of the decode rate at that depth, and the design keeps 32.
- Scan shift and four-state reset are covered by their own scripts, not here.
- The reset crossing checks run only in ``make bench-crossings``, outside sign-off and CI,
  because sign-off's bench may not reach inside the design. They do not run on the
  netlists, where the names they watch do not exist. Of the lookahead only the flags are
  watched. Its data ports (``la_atom``, ``la_atom_last``, ``la_stamp`` and
  ``la_next_stamp``), which the frozen RTL's read-side reset can move as well, are not.
- Whether ``hresetn`` meets a command's pulse cannot be seen at the ports, so the pulses
  that ``reset_min_ahb_command`` meets change with the clocks' phases. At 13.8 ns it met
  no resync pulse on the frozen RTL, and at 18.4 ns no invalidate or clear pulse with
  the crossing changes. Only its ``CROSSING`` lines show it, and ``make bench-crossings``
  runs at 13.333 ns only.
- Only the ingest region's clock gate is checked for staying closed while its region
  idles, in its unit testbench, since the block's testbench may not reach inside the
  block. The other four gates change only power when they open too often.
- If the trace stops for good right after a packet that takes the last atom or an
  indirect target, with a branch in flight or its own branch taken, that packet waits
  for the trace packet behind it (specification, Protocol rules), and the record of the
  range that it ends stays back until another trace packet arrives. Every case ends its
  trace with a location and a sync packet, so no run stops its trace there.
- ``hresetn`` clears the HCLK side of the configuration handshake (``held_ctrl_q`` and
  ``held_command_q``) at once. If it lands in the CORE_CLK cycle in which the core takes
  a transfer, those bits can change while they are taken. One status copy that HCLK takes
  on the first edge after ``core_rst_n`` falls can likewise be torn until the next copy
  replaces it. Both are stated in sign-off's crossing entries and are not mended.
  Whether a run meets either cannot be seen at the ports.
- The crossing wrapper does not watch ``la_head_settled``, which the ingest forms and
  clears beside ``la_head_plain``.
- The reference model does not wrap addresses at 2\ :sup:`32`, so no case runs through
  the top of the address space. The interface document's rules that a short record's
  offset is taken modulo 2\ :sup:`30` words and that a range may cross the top (section
  Records) are therefore not checked by any committed case.
- Behind a location, the model finds a packet that no event can use at the named packet,
  while the RTL finds it at the first packet that the location counts. The interface
  document allows either, since such a packet is found at one of the counted packets up
  to the named one, but the two would write different records, and no generated case
  places such a packet.
- Both the earliest and the latest rise of ``trace_ready`` are checked at every release,
  but only ``reset_min_trace_phase`` is placed at a phase where the write side of the
  FIFO comes last. The latest rise is checked as the simulation gives it. The two
  synchronizer edges more that the interface document allows in silicon are not shown by
  any run here.
