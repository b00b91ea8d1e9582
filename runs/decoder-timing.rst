Decoder timing at placement
===========================

The first placement of the full RTL (run ``place-1``, commit ``cf1e69b``) missed setup at
ss by 3.46 ns, with TNS of -1,855 ns, and 970 of the 1,038 failing endpoints were in the
decoder. Synthesis also relaxed the whole clock, since one path missed by far.

.. code-block:: text

   flow: placed, worst setup slack -3.460 ns, total -1855.491 ns
   u_decoder.fetch_addr[29]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   12.26   15.72   -3.46 (VIOLATED)

Cause. The worst paths started at the SRAM read data, which arrives about 7.1 ns into
the cycle with the macro derate, and ran through the predecoder's 30-bit target adder into
the fetch address and the target buffer. A second group chained subtractions of the
location count, about 20 full adders in ripple.

Fix. Only a 19-bit add of the displacement to address bits [21:3] now waits for the read
data. The upper bits plus and minus one come from the read-stage registers while the banks
read, and the carry and sign pick one. The queue's cycle sum became a tree of 3-bit adders
that saturate at 7, since it is only compared with 7 at most. With the worst path mended,
synthesis stopped relaxing the clock, and the commit, formatter and loop paths closed too.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS at ss
     - TNS
     - Cells
   * - ``place-1``
     - ``cf1e69b``
     - -3.460 ns
     - -1,855.5 ns
     - 40,433
   * - ``place-2``
     - ``918bdec``
     - +0.081 ns
     - 0
     - 40,525
   * - ``place-3``
     - ``2b3e626``
     - +0.087 ns
     - 0
     - 41,505
   * - ``place-4``
     - ``eb44233``
     - +0.064 ns
     - 0
     - 42,302

The worst paths left run from the SRAM data through the early target into the fetch
address (+0.08 to +0.14 ns). That margin is small for the clock tree and routing still
to come, and the slack moved between -0.15 and +0.19 ns over small RTL changes. The
figures are placement estimates with ideal clocks.

Carry-select trial on the routed layout
---------------------------------------

Sign-off run ``signoff-12`` missed setup at ss by 0.247 ns on the same half-cycle paths,
from the bank read data through the displacement add and the early-target select into
``fetch_addr``, ``tb_target``, ``tb_seq_addr`` and ``entry_valid``. We tried 17 codings of
the decoder that behave the same at every port (every record, its cycle and every line
request identical in the twelve runs, and the equivalence check proving both directions).
At placement their worst slack ranged from -0.03 to -0.78 ns against -0.153 ns for the RTL
of ``a08fe98``, so the coding moves placed slack by more than any single idea gains.

The best (``tim-1``) split the 19-bit add into five-bit chunks whose carries only select,
and ORed the lookahead's indirect target into the early target in place of a select. It
placed at -0.032 ns (4 bank endpoints below zero, from 49) and took 789 cells off the
decoder. Routed with the flow of ``eb4ffa8``, it ended at -0.801 ns after the ECO, with the
ungated registers' tree at 4.25 ns, against -0.283 ns for the unchanged RTL on the same
flow, so the change was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS placed (ns)
     - WNS after the ECO (ns)
     - Insertion (ns)
   * - ``clk-10``
     - ``a08fe98``
     - -0.153
     - -0.283
     - 3.843
   * - ``tim-1``
     - ``a08fe98`` with the chunked add
     - -0.032
     - -0.801
     - 4.251

What is left on the worst placed path is about 0.8 ns of pin buffers and repeaters at the
banks, 2.1 ns of add, 0.4 ns of upper-bit select, 0.7 ns of bank select and 1.1 ns of final
selects into the wide registers. A fix that holds up after routing will need the late
decisions to reach fewer registers, for example a partial result kept to the next cycle
with that path checked. Such a change may cost a cycle in some reads, so the rate and
latency runs would have to pass again.
