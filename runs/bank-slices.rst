Decoder bank slices
===================

The trunk record and the routing record at 48% both point at the decoder: its bank read
paths met setup only with its registers clocked about 0.4 ns after the banks, and its
wiring overflowed the spine. The plan's answer is bank slices (specification, Decoder
storage). Before the RTL changed, the proposed change was reviewed (design review
document, Review of the bank slices), and the RTL was then changed in two steps, each kept
cycle-equivalent to the frozen RTL at every port.

Equivalence was judged by the testbench: every run and the random run at many seeds, with
records shown, compared line by line (records, their cycles and the figures) with the
frozen RTL's. A lockstep run of the frozen and the new decoder side by side in the bench,
comparing ports and internal state every cycle over 1,011 runs, found one difference
(``fetch_target`` and ``fetch_path`` held from the wrong register while the fetch was
idle, with no effect at the ports), which was mended before the commit. That lockstep
harness was not kept. Two of the retimed paths (an early record replacing a buffer read,
and a dropped buffer read) never occurred in 211 runs, so for them the equivalence rests
on reading the logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Same records and cycles
     - Cells flat (registers)
     - Decoder alone
     - Synthesis estimate, worst setup
   * - ``7e9809f``
     - frozen RTL
     - 
     - 46,034 (7,575)
     - 26,711
     - -0.53 ns, bank read data into the target buffer's address
   * - ``d278e80``
     - targets of the six entries in one column a bank (``u_decoder.g_slice[k]``), read
       out by a one-hot select in each column and an OR of the eight
     - 12 runs and seeds 1 to 200
     - 46,911 (7,575)
     - 25,589
     - -0.10 ns
   * - ``b111710``
     - a read register in each slice, and the cross-bank selects of the read (first
       branch, early target, long-NOP fetch, second branch) one cycle later, with the
       registers they fed retimed backwards and a bypass of the fetch address into the
       tag compare; the slice-valid term in the decoder and cache gates
     - 12 runs and seeds 1 to 1,000
     - 47,686 (7,726)
     - 29,589
     - -2.24 ns, ``g_slice[6].slot_valid_q`` to ``fetch_other_q``

What each step gained
---------------------

The target columns (``d278e80``) did not make the outline route at 48%. Placed at 392
rows in the placer's own arrangement, the demand across the spine's hottest cut was 969
nets against 684 tracks, and the global router found 7,682 gcell edges short, against
3,461 for the frozen RTL at 389 rows (run record on routing at 48%). Placed beside their
banks, the columns still reach the decoder's middle through the select of one target from
48, and the demand rose further.

The read register (``b111710``) takes the cross-bank select out of the half cycle after the
SRAM read, which is what the trunk needs. But the select now stands in series with the
decisions that read the retimed registers (the tag compare feeding the hit and the
read-issued terms, the distance subtracts), and synthesis's estimate misses the clock by
2.24 ns there, where the frozen RTL missed by 0.53 ns on the read path; the raw worst path
is -6.38 ns against -4.01 ns. Registering the read's ahead mask gained about 0.2 ns. The
review had budgeted only the compare to the bank address and the gate enable in that
cycle.

Decision
--------

Neither step is in the RTL that the block is built from: the first added 877 cells and
made the spine's demand worse, and the second moves the trunk's problem into a full-cycle
miss of about 2 ns that no layout setting closes. Both stay in the history (a merge that
takes none of their changes), and the block is built from the frozen decoder with the
decode-rate changes that came after it. Its bank read paths therefore still need the
decoder's registers clocked after the banks, which the clock tree now does on purpose
(run record on clock trials, Routed on the taller core), and the trunk record misses. Closing
the slice cycle needs the early target's decisions split from the retimed registers'
readers (for example a registered choice a cycle ahead for the fetch register's other
terms), which is a larger change than the freeze allows without a new review.

Closing the slice cycle
-----------------------

At ``b111710`` each bank's read is held in a slice register and the read's cross-bank
selects run in the next cycle, the slice cycle. Synthesis's estimate missed the clock there
by 2.24 ns. We took the worst paths of the synthesis timing report one cause at a time, and
two causes made up the whole miss. Both were fixed without moving any decision to another
cycle, so the early target's decisions still stand in front of their readers.

The first cause was the entries' valid bits. When the read's early load or early record
takes the target buffer, the slice cycle clears the valid bits of the buffer's two entries,
and ``entry_valid`` carried that clear to every reader. The decode window is one of them,
so the boundary finder, the decode decision and the switch behind it all waited for the
slice selects. But the window, the far slot, the queue's cycle count and the merge of a
partial re-read index the entries through ``queue_map``, and an entry cleared this way is
always in ``tb_map``. ``held_release`` is only set when there is no switch, and only a
switch changes ``tb_map``. These readers now take ``entry_valid_q``, and only the register's
next value sees the clear.

The second cause was the start slot. The first-branch and second-branch scans compared
every pair of banks by their distance from ``slice_start``, so the 64 compares and the
fan-out of the start slot stood in front of every select. The masks depend on the start
slot alone. The read cycle now forms them from ``read_addr``, and the slice cycle reads
them from 64 registers (``ahead_mask``), with 8 more for the banks that read the read's own
packet (``slice_this_packet``). The reset values are those of a start slot of 0, as
``slice_start`` has.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Synthesis estimate, worst setup
     - Worst setup before the estimate
     - Cells flat (registers)
   * - ``b111710``
     - slice read registers
     - -2.24 ns, ``g_slice[6].slot_valid_q`` to ``fetch_other_q``
     - -6.38 ns
     - 47,686 (7,726)
   * - ``ecd7c5a``
     - the queue's readers take ``entry_valid_q``
     - -0.31 ns, ``slice_start`` to ``entry_valid_q``
     - -3.46 ns
     - 50,337 (7,726)
   * - ``8b21e03``
     - ahead masks from registers
     - +0.02 ns, ``queue_map`` to ``tb_seq_addr_q``
     - -3.47 ns
     - 50,735 (7,798)

The worst path is now in the decode decision, from ``queue_map`` to the target buffer's
next address, and the frozen RTL has that path too. The worst path from a slice register
is -2.74 ns before the estimate (``slot_valid_q`` to ``fetch_other_q``). With the units
kept apart the decoder is 28,950 cells (29,589 at ``b111710``) and the image cache 10,058
(9,644). The netlist is the same at 2 and 4 threads.

Placed at ``8b21e03`` the block has a worst setup slack of +0.696 ns and no negative
slack, on ``queue_map[4]`` to ``tb_seq_addr_q[8]``. The worst path from a slice register
has +0.75 ns, and the decoder gate enable arrives at 9.53 ns with +2.93 ns. These are
placement figures with ideal clocks.

Both commits were compared with the testbench of ``b111710``. The eleven named runs and
random seeds 1 to 100, with records shown, give the same record words on the same cycles,
the same figures and the same last line, 52,028 records in all. ``8b21e03`` does so for
seeds 1 to 1,000 as well (414,828 records). The comparison was seen to fail when the seeds
of one side were shifted. ``make bench`` passes all twelve runs at all three commits. In
the four-state simulator ``review_a`` and ``loops`` fail at ``b111710`` and at ``8b21e03``
alike, with the same check lines in every run.

The placed netlist of ``8b21e03`` equals its RTL by the equivalence check. The check of
``b111710``'s netlist against the RTL of ``8b21e03`` did not finish in 15 minutes. The first
step holds only because the two maps never share an entry, which that check would have to
find for itself.

The slice decoder with the decode-rate changes
----------------------------------------------

The decode-rate changes that main's decoder gained after ``7e9809f`` (up to ``e98548f``)
were then carried into the slice decoder, one commit for each main commit (``cec751c``
to ``5fa23c5``). Every term that needs the read's cross-bank selects is decided in the
slice cycle from held registers, and nothing was added to the half cycle after the SRAM
read. ``landing_end`` and ``seq_flight_ends`` read ``read_valid_q`` and ``entry_valid_q``,
since the slice cycle never drops a sequential read or clears a queue entry. Each step
gave the same record words on the same cycles, figures and last line as its main commit
over the eleven named runs and random seeds 1 to 100, and differed from the next main
commit, so each comparison could see the change it carried. The last step matches
``e98548f`` over seeds 1 to 1,000 as well (1,011 runs, 412,977 records); ``loops`` fails on
the rate window of ``dense`` in both, with identical logs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis estimate
     - Placed WNS (ns)
     - Worst placed path
     - Cells flat (registers)
   * - ``8b21e03``
     - +0.02 ns
     - +0.696
     - ``queue_map[4]`` to ``tb_seq_addr_q[8]``
     - 50,735 (7,798)
   * - ``5fa23c5``
     - -0.81 ns, ``g_slice[3].slot_valid_q`` to ``entry_valid_q[44]``
     - +0.452
     - ``g_slice[3].direct_q`` to ``tb_seq_addr_q[3]``
     - 49,070 (7,808)

The bank read paths end in the slices' own registers and keep +0.59 ns placed. With
the units kept apart ``5fa23c5`` counts 51,541 cells, 28,869 of them in the decoder and
10,396 in the image cache. The four-state simulator, the netlist equivalence check, the
clock tree and routing were not run on it.

Routed without the decoder offset
---------------------------------

``8b21e03`` was built through routing with no clock offset for the decoder region (run
record on clock trials, Bank slices without the decoder offset). After the ECO the slice
cycle missed setup by 0.393 ns on 41 endpoints (``g_slice[0].slot_valid_q`` through about
60 gates to ``tb_seq_addr_q``, ``fetch_addr_q``, ``entry_valid_q`` and ``tb_target_q``),
against +0.696 ns placed with ideal clocks: global routing cost 1.5 ns on these paths
against the clock stage's estimate, and repair won back 0.8 ns. ``5fa23c5`` places 0.24 ns
worse than that. The slice decoder therefore needs its slice cycle about 0.5 ns shorter
after routing before it can replace the frozen decoder, and it stays in the history (a
merge that takes none of its changes) with the rest of this record.

Closing the slice cycle at placement
------------------------------------

At ``5fa23c5`` the bank-slice decoder placed with +0.452 ns of setup slack, and the
worst paths all started at the slice registers. They ran through the read's first-branch
select and the early target into the fetch address, through the image cache's tag
compare to the cache hit, and back into the decoder's next fetch and target-buffer state.
Placement put about 3.4 ns between the slice cycle's select and the tags, 1.1 ns in the
compare and 4.3 ns from the hit to the register.

.. code-block:: text

   flow: placed, worst setup slack 0.452 ns, total 0.000 ns
   u_decoder.tb_seq_addr_q[3]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.24   11.79    0.45 (MET)

Three causes were taken out, one commit each.

Next line. The tag compare also needs the line after the fetch address, and that line
was an increment of the address after the slice cycle's select, so the adder's carry
chain stood between the select and the tags. The decoder now increments the fetch
register, the second fetch register and the early target on their own and selects the
next line with the same terms as the address (``9f7c72a``).

Column select of the decoded branch. Once the slice paths had shortened, the worst path
was the decode window's. The first branch's slot was encoded, added to the offset and
decoded again into one entry select that all eight target columns shared. The packet's
eight slots lie in eight banks, so each column now takes its own entry select from the
offset and the queue's registers while the boundary is found, and the first branch's mask
picks the column (``4ff6eb5``).

Read-back of the read's targets. The slice cycle read the direct target of each bank back
from its column through an entry select that was decoded from ``slice_entry`` and drove
240 select inputs. A 30-bit register in each slice now takes the bank's target beside the
column. It agrees with the column wherever the slice cycle reads it, since a target is
read only for a valid slot of a read that was not dropped (``d06e151``).

.. code-block:: text

   flow: placed, worst setup slack 0.914 ns, total 0.000 ns
   u_decoder.tb_seq_addr_q[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.24   11.33    0.91 (MET)

.. list-table::
   :header-rows: 1

   * - Commit
     - Synthesis estimate, worst path
     - Placed slack, worst path
     - Cells (registers)
   * - ``5fa23c5``
     - -0.81 ns, ``g_slice[3].slot_valid_q`` to ``entry_valid_q[44]``
     - +0.452 ns, ``g_slice[3].direct_q`` to ``tb_seq_addr_q[3]``
     - 49,070 (7,808)
   * - ``9f7c72a``
     - -0.43 ns, ``g_slice[5].p_q`` to ``fetch_other_q[14]``
     - +0.419 ns, ``queue_map[0]`` to ``tb_seq_addr_q[23]`` (slice paths +0.483 ns)
     - 48,781 (7,808)
   * - ``4ff6eb5``
     - -0.04 ns, ``queue_map[3]`` to ``fetch_addr_q[23]``
     - +0.596 ns, ``slice_entry[1]`` to ``queue_addr[8]``
     - 50,021 (7,808)
   * - ``d06e151``
     - +0.09 ns, ``ahead_mask[53]`` to ``tb_seq_addr_q[29]``
     - +0.914 ns, ``g_slice[5].p_q`` to ``tb_seq_addr_q[8]``
     - 49,677 (8,048)

Synthesis carries 1.2 ns of extra setup uncertainty on ``CORE_CLK``, so its estimate reads
that much below the placement. The placement figures use ideal clocks.

Three more changes were placed and not kept. On top of ``9f7c72a``, a copy of the read's
one-hot entry select in every slice added 1,765 cells and placed at -0.045 ns (the window
path, ``queue_map[1]`` to ``fetch_addr_q[26]``). On top of ``d06e151``, the fetch
address's select split on whether the read found an early target left the estimate at
+0.09 ns and placed at +0.770 ns, and the slot valid bits folded into the registered
ahead masks gave +0.15 ns and placed at +0.641 ns with 1,325 more cells. In each of the
three the slice paths placed worse than before. Placement moved by up to 0.3 ns on
changes of this size, so a step was kept only where the estimate improved and the slice
paths placed better.

Every step kept the records of main's RTL of ``e98548f``. The eleven named testbench runs
and random seeds 1 to 100, with records shown, gave the same record words on the same
cycles, the same FIGURE lines and the same last line (111 runs, 52,620 records). At
``58932b0``, the last commit, random seeds 1 to 1,000 gave the same (1,011 runs, 412,977
records, on RTL that differed from it in one comment only), and the comparison was seen
to report a difference when a run's seed differed from the reference's. The equivalence
check of that commit's placed netlist against its RTL found no difference. The testbench
passes every run but loops, which fails only on dense's rate window (6,003 packets in
6,111 cycles) with the same log as ``e98548f``.

What is left. At ``d06e151`` 327 endpoints are still below +1.2 ns. The slice cycle's
paths start at +0.91 ns. Of their 11.3 ns, about 3.6 ns go from the slice registers to
the early target, 1.6 ns through the fetch address's select, 2.5 ns through the tag
compare to the hit and 3.6 ns from the hit to the fetch and target-buffer registers. The
bank read paths into the target columns (118 endpoints, from +0.955 ns) and the decode
window's path from ``queue_map`` (+1.014 ns) come next. Reaching +1.2 ns needs the
decisions that follow the cache hit (the buffer's and the queue's counts, the release and
the next fetch) to be split on the hit, or a tag compare for each fetch candidate, and
neither was tried.

Splitting the slice cycle's decisions on the cache hit
------------------------------------------------------

At ``58932b0`` the slice decoder places at +0.914 ns, and its worst paths run from the
slice registers through the early target and the fetch address's select to the image
cache's tag compare, and from the cache hit into the fetch register, the fetch address
and the target buffer. The run record on the bank slices suggested forming the decisions
that follow the hit for each outcome of the read and selecting with the hit. We tried
that in two steps. Both placed worse than ``58932b0``, so neither was committed, and the
branch still ends at ``58932b0``.

.. code-block:: text

   flow: placed, worst setup slack 0.914 ns, total 0.000 ns
   u_decoder.tb_seq_addr_q[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.24   11.33    0.91 (MET)

Outcomes of the read. The decoder's decisions after the read depend on three results of
it: whether it was issued, whether it was full (all eight slots for the buffer's read, or
a complete entry for a sequential merge), and, for a read that was not issued, whether
the line hit. Only four combinations occur, because a read for the buffer or a read ahead
never needs the next line alone and is issued only on a hit. The first step formed the
chain from the counts after the read to the requests (stall, realign, sequential reads
wanted, buffer release, ``want_load``, ``ahead_load``, ``chain``, ``tb_read_load``,
``seq_load`` and ``seq_pre``) once for each outcome, and selected each decision with a
2-bit outcome. The second step also formed the next fetch address, the second fetch
address and the buffer's next sequential address whole for each outcome, so that the
outcome was the only late select in front of those 90 flops.

.. code-block:: text

   step 1: flow: placed, worst setup slack 0.777 ns, total 0.000 ns
   u_decoder.fetch_addr_q[14]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.25   11.48    0.78 (MET)
   step 2: flow: placed, worst setup slack 0.711 ns, total 0.000 ns
   u_decoder.fetch_addr_q[24]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.22   11.51    0.71 (MET)

Why it did not help. From the tag registers to the fetch address register the paths took
6.8 ns before and 6.9 ns and 7.3 ns after the two steps. In the second step the hit
settles about 3.9 ns after the tag register's clock. Of the 3.35 ns that follow, 1.8 ns
go to inverter chains that drive wide fan-outs (the hit's loads in the cache and the
decoder, and the outcome's select inputs at the address registers) and 1.5 ns to ten
gates that form the outcome, pick the decision and make the last mux. Forming the
outcome (issued, full, hit) and fanning it out cost as much as the chain that it
replaced. The four copies also loaded the slice cycle's early terms (the fetch
stream, the buffer's count and target), and in the first step the worst path no longer
passed the tag compare at all. Limited to slice paths through the compare, the four
endpoint groups placed as below, so the change moved no group by more than the 0.3 ns
that placement varies by on changes of this size.

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesis estimate, worst path
     - Placed slack, worst path
     - Slice paths through the compare (``fetch_addr_q``, ``tb_seq_addr_q``,
       ``tb_target_q``, ``fetch_other_q``)
     - Cells (registers)
   * - ``58932b0``
     - +0.09 ns, ``ahead_mask[53]`` to ``tb_seq_addr_q[29]``
     - +0.914 ns, ``g_slice[5].p_q`` to ``tb_seq_addr_q[8]``
     - +0.93, +0.91, +0.97, +1.04 ns
     - 49,677 (8,048)
   * - step 1
     - +0.19 ns, ``slice_indirect_next`` to ``fetch_other_q[22]``
     - +0.777 ns, ``g_slice[1].slot_valid_q`` to ``fetch_addr_q[14]``
     - +0.87, +0.98, +1.03, +0.96 ns
     - 50,695 (8,048)
   * - step 2
     - +0.06 ns, ``g_slice[4].slot_valid_q`` to ``fetch_addr_q[15]``
     - +0.711 ns, ``fetch_addr_q[24]``
     - +0.94, +0.89, +0.92, +1.03 ns
     - 49,789 (8,048)

The placement figures use ideal clocks, and the paths were read from the placed
databases with placement parasitics.

Both steps kept the records of main's RTL of ``e98548f``. The eleven named testbench runs
and random seeds 1 to 100, with records shown, gave the same record words on the same
cycles, the same FIGURE lines and the same last line (111 runs, 52,620 records, each
step). Seeds 1 to 1,000 and the equivalence check of a placed netlist were not run,
because no step was kept, and neither step is in the history.

What is left. The slice cycle's paths still start at +0.91 ns, and the bank read paths
into the target columns (from +0.955 ns) and the decode window's path from ``queue_map``
(from +1.014 ns) also stand below +1.2 ns, so +1.2 ns needs all three. After the hit the
time goes mostly to fan-out, not to logic depth, so splitting on the hit does not pay.
The remaining idea from the bank-slice record is a tag compare for each fetch candidate
(the fetch register, the second fetch register and the early target), which takes the
fetch address's select and its fan-out to the 64 tags off the paths of the registered
candidates. It needs six sets of 64 line compares (line and next line for each candidate) where
the cache has two now, and was not tried.

Decode-rate changes for dense in the bank slices
------------------------------------------------

The bank-slice decoder now carries the five decode-rate changes that main made for dense
after the freeze (3909970, 9325811, 751a623, 63d847e and 8bf9610). Each change is its own
commit on the slice decoder, and after each one the slice decoder behaves cycle for cycle
as main's RTL at the matching commit. dense now decodes its second run of 6,003 packets in
6,068 cycles, as on 8bf9610, where the slice decoder took 6,111 before.

Most of the new logic reads the window, the lookahead and the flight registers, and it went
in as main has it. Two terms had to be taken differently, because the slice decoder forms
the buffer's state in the slice cycle from the read's selects:

- The read ahead of 3909970 compares the buffer's target and branch. We take them, and
  the buffer's count and valid bit, from the buffer's registers. The term needs a buffer
  that is done, and a buffer that is done took no load in the slice cycle, so the
  registers hold the same values and the read's selects stay off the new compare and
  subtract.
- The scan of the buffer's first entry in 9325811 takes the entry's valid bits from the
  register. The term needs a buffer that holds the branch in flight, which is done, so
  the slice cycle released none of its entries.

The buffer's second address after a full read ahead of the vector (3909970) goes into the
buffer's registers at the request, where main sets it in its single buffer register. No
new term reads the predecode in the read cycle.

Equivalence
^^^^^^^^^^^

After each commit we built the testbench of the slice decoder and of main's RTL at the
matching commit, and compared every named run and random seeds 1 to 100 with records
shown. A run matches when its record words and cycles, its FIGURE lines, its BENCH line
and its last line are the same. The final commit was then compared with 8bf9610's RTL over
seeds 1 to 1,000.

.. list-table::
   :header-rows: 1

   * - Commit
     - Carries
     - dense, second run (cycles)
     - Runs the same
   * - ``789fd64``
     - 3909970
     - 6,095
     - 111 of 111
   * - ``ad2f3aa``
     - 9325811
     - 6,089
     - 111 of 111
   * - ``03d3085``
     - 751a623
     - 6,081
     - 111 of 111
   * - ``cc830d4``
     - 63d847e
     - 6,071
     - 111 of 111
   * - ``ccf2e6b``
     - 8bf9610
     - 6,068
     - 111 of 111, and 1,011 of 1,011 with seeds 1 to 1,000 (414,538 records)

The full testbench on the final commit passes every run except loops, which fails on
dense's rate window alone (6,003 packets in 6,068 cycles against the 6,020 allowed).

Placement
^^^^^^^^^

The final commit is placed with four threads:

.. code-block:: text

   flow: placed, worst setup slack 0.495 ns, total 0.000 ns

The worst path runs from the queue map through the window scan and the request's choice
into the fetch address, with 11.76 ns of data arrival against 12.25 ns required. It does
not start at a slice register or a bank. On 58932b0 the worst path ran from a slice's
read register into the buffer's second address. The changes add 786 cells (49,677 to
50,463, with 8,048 registers in both), and synthesis's estimate now meets the clock with
0.05 ns to spare against 0.09 ns, with its latest path from ``g_slice[3].slot_valid_q``
to ``fetch_addr_q[19]``.

Each intermediate commit was placed the same way. The slack moves by a few tenths of a
nanosecond from one commit to the next, and not always downwards, so part of each step is
the placement's own spread. Between 9325811 and 63d847e the worst path starts at a
slice's read register (``slot_valid_q``) and ends at the fetch address. 751a623 adds a compare of the
buffer's target to the request, and in the slice cycle that target can be the read's early
target, as it already is for the other buffer compares of the request.

.. list-table::
   :header-rows: 1

   * - Commit
     - Carries
     - Placed slack
     - Worst path
     - Synthesis estimate
   * - ``58932b0``
     -
     - +0.914 ns
     - ``g_slice[5].p_q`` to ``tb_seq_addr_q[8]``
     - +0.09 ns
   * - ``789fd64``
     - 3909970
     - +0.895 ns
     - ``queue_map[0]`` to the ingest's ``stamped_q``
     - +0.04 ns
   * - ``ad2f3aa``
     - 9325811
     - +0.832 ns
     - ``g_slice[1].slot_valid_q`` to ``fetch_addr_q[18]``
     - +0.08 ns
   * - ``03d3085``
     - 751a623
     - +0.555 ns
     - ``g_slice[7].slot_valid_q`` to ``fetch_addr_q[14]``
     - -0.23 ns
   * - ``cc830d4``
     - 63d847e
     - +0.750 ns
     - ``g_slice[3].slot_valid_q`` to ``fetch_addr_q[16]``
     - +0.01 ns
   * - ``ccf2e6b``
     - 8bf9610
     - +0.495 ns
     - ``queue_map[0]`` to ``fetch_addr_q[13]``
     - +0.05 ns

What was not checked
^^^^^^^^^^^^^^^^^^^^

The comparisons used testbench builds compiled without optimisation, and the optimised
build of 8bf9610 was stopped to stay within the core budget. The full testbench run on
the final commit used the same unoptimised build. The buffer compare that 751a623 adds
still reads the read's early target in the slice cycle. Taking it from registers would
need a compare for each column in the read cycle, which we did not try. Past placement
nothing was run (clock tree, routing or sign-off). An optimised testbench build of the
final commit, run afterwards, gave the same result as the unoptimised one.

Two more tries at the slice cycle
---------------------------------

With the clock trunk and no decoder offset, ``58932b0`` passed the trunk record but missed
sign-off's setup by 0.045 ns in the slice cycle. The five dense changes then took the
placed slack from +0.914 ns to +0.495 ns (``ccf2e6b``). We made two more tries on
``ccf2e6b`` to win it back, one on the chain through the image cache's tag compare and one
on the terms that the dense changes added. Neither is in the RTL that the block is built
from.

.. code-block:: text

   flow: placed, worst setup slack 0.495 ns, total 0.000 ns
   u_decoder.fetch_addr_q[13]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.25   11.76    0.50 (MET)

A tag compare for each fetch candidate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On ``ccf2e6b`` the slice path through the tag compare to ``tb_seq_addr_q[10]`` has the
early target at about 4.1 ns. The fetch address's select takes it to 4.8 ns, the fan-out
reaches the compare at 5.45 ns, the hit comes at about 8.1 ns and the register at
11.49 ns. We tried to take the select off this path in four steps.

- Step 1 compares the early target with the 64 tags beside the registered candidate (the
  fetch register or the second fetch register) and picks the hit after the compare with
  the early load's select. The early target's next line still came from an adder after
  the bank's select.
- Step 2 adds an increment in each slice, so the bank's select picks the next line beside
  the target.
- Step 3 gives the fetch register and the second fetch register compares of their own on
  top of step 2, and the hit is picked from the three.
- Step 4 keeps one compare, takes only step 2's next lines, and selects the early target
  last in the fetch address.

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesis estimate, worst path
     - Placed slack, worst path
     - Slice paths through the compare (``fetch_addr_q``, ``fetch_other_q``,
       ``tb_seq_addr_q``, ``tb_target_q``)
     - Cells (registers)
   * - ``ccf2e6b``
     - +0.05 ns, ``g_slice[3].slot_valid_q`` to ``fetch_addr_q[19]``
     - +0.495 ns, ``queue_map[0]`` to ``fetch_addr_q[13]``
     - +0.637, +0.635, +0.735, +0.786 ns
     - 50,463 (8,048)
   * - step 1
     - -0.44 ns, ``ahead_mask[48]`` to ``tb_seq_addr_q[2]``
     - +0.284 ns, ``g_slice[0].slot_valid_q`` to ``tb_seq_addr_q[27]``
     - +0.411, +0.369, +0.284, +0.355 ns
     - 54,968 (8,048)
   * - step 2
     - -0.29 ns, ``ahead_mask[17]`` to ``tb_seq_addr_q[27]``
     - +0.607 ns, ``g_slice[4].p_q`` to ``tb_seq_addr_q[22]``
     - +0.654, +0.724, +0.680, +0.821 ns
     - 57,089 (8,048)
   * - step 3 (``tag3``)
     - +0.10 ns, ``ahead_mask[52]`` to ``fetch_addr_q[17]``
     - +0.475 ns, the ingest's ``la_header_q[0]`` to ``loop_replay[15]``
     - +0.705, +0.707, +0.770, +0.931 ns
     - 61,533 (8,048)
   * - step 4
     - +0.02 ns, ``ahead_mask[35]`` to ``fetch_other_q[3]``
     - +0.094 ns, ``g_slice[6].p_q`` to ``tb_seq_addr_q[19]``
     - +0.150, +0.203, +0.094, +0.200 ns
     - 49,966 (8,048)

No step moved the slice paths by more than the 0.3 ns that placement varies by, so none
was committed. A second compare takes the select off the early target's path, but every
tag bit then drives four compares, and in step 2 the compare and the OR of the matches
took 2.7 ns against 2.4 ns. The choice between the two registered candidates depends on
the read's early load and early record and settles as late as the early target does, so
the cheaper form only pays with a compare for each candidate. That form (step 3) starts
the slice paths at +0.705 ns for 11,070 more cells (22%). Step 4 saves 497 cells, but its
slice paths place 0.5 ns worse, mostly in a slew buffer on a long wire after the hit. The
rest of the path is the early target's select across the spine (about 3.7 ns), its fan-out
to the tags (about 1 ns) and some 20 gates of decisions after the hit (about 3.4 ns).

The dense changes' terms
^^^^^^^^^^^^^^^^^^^^^^^^

The worst placed path of ``ccf2e6b`` runs from ``queue_map[0]`` through the window's
branch, the column select of its direct target and that target's compare with the oldest
target in flight (``ahead_direct``), and then through the request's order into
``fetch_addr_q[13]``. On ``58932b0`` the same path placed at +1.173 ns. It now reaches the
compare 0.52 ns later and spends 0.21 ns more behind it, where the dense changes put the
vector read ahead, the FIFO head's vector and the vector's chain in front of the direct
read ahead. In ``294280e`` the fetch register takes the direct target on a select of its
own. A first form that split ``want_addr`` for the buffer's registers as well made the
slice paths into ``tb_seq_addr_q`` worse and was dropped.

The worst path then ran through the compare of the buffer's target with the vector behind
the lookahead, which 751a623 added to ``want_flight`` and which read the early target in
the slice cycle. In ``e6f2351`` each slice compares its own target register with the
vector and the first branch's select picks the result. The buffer's registers and the
waiting target get compares of their own, and all four readers (``want_flight``,
``want_vector_behind``, ``want_vector_early`` and ``vector_kept``) take the new form.
``951b7a7`` describes both changes in the specification's decoder storage section.

.. list-table::
   :header-rows: 1

   * - Commit
     - Synthesis estimate, worst path
     - Placed slack, worst path
     - Cells (registers)
   * - ``ccf2e6b``
     - +0.05 ns, ``g_slice[3].slot_valid_q`` to ``fetch_addr_q[19]``
     - +0.495 ns, ``queue_map[0]`` to ``fetch_addr_q[13]``
     - 50,463 (8,048)
   * - first form (dropped)
     - -0.30 ns, ``g_slice[4].p_q`` to ``tb_seq_addr_q[5]``
     - +0.407 ns, ``g_slice[5].slot_valid_q`` to ``tb_seq_addr_q[9]``
     - 49,951 (8,048)
   * - ``294280e``
     - +0.18 ns, ``queue_map[1]`` to ``tb_seq_addr_q[1]``
     - +0.567 ns, ``queue_map[1]`` to ``fetch_addr_q[19]``
     - 50,926 (8,048)
   * - ``e6f2351``
     - +0.03 ns, ``g_slice[4].indirect_q`` to ``fetch_addr_q[6]``
     - +0.558 ns, ``g_slice[7].slot_valid_q`` to ``fetch_addr_q[13]``
     - 50,881 (8,048)

Paths from ``queue_map`` place at +0.705 ns on ``e6f2351``, and paths through the new
column compares at +0.819 ns or better. All 60 of its worst endpoints start at
``g_slice[7].slot_valid_q`` and run through the buffer's branch address, its distance from
the queue, the queue's cycle count and the reach bound, which neither change touches.

The gain did not survive routing. In the trial flow with no decoder offset (``slx16``),
``e6f2351`` reached -1.127 ns after repair on global routes and -0.969 ns routed
(-0.945 ns after the ECO), against -0.308, -0.304 and -0.271 ns for ``ccf2e6b`` in the
same flow (``slx15``). Global routing overflowed on 2,622 gcell edges against 1,736. It is
therefore not built, and ``294280e``, ``e6f2351`` and ``951b7a7`` stay in the history
without their changes.

Equivalence and what was not run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every step of both tries was compared with a testbench build of 8bf9610's RTL, which is
cycle-equivalent to ``ccf2e6b``. The eleven named runs and random seeds 1 to 100, with
records shown, gave the same record words on the same cycles, the same FIGURE lines and
the same last line (111 runs, 53,229 records). In the first try the comparison was seen to
report loops as different against the RTL of 63d847e, whose dense run takes more cycles.
``e6f2351`` also matched over seeds 1 to 1,000 (1,011 runs, 414,538 records), and the
equivalence check found its placed netlist equal to its RTL. Its full testbench passes
every run except loops, which fails on dense's rate window alone, as on ``ccf2e6b``. Step
3's cache first named a match vector ``first_match``, which synthesis took and the
simulator refused as a keyword, so that step's testbench build used another name for the
same logic.

The tag compare steps were not run over seeds 1 to 1,000 or through the equivalence check
of a placed netlist, and none of them went past placement. Neither the trunk record on the
routed layout nor sign-off was run on ``slx16``. The testbench comparisons of both tries
used builds compiled without optimisation.
