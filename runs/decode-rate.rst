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
   * - workload
     - 0.983
     - 0.986
     - 0.990
     - 0.990
     - 0.997
   * - r2_return_end
     - 0.987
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
   * - r4_branch_chains (142 cycles allowed)
     -
     -
     -
     - 0.931
     - 0.944
   * - s1_exception_60
     -
     -
     -
     - 0.992
     - 1.000
   * - s3_wide_not_taken
     - 0.961
     - 0.961
     - 1.000
     - 1.000
     - 1.000
   * - s4_self_loop
     - 0.958
     - 0.958
     - 0.972
     - 0.972
     - 1.000
   * - s6_two_line_return
     -
     -
     -
     - 0.913
     - 1.000
   * - m2_six_in_flight
     - 0.816
     - 0.886
     - 0.886
     - 0.912
     - 0.912
   * - m3_two_atoms
     - 0.929
     - 0.929
     - 0.963
     - 0.963
     - 1.000
   * - m4_nop_cut
     - 0.875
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
