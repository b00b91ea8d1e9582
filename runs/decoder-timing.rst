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

Early target a cycle later, and a synthesis margin
--------------------------------------------------

Sign-off run ``signoff-14`` missed setup by 0.186 ns on the bank read data into
``tb_seq_addr``, ``fetch_addr``, ``tb_target``, ``next_target``, ``entry_valid`` and
``tb_branch``. An STA of that layout on sign-off's own parasitics read, for each of these
registers, the slack into it and the slack of the paths that start from it: the target
buffer's two address registers and the kept target had 1.0 to 2.4 ns to spare after their
output, the fetch address and the entry valid bits none. Commit ``7e9809f`` therefore takes
the early target into those three registers one cycle later, from a register that holds
it (their readers see it through a select meanwhile), and orders the fetch address's
next value so that the terms that wait for the read data make its last selects. With
records shown, all twelve testbench runs and the random run at seeds 2 to 204 gave the
same records on the same cycles before and after, and every run passed. A bounded proof
that the two decoders' ports agree (a miter of both, with free inputs) did not get past
its fifth cycle in 12 minutes and was stopped, so there is no proof.

At placement the first change alone took total negative slack from -3.02 to -1.84 ns on
the flow of ``45ce13c``, but the worst slack and every later stage moved by more between
netlists than any change gained. The placer puts the units wherever the netlist leads it
(the ingest's registers stood at x 2,400 to 3,050 um in one run and x 800 to 2,500 um in
the next), and the clock trees, the global router's overflow and the routed slack follow.
Three causes were read from the logs and mended together:

* Synthesis stops once its own estimate of the layout meets the clock (0.02 to 0.09 ns to
  spare), and the routed layout came out 0.5 to 0.8 ns worse on the bank read paths and
  the full-cycle decoder paths beside them. ``constraints/flamenco_trd.synth.sdc`` gives
  synthesis 1.2 ns more setup uncertainty on CORE_CLK; it builds at high effort.
* The ungated registers had one root at their centre, and the ingest's pointer
  synchronizers 1.8 mm west of the configuration registers took that tree to 3.7 to 4.1 ns.
  Each group along the spine now gets its own root (3.1 ns).
* The ECO's slew and hold repair, after its routed repair, took one run from -0.171 to
  -0.358 ns; three more rounds of routed repair now follow it (-0.157 ns).

.. list-table:: Trials on the RTL of ``7e9809f`` (the fetch-order change included unless
   marked), flow's own extraction
   :header-rows: 1

   * - Run
     - Change from the one above it
     - Placed WNS (ns)
     - After the ECO (ns)
   * - ``ret-1``
     - early target a cycle later, fetch order unchanged, flow of ``45ce13c``
     - -0.187
     - -1.046
   * - ``ret-2``
     - with the fetch order
     - -0.343
     - -0.526
   * - ``syn-0.4``
     - 0.4 ns more uncertainty in synthesis
     - +0.085
     - -0.638
   * - ``syn-0.8``
     - 0.8 ns more
     - +0.016
     - -0.200
   * - ``eff-0.8``
     - and synthesis at high effort (45,529 cells in place of 46,866)
     - +0.031
     - -0.438
   * - ``c-1``
     - ungated roots by group, repair settings in placement, last ECO rounds
     - +0.148
     - -0.217
   * - ``c-1-effort``
     - as ``c-1``, the layout tool at high effort in every stage
     - +0.148
     - -0.157, gates at 2.0 to 2.2 ns
   * - ``c-1-area``
     - as ``c-1``, repair prices area at 40% in place of 20%
     - +0.074
     - -0.214
   * - ``c-1-leaves``
     - as ``c-1``, tree leaves of 16 sinks
     - +0.148
     - -0.178
   * - ``c-1-fetch``
     - as ``c-1``, without the fetch-order change
     - -0.505
     - -0.282
   * - ``syn-1.2``
     - as ``c-1``, 1.2 ns more uncertainty in synthesis
     - -0.256
     - +0.005
   * - ``syn-1.2-fetch``
     - as ``syn-1.2``, without the fetch-order change
     - -0.115
     - -0.366
   * - ``syn-1.6``
     - as ``c-1``, 1.6 ns more
     - +0.210
     - -0.052

``syn-1.2`` is the flow of ``5b3d4b2``; it gave the same figures at 5 and 8 threads. The
spread between neighbouring rows (0.2 to 0.4 ns) is as large as what a change gains, so
one closing run is no margin: the margin in synthesis helps on average, and a change of
netlist can still move the routed slack by 0.3 ns either way. The layout tool at high
effort put the decoder gate's clock pin out of its window and was not kept; nor were the
area price and the 16-sink leaves, which gained less than the spread.
