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
   * - workload
     - 0.983
     - 0.986
     - 0.990
     - 0.990
   * - r2_return_end
     - 0.987
     - 1.000
     - 1.000
     - 1.000
   * - r3_lookahead
     - 0.840
     - 0.894
     - 0.933
     - 0.955
   * - s3_wide_not_taken
     - 0.961
     - 0.961
     - 1.000
     - 1.000
   * - s4_self_loop
     - 0.958
     - 0.958
     - 0.972
     - 0.972
   * - m2_six_in_flight
     - 0.816
     - 0.886
     - 0.886
     - 0.912
   * - m3_two_atoms
     - 0.929
     - 0.929
     - 0.963
     - 0.963
   * - m4_nop_cut
     - 0.875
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

What is left. Three losses are by construction: a branch whose own packet lasts six cycles
or more loses one cycle (the testbench allows it), and a location of count 1 to 3 costs up
to 3, 2 and 1 cycles (the testbench does not allow it yet). Two branches taking effect one
cycle apart share one target-buffer set (m2, m4), an indirect ``B; NOP 5`` that no early
guess covers costs cycles (s1, workload), and a target buffer with only one read done at
the switch costs cycles (s4, s6). These stay listed as open.
