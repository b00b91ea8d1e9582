Flamenco-TRD integration notes
==============================

Flamenco-TRD is delivered as one hardened block, ``flamenco_trd``, for sky130hd. This
page is for the engineer who places it in the trace ASIC. The behaviour at the ports is
in the Flamenco-TRD interface document.

Hand-off views
--------------

``make views`` builds the views below from the routed database into ``build/views/``.
None of them is committed, so they always come from a clean checkout. They were built
from the routed layout of run ``signoff-18`` (commit ``085b45d``), which is not signed
off: its setup is met at ss by 0.038 ns only, the trunk record misses insertion and
skew, and the mutants check falls short (see the README). Nothing here is ready for the chip until
sign-off passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``flamenco_trd.gds``
     - the layout, with the kit's cells and the SRAM macros merged in
   * - ``flamenco_trd.lef``
     - abstract with pins on their edges, met1 to met4 obstructions and the met5 supply
       straps as pins
   * - ``flamenco_trd.<corner>.lib``
     - timing view for each corner, each written in a session of its own from an SDC
       without driving cells
   * - ``flamenco_trd.v``
     - the final netlist, scan chains stitched
   * - ``flamenco_trd.<corner>.spef``
     - extracted parasitics
   * - ``flamenco_trd.func.sdc``, ``flamenco_trd.shift.sdc``
     - the block's constraints for the two modes

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Clock
     - Port
     - Period
     - Notes
   * - CORE_CLK
     - ``core_clk``
     - 13.333 ns
     - pin at the south edge centre; feeds the trunk to the five regional gates
   * - TRC_CLK
     - ``trc_clk``
     - 14.99 ns
     - asynchronous to CORE_CLK
   * - HCLK
     - ``hclk``
     - 20.0 ns
     - asynchronous to both
   * - SCAN_CLK
     - ``scan_clk``
     - 40.0 ns
     - used only with ``test_mode`` high

The functional mode holds ``test_mode`` and ``scan_en`` low. The shift mode holds both
high. Then every clock of the block is SCAN_CLK, every reset is held released inside the
block and every regional gate is open. The scan chains are of one clock domain each
and at most 800 flops long, between ``scan_in[k]`` and ``scan_out[k]``.

Budgets at the ports
--------------------

Every port is registered. Budgets count from the mean clock arrival at the block's
registers, so the integrator's own paths get the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Ports
     - Clock
     - Budget inside the block (in and out)
   * - west
     - ``trace_*``
     - TRC_CLK
     - 6.7 ns
   * - north
     - ``fill_*``, ``miss_*``
     - CORE_CLK
     - 5.3 ns
   * - east
     - ``rec_*``
     - CORE_CLK
     - 6.7 ns, because the host link is across the die
   * - south, east end
     - ``ahb_*``, ``hresetn``
     - HCLK
     - 10 ns

``core_rst_n`` and ``trc_rst_n`` are asynchronous. ``hresetn`` must be released on a
rising HCLK edge, as AHB-Lite requires.

Power
-----

The block's supply pins are its met5 straps, named ``VPWR`` and ``VGND``. The grid is
meant to be fed at both ends of every strap, on the west and east edges. The IR drop
figure of the block is its own share of the chip's budget, since drops of the levels add.
The SRAM power used for it is the specification's estimate of 4 mW for each image bank,
and the same figure for the record buffer.
