Decode rate on image hits
=========================

The testbench measures the decode rate between two records of the same place in two
passes over a case, so the record pipeline's delay cancels. The goal is one execute
packet per core cycle. Every record word matched the reference model in every run below.

.. list-table::
   :header-rows: 1

   * - Case
     - ``cf1e69b``
     - ``918bdec``
     - ``2b3e626``
     - ``eb44233``
     - ``f175458``
     - ``4175f5b``
     - ``rate3``
     - ``rate4``
   * - workload
     - 0.983
     - 0.986
     - 0.990
     - 0.990
     - 0.997
     - 0.999
     - 1.000
     - 1.000
   * - r2_return_end
     - 0.987
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - r3_lookahead
     - 0.840
     - 0.894
     - 0.933
     - 0.955
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - r4_branch_chains (142 cycles allowed)
     -
     -
     -
     - 0.931
     - 0.944
     - 0.944
     - 0.944
     - 0.944
   * - s1_exception_60
     -
     -
     -
     - 0.992
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - s3_wide_not_taken
     - 0.961
     - 0.961
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - s4_self_loop
     - 0.958
     - 0.958
     - 0.972
     - 0.972
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - s6_two_line_return
     -
     -
     -
     - 0.913
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - m2_six_in_flight
     - 0.816
     - 0.886
     - 0.886
     - 0.912
     - 0.912
     - 0.912
     - 0.912
     - 1.000
   * - m3_two_atoms
     - 0.929
     - 0.929
     - 0.963
     - 0.963
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - m4_nop_cut
     - 0.875
     - 0.903
     - 0.903
     - 0.903
     - 0.903
     - 0.903
     - 0.933
     - 1.000

What gained. At ``918bdec`` a wrongly guessed early target no longer blocks later ones, and
the next branch's target is fetched at a switch when it takes effect within two cycles.
At ``2b3e626`` the ingest FIFO shows the packet after the next one, so a location of count
four or less and its exception are read together; a predicated return takes its atom and
target in one cycle; the vector goes ahead of branches in flight; and a read in flight at
a switch to the target buffer keeps its early-target record, which was what cost the
full-width case at line crossings.

At ``eb44233`` the second branch's target is read a cycle early through the target
buffer's own select when two branches take effect close together (m2), and when a taken
indirect branch is decoded with one branch in flight (r3). The fetch-address select gains
no input, so the early-target path keeps its slack (+0.064 ns placed).

At ``f175458`` we traced every lost cycle of the cases above in a per-cycle print of the
decoder, and each fix below removed a cause that the trace showed.

- A switch whose target was still in the queue switched there even when the target buffer
  had read the same target, so the next sequential read came a cycle late (r4 jump
  chains, workload). The switch now takes the buffer in that case.
- A sequential read that landed at a switch to the buffer could load its early target
  into the buffer, although the read itself is dropped, and the wrong-path guess then
  blocked the right one (workload, handler returns to ``B entry; NOP 5``). A read for the
  buffer that lands at the switch now records its early target (s6).
- An indirect target that reaches the lookahead after its branch was read had no way to
  the buffer before the branch was decoded, which is a cycle late for ``B; NOP 5``
  (s1, workload handler returns). It is now recorded when its branch is the first one in
  the decode window.
- A read's guess took the next atom even when an earlier branch in the queue owned it.
  A direct target whose atom arrives later now waits in the register that already held
  the buffer's own early target, and is recorded once its branch is first in the window
  and its atom is a 1 (workload).
- A location of count 3 or less waited for its exception or sync to reach the packet
  behind the lookahead. The location's unused payload register now takes the vector while
  the location waits behind, the vector is fetched three packets before the switch, and a
  location of 2 switches together with its first packet (r3, s4, workload). The vector of
  a location that switches right after the last branch in flight is read ahead like a
  second branch's target (m3).

The first version of these checks put the decode decisions and the queue scan in front
of the target buffer's address registers. Synthesis then estimated misses of 0.3 to
0.6 ns, and placement missed by up to 0.49 ns. The late records now take only a free or finished buffer, come from registers
and a scan of the two-entry window alone, and win over the read's own guess, so no
select waits for the read data. The register beside the buffer loads its address on
every capture, with only its valid bit depending on the read data. The decoder gained
three flops and the ingest one. By ``make unit-counts`` the decoder went from 21,062 to
21,374 cells and the ingest from 5,065 to 5,195, and the flat netlist from 42,302 to
42,931.

.. code-block:: text

   flow: placed, worst setup slack 0.083 ns, total 0.000 ns
   === trd_decoder ===
       21374   181267.597 cells

What is left. The workload loses 6 cycles in 2,209. A location of count 1 costs the
cycle of its own replacement (1). A location reached right after a loop whose later
iterations are replayed needs a replacement of its own, since its count skips the
replays at once (2, one for each such location). At the end of the workload's first pass
the sync behind its location is parsed a cycle late, because the two packets before
it were taken in one cycle (2). A location of 2 whose using branch lies beyond the
two-entry window when the vector should be read costs a cycle (1). In the protocol run,
two branches taking effect one cycle apart still share one target buffer (m2), and in m4
a direct branch decoded in the cycle before the NOP that cuts the first branch short has
its target read at that branch's switch, while a direct branch behind a predicated branch
that is not taken in the same read gets no early target. These stay listed as open. The
model checks and both Murphi models pass unchanged, and every record matched the
reference model in all twelve runs.

At ``4175f5b`` we traced the six cycles again, with the loop buffer's output and the trace
packets taken added to the per-cycle print.

- Two locations of the workload fall inside a loop whose later iterations are replayed.
  The count cuts the replay short, and the replacement then waited in the decoder's
  event register until the last replayed packet had gone, and took a commit cycle of its
  own (one cycle at each). The loop buffer now passes that last replayed packet with the
  replacement's range end, reason, stamp and retire uses, and takes the replacement in
  the same cycle. The records are those of a packet that switches to a vector.
- A location of 2 behind the last atom of a loop branch had its vector read a cycle
  late (one cycle). The packet before the branch is eight instructions long and starts
  at window slot 7, so the branch sat in slot 16, the first slot behind the two-entry
  window, where the scan that decides the vector read did not look. That slot now joins
  the scan at its end, from registers.

Both fixes together took the workload from 2,209 to 2,206 cycles for its 2,203 packets.
The other cases did not move.

Timing was the hard part. Placed slack moved by several tenths of a nanosecond between
codings of the same function, on the same paths as before (read data into
``tb_target``, ``fetch_addr`` and ``entry_valid``, and the window into ``fetch_addr``).
A scan of the whole queue entry behind the window placed at -0.26 to -0.52 ns, and the
loop fix alone at -0.38 to -0.45 ns. With the single slot, codings of the loop buffer
and of the slot's selects placed between -0.56 and +0.018 ns, and we kept the one at
+0.018 ns, where the loop buffer's ready takes the replacement straight from the
decoder's event register. The margin is thin, and any later change in the decoder or
loop buffer should be placed before it is kept. Synthesis before repair gives the decoder's worst endpoint as
-3.61 ns against -3.19 ns before, which did not predict the placed result.

.. list-table::
   :header-rows: 1

   * - ``make unit-counts`` and flow
     - ``f175458``
     - ``4175f5b``
   * - ``trd_decoder``
     - 21,374
     - 21,370
   * - ``trd_loop``
     - 1,846
     - 1,654
   * - ``trd_ingest`` (unchanged)
     - 5,195
     - 5,070
   * - units together
     - 42,463
     - 42,058
   * - flat netlist (``make synth``)
     - 42,931
     - 42,544
   * - placed worst setup slack at ss
     - +0.083 ns
     - +0.018 ns

The ingest count moved with no change to its RTL, so differences of this size are
synthesis noise. The loop buffer gained one flop (the last replay) and the decoder none.

.. code-block:: text

   flow: placed, worst setup slack 0.018 ns, total 0.000 ns
   RATE workload 0.9986 (2203 packets, 2206 cycles)
   LATENCY workload LAT_MAX 15, bench bound 393 over 69 records

What is left. The workload loses 3 cycles in 2,206.

- A location of count 1 still costs its replacement's cycle (1, at a loop whose first
  body packet an exception replaces). To switch with the SPLOOP packet before it, the
  decoder takes the loop packet there, and the location and the exception must go in
  the next cycle together with the first packet at the vector. The parser loads one
  packet a cycle, so the packet after the exception is not parsed by then, and the
  decoder may decode at the vector only when it knows that this packet is no location,
  since a location there would count from the vector's first packet. We tried this with
  two new lookahead outputs: the exception's type beside its peeked vector, and whether
  the packet at the FIFO head, not parsed yet, is a location, which comes through the
  FIFO's read multiplexer. It saved the cycle and every record still matched, in the
  twelve runs and in 42 more seeded runs, but it placed at -0.004 to -1.30 ns over 31
  codings (median about -0.3 ns), so it is not in. A parser that loads two packets a cycle
  would keep the read multiplexer out of the decode decision, at the cost of a third
  32-bit read port on the FIFO.
- At the end of the first pass (2), a predicated indirect branch takes its atom and its
  target in one cycle. The location of 3 behind them is presented in the next cycle and
  the sync behind it one cycle later, so the sync's vector reaches the fetch side two
  cycles after the read that the switch needs. Reading it in time needs the third FIFO
  word from the head (the sync's second word) in the cycle the pair is taken, and a read
  of the vector into the queue while the target buffer serves the branch's own switch.
  We did not try this in this period.

The protocol run's m2 and m4 were not worked on. All twelve runs passed in Verilator and
in the four-state simulator except for the rate checks of the workload and of m2 and m4,
and every record matched the reference model. ``make bench-model`` and both Murphi
models (``make model``) pass, the latter unchanged.

At ``rate3`` we took the latency of an exception inside a replayed loop first, then the
three cycles that the workload still lost and one cause in m4, each found again in a
per-cycle print of the decoder, the loop buffer and the lookahead.

- ``loop_exception`` read 44 cycles. The location names a packet 37 replays after the
  body's last packet, and the decoder took the exception in the cycle after that packet
  left, when the loop buffer had not even started the replay. The loop buffer now tells
  the decoder when more than four replays are left (``replay_far``), and the decoder's
  own event register marks a last body packet that starts such a replay. While either
  holds, the decoder decides nothing and reads no trace packet, vectors included. It
  holds at most one event during a replay anyway, so no case lost a cycle. The
  exception is now read with four replays to go and ``LAT_MAX`` reads 10.
- A location of 1 behind the loop packet (1 cycle). The SPLOOP packet now switches to
  the vector that the location behind the lookahead shows, and takes the loop packet and
  the location. The exception is taken in the next cycle with the first packet at the
  vector. That packet is decoded only if it needs no trace packet and a new ingest
  register says that the word at the FIFO head is present and no location. The register
  is loaded from the first three FIFO words by how the parser moves, so the decode
  decision does not see the read multiplexer, which is what placed the earlier attempt
  badly.
- The sync behind a location of 3 at the end of the first pass (2 cycles). While both
  lookahead stages are full, the ingest now registers a location of 3 or less at the
  FIFO head and, from the third FIFO word, the vector behind it. When the predicated
  indirect branch takes its atom and target and its target is already in the buffer, the
  vector is read ahead into the queue entry that the branch's switch hands to the
  buffer, and the buffer takes the vector at that switch. The sync's stamp is taken at
  that read and waits in the ingest until the sync is parsed.
- In m4 a direct branch decoded in the cycle before the NOP that cuts the first branch
  short (1 cycle in each pass). Its target is now read ahead from the decode window,
  as an indirect branch's target already was from the lookahead. The buffer was still
  reading its second entry in that cycle, so the read ahead may now go while that read
  stands in the fetch register.

.. code-block:: text

   RATE workload 1.0000 (2203 packets, 2203 cycles)
   LATENCY workload LAT_MAX 13, bench bound 392 over 69 records
   LATENCY loop_exception LAT_MAX 10, bench bound 370 over 5 records
   RATE m4_nop_cut 0.9333 (56 packets, 60 cycles)
   flow: placed, worst setup slack -0.177 ns, total -3.353 ns

The hold also shortened the cases where a long replay stood between a read and its use,
although their latency is not held to the limit: ``LAT_MAX`` of ``loops`` went from 74 to
13, of ``errors_b`` from 46 to 12, and of ``loops`` in the seeded random run from 78 to 19.
``loop_bodies`` stays at 53, which comes from a line miss in its first pass.

All twelve runs passed in Verilator and in the four-state simulator except the rate
checks of m2 and m4, and so did 59 more seeded random runs (seeds 2 to 60). Every record
matched the reference model. ``make bench-model`` and both Murphi models pass unchanged.

.. list-table::
   :header-rows: 1

   * - ``make unit-counts`` and flow, 4 threads
     - ``56d91e8``
     - ``rate3``
   * - ``trd_decoder``
     - 21,370
     - 24,156
   * - ``trd_loop``
     - 1,654
     - 1,915
   * - ``trd_ingest``
     - 5,070
     - 5,858
   * - units together
     - 42,058
     - 46,514
   * - flat netlist (``make synth``)
     - 42,544
     - 44,361
   * - placed worst setup slack at ss
     - -0.311 ns
     - -0.177 ns
   * - placed endpoints below zero
     - 173
     - 33

The flop count went from 7,459 to 7,506. The decoder's figure from the synthesis that
keeps the units apart grew far more than its logic. Before the m4 change it counted
23,545, and with the two vector terms of the sync fix tied off 20,484, while the flat
netlist stayed at 43,093 and 43,130. Most of the unit figure is therefore how that
separate synthesis times the decoder's new inputs from the ingest. The ingest's third
FIFO word is real area, about 600 cells for a 30-bit read port and its register. The
image cache, which did not change, moved from 9,096 to 9,588.

Placed slack again moved widely between codings of the same function. The hold alone
placed at -0.572 ns with its term beside the other terms of ``active`` and at -0.335 ns
with the same term folded into the decode enable first. With the location fix as well
it placed at -0.092 ns. With the sync fix it placed at -0.191 and -0.117 ns over the same
two codings of the hold, and at -0.516 ns when the sync fix compared the buffer with the
target packet's second word directly. The m4 change then placed at -0.263 ns while it
still waited for the buffer to finish, and at -0.177 ns as kept. The unchanged tree
placed at -0.311 ns with the same command, 0.33 ns below the +0.018 ns that the main flow
gave at 8 threads, so a figure from this period says little about the routed result.
Routing was not run.

What is left. The workload loses no cycle. A location of 1 behind an atoms or
indirect-target packet, or behind a loop packet whose vector's first packet needs a
trace packet or is followed by a location, still costs its replacement's cycle, and so
does a location of 1 or 2 behind a pair taken in one cycle, but no rate window has
them. m2 (0.912) was not worked on: two branches that take effect one cycle apart still
share one target buffer. In m4 (0.933) the direct branch behind a predicated branch that
is not taken in the same read still gets no early target, which costs 2 cycles a pass.
Its target would have to come from a second scan of the window into the buffer's
address, which we did not try in this period. The half-cycle path from the bank read
data into ``tb_target``, ``tb_seq_addr`` and ``fetch_addr`` is still the worst one, and no
change in this period took logic off it.

What gained. At ``rate4`` we took the two rate misses of the protocol run, m4 first, each
found again in a per-cycle print of the decoder's fetch register, read stage, queue,
target buffer and branches in flight.

- m4 lost two cycles a pass at ``B 0x2800`` (predicated, not taken), ``B 0x2C00``,
  ``NOP 5``. The read of 0x2000 selects only its first branch for the buffer, which is
  the one not taken, so the target of the second was read only when ``NOP 5`` switched to
  it, and 0x2C00 was decoded three cycles after the NOP instead of one. The read's second
  direct branch now leaves its target, entry and bank in a register of its own. When the
  first branch ahead in the window is predicated and its atom at the lookahead is a 0, a
  second scan of the window finds the first branch of a later packet, and if that is the
  kept one, is unpredicated and has a NOP of five or more cycles behind it, its target is
  fetched into a free buffer in that cycle. The scan decides from registers and the
  lookahead alone.
- m2 lost one cycle at every other switch of its six branches, which take effect one
  cycle apart. The read ahead of the second target stood in the fetch register at the
  first switch, and the buffer then read the same target again, so the third target was
  fetched a cycle late, and so on down the chain, with the exception's vector last. At a
  switch whose read ahead of the next target is in the fetch register and hits in full,
  the buffer now counts that read as its first one, and the fetch register reads ahead
  the third branch's target, or the vector of a location of 3 that switches right after
  the second branch.

Both changes act only in the protocol run. Neither the second-branch fetch nor the chain
fired in any other run or in seeds 2 to 60 of the random run, so the records of these
paths are checked by m2 and m4 alone.

.. code-block:: text

   RATE m2_six_in_flight 1.0000 (62 packets, 62 cycles)
   LATENCY m2_six_in_flight LAT_MAX 12, bench bound 252 over 17 records
   RATE m4_nop_cut 1.0000 (56 packets, 56 cycles)
   flow: placed, worst setup slack -0.163 ns, total -4.768 ns

.. list-table::
   :header-rows: 1

   * - Case
     - ``rate3``
     - ``rate4``
   * - m2_six_in_flight, rate
     - 0.912 (62 in 68)
     - 1.000 (62 in 62)
   * - m2_six_in_flight, ``LAT_MAX``
     - 14
     - 12
   * - m4_nop_cut, rate
     - 0.933 (56 in 60)
     - 1.000 (56 in 56)

No other rate or ``LAT_MAX`` moved in the twelve runs. All twelve pass in Verilator and
in the four-state simulator, and so do seeds 2 to 60 of the random run. Every record
matched the reference model, and ``make bench-model`` and both Murphi models pass
unchanged.

Timing again decided the coding. The first m4 coding selected the second branch's target
from the window entries by the scan's slot, a 30-bit select over six entries and eight
banks. Over nine codings of the scan and of its way to the buffer, alone and with the
chain, it placed between -0.28 and -1.60 ns, with about 2,700 more cells flat. Sharing
the decoder's own target select placed at -0.81 ns, since the scan's slot then also
picks the decoded branch's target that the switch compares. The kept register costs 37
flops, and the read data reaches only that register. The chain placed between -0.065 and
-0.348 ns alone, depending on how ``tb_count`` and the fetch address's select were
written, and the kept coding gives the chain its own input to that select ahead of the
other requests. Renaming the new signals alone moved the placed slack from -0.163 to
-0.275 ns, so the figures below carry a noise of about 0.1 ns.

.. list-table::
   :header-rows: 1

   * - ``make unit-counts`` and flow, 4 threads
     - ``rate3``
     - ``rate4``
   * - ``trd_decoder``
     - 24,156
     - 25,610
   * - units together
     - 46,514
     - 47,967
   * - flat netlist (``make synth``)
     - 44,361
     - 45,548
   * - registers
     - 7,506
     - 7,543
   * - placed worst setup slack at ss
     - -0.177 ns
     - -0.163 ns
   * - placed total negative slack
     - -3.353 ns
     - -4.768 ns
   * - placed endpoints below zero
     - 33
     - 85

The worst paths are still the bank read data into ``fetch_addr``, ``tb_seq_addr`` and
``tb_target``. More endpoints sit just below zero than before, and routing, which costs
about 0.3 ns more, was not run.

What is left. m2 and m4 run at 1.0, and every rate window passes, ``r4_branch_chains``
still within its 142 allowed cycles. A chain whose read ahead misses or brings fewer
than eight instructions falls back to reading its target again, and a direct branch
behind a not-taken predicated branch still waits when it is not the read's second
branch, when no long NOP follows it in the window, or when a branch is in flight. No run
has either case. The losses of locations of 1 and 2 listed at ``rate3`` are unchanged.

Rings after the freeze
----------------------

The requirement is one execute packet per core cycle on hits, so the rate check now holds
every window to it, and two runs measure what the RTL frozen at ``30cbbf7`` loses. The
``rate_rows`` run has one event of a row of the specification's cost table in every turn
of 10 to 15 ordinary packets. The ``rate_cases`` run has rings with branches in earlier
branches' delay slots and none of the table's events. We read the lost cycles in
waveforms of a scratch build of the bench and found seven causes:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cause
     - What stops the decode
     - Where it shows
   * - (a)
     - the buffer's first read of a waiting target lands before the switch, but its first
       branch's target is read only from the cycle after, because the early load needs a
       NOP of five or more in the read
     - ``rate_h_delay_branches``, ``rate_ring_b``
   * - (b)
     - no term reads a direct target decoded in a switch cycle, and sequential reads take
       the next slots
     - ``rate_h_delay_branches``, ``rate_ring_a``, ``rate_ring_c``
   * - (c)
     - read aheads are timed in DSP cycles, so branches 3 to 5 DSP cycles apart that take
       effect in consecutive decode cycles get none
     - ``rate_ring_a``, ``rate_ring_b``
   * - (d)
     - a chain of switches in every cycle never restarts its read aheads, so the buffer
       reads each target twice
     - ``rate_i_target_chain``
   * - (e)
     - a location of 4 behind a predicated indirect branch taken with its target: the
       vector is parsed a cycle after the pair
     - ``rate_j_location_4``
   * - (f)
     - a location that names the packet where the oldest branch takes effect: the
       compare that sends the buffer to the vector is strict
     - ``rate_j_location_6``
   * - (g)
     - a location that names the second branch's target: the buffer holds the first
       branch's target when the location switches
     - ``rate_j_location_7``

A scratch copy with eight changes, one for each cause and two for (c), brought ``H``,
the three ``J`` cases and ``rate_ring_a`` to 1.0. Three of them add only registered terms
and were kept: the strict compare became ``<=`` for (f) (``6699435``), read aheads start
again when the oldest branch takes effect next and the buffer's first read stands in the
fetch register, for (d) (``dfba833``), and the buffer goes to the vector at the first
switch for (g) (``2f6ad02``). The read ahead counted as the buffer's first read (c52904c's
change, ``147ec33``) came in with the queue-entry mends. The others put new terms on the
decode decision, the slice cycle's fetch bypass or the fetch-address select, where setup
had 0.002 ns, and were not taken.

.. list-table:: Cycles on the bench's quick build (packets in parentheses)
   :header-rows: 1

   * - Case
     - ``30cbbf7``
     - the RTL of ``signoff-29``
   * - ``rate_h_delay_branches`` (99)
     - 121
     - 121
   * - ``rate_i_target_chain`` (132)
     - 198
     - 133
   * - ``rate_j_location_4`` (176)
     - 187
     - 187
   * - ``rate_j_location_6`` (198)
     - 220
     - 198
   * - ``rate_j_location_7`` (209)
     - 230
     - 209
   * - ``rate_ring_a`` (242)
     - 265
     - 265
   * - ``rate_ring_b`` (330)
     - 374
     - 363
   * - ``rate_ring_c`` (352)
     - 407
     - 386
   * - ``dense`` (6,003)
     - 6,068
     - 6,061

The cycle left in ``rate_i_target_chain`` is the stall in which the chain restarts after
the first turn's line misses. In ``rate_ring_a`` three targets switch in consecutive decode
cycles while the third read ahead counts DSP cycles, and in ``rate_ring_c`` a direct branch
decoded in a switch cycle is needed right after the target's first packet, so its read
would have to be decided a cycle before the branch decodes. Neither was tried. The rows of
the cost table are unchanged by these changes (``rate_rows``, 19 of 27 windows over).
