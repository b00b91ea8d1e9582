Design review
=============

The plan was reviewed twice, by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below came with a failing case, was checked, and
changed the plan as its fix says. The last column names the test or run that covers it.
Every case named in the first two tables passes at commit ``a08fe98``, rates included. The
results of the cases for the revised plan are in the testbench document's section on
results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last packet of a resident line is read while the fetch moves on to a missing
       line. With the hit alone as the decoder gate's enable, the fetch queue does not
       capture the packet and the decoder waits for it forever.
     - high
     - The enable is this cycle's hit, a read issued last cycle, or an undecoded
       instruction in the queue or window. The added terms come from registers. The
       queue loads only after a read that hit.
     - ``review_a`` run, case ``r1_line_end``
   * - R2
     - A taken return ends a line whose successor is not cached. A speculative fill of
       the successor stalls decode and evicts a live line, or nothing ever hits again.
     - high
     - A prefetch that misses stops and requests nothing. A line is requested only when
       the decoder needs it.
     - ``review_a`` run, case ``r2_return_end`` (rate 1.0, no request)
   * - R3
     - With the trace read only at the FIFO head and popped at retirement, a return's
       target sits behind a predicated branch's atoms for two to four cycles after it is
       needed. Sync, loop and exception packets are never popped.
     - high
     - Two read pointers: the lookahead reads packets as the fetch side meets their
       events, the retire pointer frees them as they retire.
     - ``review_a`` run, case ``r3_lookahead`` (rate 1.0); latency figure of
       ``workload``
   * - R4
     - ``B X`` then ``NOP 5``: X is needed two cycles after the branch decodes, but a
       fetch started at decode delivers it in three.
     - high
     - The predecoder's direct target goes to the next-address step at the end of the
       read cycle, into the target buffer.
     - ``review_a`` run, case ``r4_branch_chains`` (0.944, within the 142 cycles that
       the model allows for branches whose own packet outlasts the delay slots)
   * - R5
     - Full-width packets entered at slot 4 touch two fetch packets each, so one
       aligned read a cycle gives 6/7 of the rate.
     - medium
     - Every bank gets its own address, so one read returns eight instructions from any
       slot. A second compare covers the next line.
     - ``review_a`` run, case ``r5_full_width`` (rate 1.0)
   * - R6
     - A synchronized ``hresetn`` release leaves the AHB slave in reset at the first
       transfer after release, which completes OKAY and is dropped.
     - high
     - The AHB slave takes ``hresetn`` directly, timed with recovery and removal. Only
       the copy into CORE_CLK is synchronized.
     - ``registers`` run: a write and reads on the first HCLK edge after release
   * - R7
     - A Gray count of 0 to 95 at a depth of 48 changes three bits at the wrap, so the
       read side can see 63 entries.
     - high
     - Even depths only, with pointers counting through the 2 x depth codes centred in
       the next power of two.
     - proof of the one-bit step at depths 16, 32 and 48 (``make formal``), seen to fail
       on a plain Gray count; every testbench run at 16, 32 and 48 (``make bench`` and
       ``make bench-depths``), all passing at 32 and 48, and at 16 all but the protocol
       run, whose ``m2_six_in_flight`` loses 3 cycles because the FIFO is too shallow
   * - R8
     - At 3.415 mm2 with a 40 um south band the spine holds 30,000 cells at about 75%
       and ends near 85%.
     - high
     - Rows flush with both core edges, configuration beside the record buffer, a spine
       of about 200 um, spine density at most 60% at the start.
     - floorplan check in CI. The spine was at 62.7% on 380 rows with the larger
       netlist, and the decoder's wiring did not route there, so the layout takes 460 rows:
       spine 35.3%, starting utilization 28.5% at ``a08fe98``, listed as open (run records
       on the spine height and on taller cores)
   * - R9
     - Gates anywhere in 1.0 to 1.8 ns with trees of 1.4 to 1.6 ns allow 1.0 ns of
       skew, and 1.8 + 1.6 ns of insertion is 3.57 ns with the late derate.
     - high
     - Gates at 1.4 ns within 0.1 ns, trees at 1.5 ns within 0.1 ns, insertion at most
       3.3 ns nominal, 0.2 ns of skew kept for OCV.
     - trunk record script (``make trunk``), on every layout with a clock tree; on the
       routed layout of run ``signoff-18`` the gates stand at 1.22 to 1.74 ns, and
       insertion (3.79 ns) and skew (0.81 ns) miss at the cache gate's far registers,
       listed as open (run records on clock trials and sign-off)
   * - R10
     - In R0 and MX the first column's control pins face the west core edge, and the
       north row's port 1 pins face the north edge, with no space to reach them.
     - high
     - A routing gap of at least 10 um west of the first column, a 10 to 15 um die
       margin on every edge, and gaps on every side of the record buffer where its pins
       land.
     - floorplan check in CI (macro pins and gaps); routing at sign-off, not yet run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An exception 60 packets into 100 packets of straight-line code is known only from
       its own packet. Read at once, its record leaves far beyond 20 cycles. Read late,
       nothing marks where decode must stop.
     - high
     - A location packet, read at once, names the execute packet. The exception packet
       is read four decode cycles before it. Decode goes on only while the next
       packet's type is known.
     - ``review_b`` run, case ``s1_exception_60`` (records, latency and rate 1.0)
   * - S2
     - A predicated branch and ``NOP 5`` end a line, the target waits in the target
       buffer and the atom is late. The gate closes with nothing to reopen it.
     - high
     - Two more registered enable terms: a valid target-buffer entry and a pending
       redirect.
     - ``review_b`` run, case ``s2_late_atom``
   * - S3
     - Reading every direct target whatever the outcome needs two reads per full-width
       packet with a not-taken branch, halving the rate.
     - high
     - The lookahead gives the atom when the predecoder finds the branch, and only the
       path that runs is read.
     - ``review_b`` run, case ``s3_wide_not_taken`` (rate 1.0)
   * - S4
     - A one-packet loop of taken branches ends a range every cycle, and two-word
       records cannot leave at one range a cycle.
     - medium
     - One-word short records for ranges near the previous one, repeat marks for equal
       ranges, and two-word records in the latency table.
     - ``review_b`` run, case ``s4_self_loop`` (rate 1.0)
   * - S5
     - One reset alone leaves the other side of the ingest FIFO's pointers, so the core
       parses old words, and ``trace_ready`` stays high while the parsers are in reset.
     - high
     - Either reset clears both sides of the FIFO, each released through its own
       synchronizer, and ``trace_ready`` waits for both.
     - ``reset_core`` and ``reset_trace`` runs, ``reset_min`` at the minimum length
   * - S6
     - A read across two lines with only the first one cached has no defined result,
       and it hangs or decodes stale slots.
     - medium
     - Each slot of a read has its own valid bit from its own line's compare. The next
       line is requested only when the decoder needs it.
     - ``review_b`` run, case ``s6_two_line_return``: no request, no hang, rate 1.0

Revised fetch path and outline
------------------------------

After the first routed layouts the plan was revised: a register beside each bank, the fetch
queue in bank order, a new cell plan and the 48% outline. These findings were raised
against that revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - All fetches hit, and each target holds ``B`` to the next target and then
       ``NOP 5``. If predecode follows the read register, a target is known two cycles
       after its branch's read and the next one is read a cycle late, so the chain runs at
       two packets in three cycles, and a branch packet of six cycles or more costs two.
     - high
     - Each bank's predecoder adds its direct target in the SRAM's half cycle, with only
       local wire ahead of the register, and the next cycle selects the first target and
       compares it with the tags at once.
     - ``review_a`` run, cases ``r11_nop_chains`` and ``r11_jump_chains`` (branch in
       every slot of a read, rate 1.0 on hits)
   * - R12
     - The last fetch packet of a line just filled on demand, with the next line absent.
       The read opens the gate, the read of the next line misses, and in the next cycle no
       enable term is true, so the packet is never decoded, or the next line is filled for
       nothing.
     - high
     - Registered enable terms for a valid read register and a valid target-buffer entry.
     - ``review_a`` run, case ``r12_fill_last_packet`` (with and without a return, exact
       records, no request for the next line)
   * - R13
     - One-instruction packets keep the fetch queue full, so a predicated branch is
       predecoded more than 30 decode cycles before it is decoded. An atom read then
       leaves its record about 41 cycles after the read, and an exception packet read as
       early about 36 cycles after.
     - high
     - The atom is read at predecode but never earlier than four decode cycles before its
       branch is decoded, and fetch runs ahead of decode only as far as that allows.
     - ``review_a`` run, case ``r13_long_runs`` (``LAT_MAX`` at most 20, rate 1.0)
   * - R14
     - At 389 rows the die is within 3,000 um2 of the outline limit at 48%, and the spine
       would hold about 70% against the 60% planned.
     - high
     - A die limit of 3,720,000 um2, the units that need not stand in the spine moved to
       the pocket beside the record buffer, and the wires across the spine counted from
       the placed netlist before detailed routing.
     - floorplan check and global routing at 48%
   * - R15
     - ``B T``, ``NOP 4``, ``ADD``, then ``T``. If only ``p``, the branch class and a
       target leave the bank slices, delay slots are counted in packets, and the switch
       to ``T`` comes three packets late with a wrong record.
     - medium
     - Each slice also passes on its predicate flag and NOP count, beside the selected
       targets.
     - ``review_a`` run, case ``r15_nop_delay_slots`` (branch in every slot of a read,
       exact records, rate 1.0)


Review of the bank slices
-------------------------

Before the decoder's RTL was changed to bank slices (a slice read register beside each
bank, the cross-bank selects moved to the next cycle, targets read out of their bank
columns on one-hot buses), the proposed change was reviewed by a review that had no part in
it and was given only the requirements, the specification and the change. It found four
faults, each with a worked case. The change was then built with these fixes, in commits
``d278e80`` (target columns) and ``b111710`` (slice read register), both cycle-equivalent to
the frozen RTL, but the block is not built from them: the first did not make the outline
route and the second misses the clock in the slice cycle (run record on the decoder's
bank slices). The last column therefore names what was run on those commits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - ``B X; NOP 5`` is the last packet of a line filled on demand, and the next line is
       absent. The sequential fetch misses, so no register asks for the read of X in the
       slice cycle, the cache gate stays closed and X is never read.
     - high
     - The registered slice-valid term opens the cache gate as well as the decoder gate.
     - ``b111710``: every testbench run and random seeds 1 to 1,000 give the frozen
       RTL's records on the same cycles
   * - B2
     - Storing the narrow fields in the bank columns makes them cross the spine once for
       each stored entry: about 572 to 734 wires at the cut west of the middle, against
       about 600 tracks, where the frozen RTL has about 485.
     - high
     - The narrow fields stay in the middle of the spine. Only the 30-bit targets stand
       in the columns and leave them on one-hot buses.
     - ``make cuts`` and global routing at 48% (run record on routing at 48%): 969
       nets at the hottest cut of ``d278e80`` against 684 tracks, so the fix stands
       but does not make the outline route
   * - B3
     - An exception vector fetched by a redirect in the read cycle is lost when the
       read holds an unconditional ``B Y``: the slice cycle takes Y, since nothing records
       that the redirect outranked the early target.
     - high
     - One register, set in the read cycle, says that the early target would have won
       (no redirect, flush or busy target buffer), and gates every slice-cycle select.
     - ``b111710``, as for B1; no directed case of its own
   * - B4
     - An indirect target taken early is the first read of its packet. Raising the
       lookahead read in the slice cycle moves the stamp one cycle later and makes the
       latency read low; raising it in the read cycle needs a half-cycle path across the
       spine.
     - medium
     - None needed: the frozen RTL raises no lookahead read for an early indirect
       target, so nothing moves. The lookahead's outputs and ``LAT_MAX`` stay the same.
     - ``b111710``, as for B1 (``LAT_MAX`` unchanged in every run)
