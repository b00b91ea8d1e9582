Flamenco-TRD protocol models
============================

Two Murphi models, checked with rumur, cover the parts of the block where requests
meet: the trace packets between the ingest FIFO's two read pointers and the tracker,
and the fetch, decode and commit pipeline cycle by cycle. They are run by
``make model`` outside CI and are built in ``build/murphi/`` (C compiled with
``-O2 -mcx16``, two threads). Idle fields are undefined in both, to keep the state
count down.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 12 12

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``trace_protocol.m``
     - 5 execute packets, FIFO of 7 words, atoms packets of up to 2 atoms,
       2 idle words, at most one unexpected packet
     - 6,226,053
     - 32 s
     - no error
   * - ``fetch_pipeline.m``
     - 12 instructions in 3 lines of 4, 2 line slots, fetch queue of 4,
       2 branches in flight, delay of 3 cycles, NOP of 2 cycles
     - 306,933
     - 15 s
     - no error

Both models were also run once with a rule deliberately broken, to show that they
can fail. Neither broken variant is kept in the models.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Model
     - Broken rule
     - Result
   * - ``trace_protocol.m``
     - the retire parser frees an atoms packet after its first atom
     - ownership assertion after 492,074 states (3 s)
   * - ``trace_protocol.m``
     - FIFO of 6 words instead of 7
     - deadlock after 1,749,301 states (14 s)
   * - ``fetch_pipeline.m``
     - decoder gate enabled by the tag hit alone (the R1 failing case)
     - liveness violated, the run never reaches its last packet

Trace protocol model
--------------------

A nondeterministic program of five execute packets is chosen first. Each packet is
plain, a predicated branch, an unconditional indirect branch, a SPLOOP with one or
two replayed iterations, or the packet named by a location, followed by an
exception or a sync. The trace producer runs the program and emits its packets in
execution order. It packs neighbouring atoms into one packet or closes a packet
early, adds idle words between packets, and can insert one stray (type 7 or more)
packet or replace one packet with one of the wrong kind. It then sends a sync and
the end of the run.

The tracker has a fetch side that meets packets one ahead of decode (standing for
four decode cycles) and takes their trace packets through the lookahead pointer,
a decoder, and a commit stage that retires a branch two packets after its issue
(standing for five delay slots) and a SPLOOP when it is reached. Every packet
carries the number of the execute packet that the producer meant it for.

The model checks these properties:

- ownership: no entry is written while it is still held, and no entry is freed
  before the lookahead has passed it and all its uses have retired;
- data: every atom, target and loop packet goes to the branch or SPLOOP it was meant
  for, the loop packet's count equals the replayed iterations, the location's count
  names the packet that the producer replaced, and no replaced packet is decoded;
- order: every retire event matches the packet or atom at the retire pointer, so
  retire order equals lookahead order;
- unexpected packets: the error is raised at the execute packet the rules below
  give, everything read so far is freed, and tracking restarts at the next sync;
- deadlock: every state other than the completed run has a rule enabled.

The model leaves out addresses and record contents, multi-cycle NOPs, the loop's
early-exit arithmetic, predicated indirect branches, a location inside a loop body,
a sync after a location together with an unexpected packet, the resync command,
the Gray pointers and the clock crossing, and resets.

Fetch pipeline model
--------------------

The program has one or two direct branches (the second in the delay slots of the
first, each unconditional or predicated, targets 4 or 8), an optional NOP, and a
last packet at 7 and at 11. Lines 0 and 1 start resident or not, line 2 never.
Every core cycle runs the tag compare on the fetch address and the next line, the
read, the decoder region behind its gate (capture into the fetch queue or target
buffer, predecode of the direct target, branch effect and decode), the line
request and the end of a fill. Atoms arrive at any cycle and fills take any number
of cycles. A reference applies execution-order rules 1, 2 and 4 in DSP cycles,
separately from the pipeline's own countdown.

The model checks that every decoded packet is the next one in execution order, that
a line is requested only for the packet that the path executes next (R2), and that
every run reaches its last packet (a liveness property, which also catches a packet
lost to a closed gate, the R1 case). Covers confirm that two branches are in flight,
that the decoder waits for a late atom with the target in the buffer, and that it
waits with nothing fetched.

The model leaves out indirect branches and the trace lookahead (covered by the
trace protocol model), SPLOOP and the loop buffer's replay, execute packets of more
than one instruction and the boundary finder, fill beats against reads of the same
bank, invalidation, exceptions and the 64 tags. The loop buffer is therefore not
model-checked and rests on the testbench.

Counterexamples
---------------

Idle words fill the FIFO (trace protocol, as the documents stood).

1. Unconditional indirect branches at packets 2 and 3, exception at packet 4.
2. The FIFO holds the target for packet 2, one idle word, the target for packet 3,
   the location, and the first word of the exception, which fills its 7 words.
3. The decoder has reached packet 3 and waits for the exception packet, which it
   reads when the count is one short.
4. The branch at packet 2 would take effect at packet 4, so it never retires before
   the exception and its entries are never freed. Nothing moves.

Idle words are padding of any length, so at full size enough of them behind one
branch in flight stop the block at any ``INGEST_DEPTH``.

FIFO too small (trace protocol, 6 words). The same program without idle words needs
2 + 2 + 1 + 2 words held at once and stops at 6 words.

Branches behind a cut-short NOP (fetch pipeline, from the pipeline's first version).

1. Branch A issues, branch B issues in its delay slots, then a NOP runs past A's
   effect.
2. The pipeline counted all NOP cycles off B's delay, so when A was not taken B
   took effect one packet late, and when A was taken B came due together with A.

Target read that misses (fetch pipeline, first version).

1. Line 0 resident, lines 1 and 2 not. Unconditional branch at 0 to 8, predicated
   branch at 1.
2. The predecoder sends 8 to the next-address step and parks the sequential address.
3. The read of 8 misses and, as a prefetch miss, stops all fetching, so the parked
   sequential address is lost.
4. Packet 2 is in a resident line, so it is never requested and never read.

Gate closed at a branch effect (fetch pipeline, with the five enable terms).

1. Line 0 resident, lines 1 and 2 not. Unconditional branch at 0 to 8, predicated
   branch at 1.
2. The target read misses, the sequential read of line 1 misses and stops, and
   packets 1 to 3 are decoded from the queue.
3. At the effect of the branch at 0 the queue, window and target buffer are empty,
   no read was issued, and no redirect is pending yet.
4. All five enable terms are 0, so the decoder is not clocked and never takes the
   effect that would raise the redirect.

Rules for the specification
---------------------------

The models needed these rules, which the documents did not give. They go into the
specification, and the RTL follows them.

1. The FIFO's write side drops idle words, so they never take an entry. It keeps one
   bit that tells a packet's first word from its second, so that a second word
   whose top bits are 0 is not taken for an idle word.
2. ``INGEST_DEPTH`` must hold, at once, the packets of every branch in flight and
   every packet read ahead, plus either a location with its exception or sync, or
   the next packet. With two branches in flight the model needs 7 words, passes at
   7 and stops at 6.
3. A predicated branch retires its atom in the cycle it takes effect or would have
   taken effect, so that retire events stay in use order.
4. An exception or sync does not use ``rt_flush``. The branches it drops still send
   their retire events, in order, followed by one each for the location and the
   exception or sync, because the lookahead may already have read packets for the
   code at the vector. ``rt_flush`` is used only after an error, a resync command
   or a restart.
5. A branch whose effect falls on the packet that a location names is dropped, and
   the range ends with reason ``exception`` or ``sync``.
6. A location's count starts after the execute packet that took the last use of the
   previous packet (or after the packet that the previous location named), counted
   in decode order, not from the cycle in which the location is read.
7. The fetch side passes an execute packet only while the next packet is known and
   is not an unread location. Packets inside a location's count need no packet, and
   the decoder stops one packet short of the named one until the exception or sync
   has been read.
8. A packet that no event can use (type 7 or more, an invalid count, an exception
   or sync without a location) is found at the execute packet after the one that
   used the previous packet. A packet of a usable but wrong kind is found at the
   event that needs a packet. The block then frees everything the lookahead has
   passed and skips, freeing as it goes, up to the next sync.
9. When a multi-cycle NOP runs past the effect of a branch in flight, the later
   branches count only the cycles up to that effect. If the branch turns out not
   taken, the rest of the NOP is then counted off them, and a branch that reaches
   its effect this way takes it in the next cycle before anything else decodes.
10. A read for the target buffer that misses gives up only the target, and the
    sequential reads that it displaced go on. The target's line is requested when
    the branch takes effect and the decoder needs it.
11. The decoder gate's enable also includes a branch in flight at its effect (a
    commit-region register), so that a taken branch with nothing fetched is still
    taken, and a late atom finds the decoder clocked.
