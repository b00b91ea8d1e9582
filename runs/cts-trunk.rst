Clock trunk and local trees
===========================

Run ``pd-cts-4`` is ``make cts`` and ``make trunk`` on the placed design of the latest
RTL. Runs ``pd-cts-1`` to ``pd-cts-3`` were earlier versions of the script on earlier
netlists. All figures come from placement estimates of the wires, and the SRAM views are
typical only, so the SRAM pin arrivals are estimates.

How the tree is built
---------------------

``u_core_clk_mux`` stands where the channel nearest ``core_clk`` (between banks 1 and 2
of the south row) meets the spine. Each regional gate stands at the centre of its own
registers and SRAM clock pins and gets its own trunk branch from the mux, one
``clkbuf_16`` at the mux. The 335 ungated CORE_CLK registers get a root buffer of their
own, fed the same way. The tree builder then builds a tree on each gate output and on
the ungated root. The SRAM clock pins are off the net while the tree is built, and then
each gets a branch of its own from its gate's output (a ``clkbuf_16`` beside the gate and
delay cells at the pin).

Delay cells then put every sink at one arrival: 2.95 ns as planned, or as late as the
slowest unpadded gate and tree need, up to 3.15 ns. Each gate takes the arrival in its
1.3 to 1.5 ns window that leaves its tree nearest the plan, the delay cells between the
gate and its tree close the rest, and the ungated registers and SRAM pins are padded to
the same arrival.

What we changed on the way
--------------------------

* A buffer every 300 um put the far gates at 2.4 to 2.9 ns (``pd-cts-1``). At ss a
  clock buffer stage costs about 0.3 ns whatever its wire, so each branch now has a
  single ``clkbuf_16`` at the mux.
* The tree builder uses inverters. The first SRAM hook-up put a plain buffer on the
  input of the nearest leaf inverter, so the banks were clocked on the wrong edge, and
  the trunk record read ``---`` for their rising arrival and stopped. Copies of the
  nearest leaf cell (``pd-cts-2``) fixed the polarity, but where the cache registers
  stood at the other end of the spine those pins came to 3.2 ns. Branches from the gate
  output now reach every bank.
* The trunk record followed only ``buf`` and ``inv`` cells, so it lost every register
  behind a delay cell (its first pass reported 3,436 flops, no SRAM pins and a 100%
  gated share). It now follows delay cells, counts a pin that the rising edge reaches
  inverted as a miss, skips a gate with an open output that antenna repair may leave on
  a clock net, and estimates wires with the same layer values as the clock tree stage.
* The wire estimates used the technology LEF's layer values. On the extracted layout of
  trial ``exp-util44`` (see the routing record) the trunk record then read the gates at
  1.83 to 2.42 ns instead of 1.3 to 1.5 ns, and ``core_clk`` at 0.096 pF instead of
  0.055 pF. The clock tree stage now takes the platform's correlated layer values, which
  put the same tree's gates at 1.62 to 2.09 ns.
* With those values a skew bound of 0.1 ns gave the cache tree eight levels and 2.1 ns;
  0.2 ns gave seven levels and 1.5 ns, and 0.3 ns changed nothing further.

Trunk record
------------

``make trunk TRUNK_DB=build/pd/cts/flamenco_trd.odb``, functional mode, ss with derates:

.. code-block:: text

   trunk: func mode, 5 regional gates, 6167 flops, 10 SRAM clock pins, widest clock net clknet_leaf_6__00580_ with 39 loads
   trunk: 5832 of 6167 CORE_CLK flops behind a regional gate (94.6%)
   trunk: ss_100C_1v60  u_gate_formatter.u_cell  clock pin 1.476 to 1.632 ns, enable setup slack 3.23 ns
   trunk: ss_100C_1v60  u_gate_decoder.u_cell    clock pin 1.324 to 1.463 ns, enable setup slack 0.91 ns
   trunk: ss_100C_1v60  u_gate_commit.u_cell     clock pin 1.351 to 1.493 ns, enable setup slack 3.85 ns
   trunk: ss_100C_1v60  u_gate_cache.u_cell      clock pin 1.463 to 1.617 ns, enable setup slack 6.54 ns
   trunk: ss_100C_1v60  u_gate_ingest.u_cell     clock pin 1.524 to 1.685 ns, enable setup slack 8.80 ns
   trunk: ss_100C_1v60  insertion 4.189 ns at u_image_cache.fill_word[41]$_DFF_P_/CLK, earliest 2.863 ns at u_image_cache.g_bank[2].u_bank.u_sram/clk0, skew 1.235 ns
   trunk: MISS ss_100C_1v60: insertion 4.189 ns, over 3.5
   trunk: MISS ss_100C_1v60: skew 1.235 ns, over 0.6
   trunk: FAIL, 2 misses

.. list-table::
   :header-rows: 1

   * - Figure (ss, mean of early and late unless named)
     - ``pd-cts-3`` (LEF values)
     - ``pd-cts-4`` (platform values)
     - Target
   * - gate clock pins
     - 1.36 to 1.50 ns
     - 1.40 to 1.59 ns
     - 1.4 within 0.1
   * - local trees
     - 1.49 to 1.67 ns
     - 1.52 to 2.43 ns
     - 1.5 within 0.1
   * - ungated registers
     - 2.96 ns
     - 3.46 ns
     - 2.9 to 3.1
   * - SRAM clock pins
     - 2.88 to 3.00 ns
     - 3.01 to 3.49 ns
     - as the registers
   * - insertion (late, derated)
     - 3.193 ns
     - 4.189 ns
     - 3.3 (limit 3.5)
   * - skew (derated, common path removed)
     - 0.383 ns
     - 1.235 ns
     - 0.4 (limit 0.6)
   * - gated share
     - 94.5%
     - 94.6%
     - at least 90%
   * - setup, hold after repair
     - +0.295, +0.100 ns
     - +0.107, +0.100 ns
     -

Cause
-----

The cache gate's tree takes 2.43 ns behind its clock pin, where the plan gives 1.5 ns.
Its 1,714 registers are spread over the whole spine: in ``pd-cts-4`` 80% of them lie
between x 2,800 and 3,207 um, and the rest reach back to x 24 um. The placement that the
RTL of the hour gives decides where they stand (in ``pd-cts-3`` they were mostly at the
west end), and nothing holds a region together. The plan makes the clock regions
placement regions; without fences for them, no setting of this stage keeps the cache
tree inside its budget, and the sinks behind it set the insertion and the skew. The
ungated root and some bank pins also land over the aim unpadded, for the same reason.

What is still open
------------------

The trunk record fails on the latest placement: insertion 4.19 ns and skew 1.24 ns at
ss. The fix is a placement fence for each clock region, which belongs to the placement
stage. The gate window is met only for the decoder and commit gates: the formatter and
cache branches reach 1.57 ns unpadded with the platform's wire values, and the smallest
delay cell took the ingest gate from 1.36 to 1.59 ns.
