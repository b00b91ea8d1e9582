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
