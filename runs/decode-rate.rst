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
   * - workload
     - 0.983
     - 0.986
     - 0.990
     - 0.990
     - 0.997
     - 0.999
   * - r2_return_end
     - 0.987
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
   * - r4_branch_chains (142 cycles allowed)
     -
     -
     -
     - 0.931
     - 0.944
     - 0.944
   * - s1_exception_60
     -
     -
     -
     - 0.992
     - 1.000
     - 1.000
   * - s3_wide_not_taken
     - 0.961
     - 0.961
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
   * - s6_two_line_return
     -
     -
     -
     - 0.913
     - 1.000
     - 1.000
   * - m2_six_in_flight
     - 0.816
     - 0.886
     - 0.886
     - 0.912
     - 0.912
     - 0.912
   * - m3_two_atoms
     - 0.929
     - 0.929
     - 0.963
     - 0.963
     - 1.000
     - 1.000
   * - m4_nop_cut
     - 0.875
     - 0.903
     - 0.903
     - 0.903
     - 0.903
     - 0.903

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
