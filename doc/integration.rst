Flamenco-TRD integration notes
==============================

Flamenco-TRD is one hardened block, ``flamenco_trd``, of 3,390.66 x 1,313.76 um in
sky130hd, with nine SRAM macros inside it. This page is for the engineer who places it in
the trace ASIC: where its pins are, what each port expects, how it is clocked, reset,
powered and scanned, and what each view leaves out. The behaviour at the ports is in the
Flamenco-TRD interface document, and the views themselves are listed in the Flamenco-TRD
hand-off views document.

Figures come from run ``signoff-32`` at commit ``48407aa``, which built the RTL of this
release: the freeze of ``30cbbf7`` with the mends to the decoder and the reset crossings
and the changes that recover decode cycles (Flamenco-TRD specification). That run is not
signed off. Sign-off leaves the bench, coverage, mutants, gate-level simulation and goals
checks open (see the README). Setup is met at ss by 0.143 ns, and the clock trunk record
fails on insertion by 0.029 ns. Nothing here is ready for the chip until sign-off passes.

The core holds 473 rows and measures 3,365.82 x 1,286.56 um, and it is built at 29.00%
starting utilization. The specification's 48% does not route, because the decoder's
wiring crosses the spine more often than the tracks allow. The die therefore covers
4,454,513 um2, over the specification's limit of 3,720,000 um2.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are on met3, those
on the north and south edges on met2. Positions are the pin centres along the edge,
measured from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``trace_data[31:0]``, ``trace_valid``, ``trace_ready``
     - met3
     - y 487.2 to 742.9, across the spine
   * - north
     - ``fill_data[63:0]``, ``fill_valid``, ``fill_ready``
     - met2
     - x 710.5 to 1,468.5, in the first and second channels between banks
   * - north
     - ``miss_line[23:0]``, ``miss_valid``, ``miss_ready``
     - met2
     - x 2,156.7 to 2,191.7, in the third channel
   * - east
     - ``rec_data[31:0]``, ``rec_valid``, ``rec_ready``
     - met3
     - y 778.3 to 1,038.0, beside the record buffer's read port
   * - south
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - met2
     - x 710.5 to 745.4
   * - south
     - ``scan_clk``, ``core_rst_n``
     - met2
     - x 1,467.6 and 1,468.5
   * - south
     - ``core_clk``
     - met2
     - x 1,695.33, the centre of the edge
   * - south
     - ``scan_out[15:0]``
     - met2
     - x 2,170.5 to 2,191.7
   * - south, east end
     - ``ahb_*``, ``hclk``, ``hresetn``
     - met2
     - x 2,880.8 to 3,352.7
   * - south, west end
     - ``trc_clk``, ``trc_rst_n``
     - met2
     - x 24.1 and 23.2

The supply pins are described under Power below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Port
     - Period
     - Notes
   * - CORE_CLK
     - ``core_clk``
     - 13.333 ns
     - main clock, through ``u_core_clk_mux`` and the trunk to the five regional gates
   * - TRC_CLK
     - ``trc_clk``
     - 14.99 ns
     - trace port and the write side of the ingest FIFO, asynchronous to CORE_CLK
   * - HCLK
     - ``hclk``
     - 20.0 ns
     - AHB-Lite slave and configuration registers, asynchronous to both
   * - SCAN_CLK
     - ``scan_clk``
     - 40.0 ns
     - every flop, in shift mode only

The block has two modes. In the functional mode ``test_mode`` and ``scan_en`` are low,
and the scan inputs are unused. In the shift mode both are high, each clock mux passes
``scan_clk``, every regional gate is open and every reset is held released inside the
block. The three functional clocks are asynchronous to each other. Their crossings lie
inside the block, so the chip times no path from one to another through it.

CORE_CLK enters at ``core_clk`` in the centre of the south edge. It crosses the die margin
to the nearest channel, passes ``u_core_clk_mux`` and drives a planned trunk to the five
regional gates (``u_gate_ingest``, ``u_gate_cache``, ``u_gate_decoder``, ``u_gate_commit``,
``u_gate_formatter``), each of which drives its region's flops and SRAM clock pins. No
region is clocked late. Every CORE_CLK sink is aimed at one arrival, and register groups
that stand far along the spine from the rest of their region get a branch of their own
from their gate. At every corner the latest sink is a flop and the earliest an SRAM clock
pin, whose load comes from the SRAM's typical view, so the insertion below rests on no
SRAM view and the skew is an estimate. At ss in the functional mode, with 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measure (after the ``core_clk`` pin)
     - ``signoff-32``
     - Limit
   * - regional gate clock pins
     - 1.259 to 1.677 ns
     - 1.0 to 1.8 ns
   * - insertion to the latest flop or SRAM clock pin
     - 3.529 ns (``u_commit.redirect_addr[6]``)
     - at most 3.5 ns
   * - skew over every CORE_CLK flop and SRAM clock pin
     - 0.553 ns (from image bank 7's clock pin to that register)
     - at most 0.6 ns
   * - CORE_CLK flops behind a regional gate
     - 95.0%
     - at least 90%
   * - least setup slack of a gate enable
     - 0.38 ns (the decoder gate)
     - at least 0

The insertion is over its limit, so the trunk record fails (see the README for the cause).
The record at tt and ff, and in the shift mode, is in the hand-off views document.

Port budgets
------------

Every port is registered inside the block. The budget is the chip's share of a path, set
in the block's constraints as input or output delay, and the block takes the rest of the
period less 0.4 ns of setup uncertainty. The minimum delay is 0 on every port, so an
input may change right at the clock edge and an output holds until it.

A budget counts from the mean clock arrival at the block's registers, not from the edge
at the clock pin. The chip must therefore clock the logic at the far end of a port about
that much later than the block's clock pin. The arrivals below are the means over the
registers of each clock in sign-off's timing, which counts the assumed driver of the clock
port.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 24

   * - Edge
     - Ports
     - Clock
     - Budget
     - Mean arrival after the clock pin (ss, tt, ff)
   * - west
     - ``trace_*``
     - TRC_CLK
     - 6.7 ns
     - 2.98, 1.69, 1.13 ns
   * - north
     - ``fill_*``, ``miss_*``
     - CORE_CLK
     - 5.3 ns
     - 3.29, 1.80, 1.18 ns
   * - east
     - ``rec_*``
     - CORE_CLK
     - 6.7 ns, since the host link is across the die
     - 3.29, 1.80, 1.18 ns
   * - south, east end
     - ``ahb_*``, ``hresetn``
     - HCLK
     - 10 ns
     - 3.17, 1.72, 1.15 ns
   * - south
     - ``scan_in``, ``scan_out`` (shift)
     - SCAN_CLK
     - 16 ns
     - 4.48, 2.48, 1.63 ns

For example, at ss the block's registers see a CORE_CLK edge 3.29 ns after it reaches
``core_clk``, on average. A ``fill_data`` bit that the chip launches on that edge must
reach its pin within 5.3 ns of that time, and ``rec_valid`` reaches its pin early enough
to leave the chip 6.7 ns before the next edge. In shift every port, the functional ports
included, gets the scan budget. The constraints assume that a ``sky130_fd_sc_hd__buf_4``
drives every input and that every output drives 10 fF.

Resets
------

Every reset is active low and asserted asynchronously. ``core_rst_n`` and ``trc_rst_n``
are released through synchronizers inside the block. ``hresetn`` must be released on a
rising HCLK edge, as AHB-Lite requires, since the AHB slave takes it directly. The
minimum lengths are those of the interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 4 cycles of TRC_CLK and 4 of CORE_CLK (60 ns)
     - resets the core side, the ingest FIFO on both sides, the image tags, the record
       buffer pointers and the counters. ``trace_ready``, ``fill_ready``, ``miss_valid``
       and ``rec_valid`` stay low until 4 cycles after the release in their own clock,
       ``trace_ready`` until 5. The configuration registers are kept, and the core runs
       with ``DECODE_EN`` at 1 until their copy reaches it, within 8 core cycles and
       4 HCLK cycles of the release.
   * - ``trc_rst_n``
     - 4 cycles of TRC_CLK and 4 of CORE_CLK (60 ns)
     - resets the ingest FIFO on both sides. The tracking is dropped without a record,
       on the third CORE_CLK edge after the assertion, and waits for a sync packet, while
       the image cache, the record buffer and the counters are kept. ``trace_ready`` stays low until both sides are released, and
       for at least 5 TRC_CLK cycles. At the specification's periods it rises by the
       seventh TRC_CLK edge after the release in simulation, and by the ninth in silicon
       when its synchronizers resolve late (interface document, Resets).
   * - ``hresetn``
     - 4 cycles of HCLK and 4 of CORE_CLK (80 ns)
     - resets the AHB slave, the configuration registers and both sides of the
       configuration and status handshakes. The core side takes it through a two-flop
       synchronizer in CORE_CLK and clears on the third CORE_CLK edge after the
       assertion. The tracking goes on with the reset values. ``STATUS``, the counters and ``LAT_MAX`` read 0 until the first copy arrives,
       within 12 core cycles and 4 HCLK cycles of the release (interface document,
       Configuration registers).

A transfer on the first clock edge after a reset ends is taken normally on every port. In
the shift mode the tester holds all three resets high. In ``signoff-32`` a simulation of
the final netlist found every control output known within 200 cycles after reset.

Power
-----

The block has one supply, VDD, and its ground, VSS, at 1.8 V nominal (1.60 V at ss,
1.95 V at ff). Inside the block met1 rails follow the rows, met4 straps of 1.6 um stand
every 27.6 um outside the SRAMs, and met5 straps of 1.74 um, one VDD and one VSS every
27.2 um, cross the whole die over the SRAMs, whose ``vccd1`` and ``vssd1`` pins join them.

The supply pins are the ends of the met5 straps. Each of VDD and VSS has 47 pieces, 5 um
long and 1.74 um wide, at each of the west and east edges (x 0 to 5 um and x 3,385.66 to
3,390.66 um), with the first VSS piece at y 33.62 um and the first VDD piece at y 37.02 um.
The chip's grid must join every piece at both edges, because that is how the block's drop
was judged, and no strap of the chip can cross the block.

Static IR drop in ``signoff-32``, with ideal supplies at every pin piece of both edges,
is 0.420% (7.56 mV) on VDD and 0.399% (7.18 mV) on VSS, against the specification's
limit of 3% per rail. That figure is the block's own share of the chip's budget, since the
drops of the chip and of the block add. It rests on the workload's power at tt, 102.6 mW,
with every SRAM at 4 mW. The specification estimates 4 mW for each image bank and 2 mW for
the record buffer, and sign-off takes one figure for each macro type, so the record
buffer is counted at 4 mW. Both figures are estimates, since the SRAMs have a typical
view only.

Scan
----

Every flop is a scan flop. The flops are stitched by location into 16 chains, each of one
clock domain, between ``scan_in[k]`` and ``scan_out[k]``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Domain
     - Flops
   * - 0 to 12
     - CORE_CLK
     - 519 to 527 each
   * - 13
     - HCLK
     - 198
   * - 14 and 15
     - TRC_CLK
     - 540 and 548

To shift, hold ``test_mode`` and ``scan_en`` high and the three resets high, and clock
``scan_clk`` at up to 25 MHz. The functional clocks are then unused. The bit on
``scan_in[k]`` enters chain k at a rising SCAN_CLK edge, and ``scan_out[k]`` shows the
chain's last flop. Each ``scan_out`` passes an AND with ``test_mode``, so it is low in the
functional mode. In ``signoff-32`` the shift simulation of the final netlist shifted 1,664
bits through the 16 chains and passed.

Only the shift mode is timed. Capture, with ``test_mode`` high and ``scan_en`` low, has no
constraints of its own and no sign-off figure.

Caveats of the views
--------------------

The hand-off views document lists each view with its notes. In short:

- The timing models carry the block's own clock tree, which a timer counts only with
  propagated clocks. Time the chip with propagated clocks once its tree is built.
- The timing models hold the functional mode only. Time the shift mode flat, from the
  netlist, the SPEF and the shift SDC.
- Each model was written with only its own corner loaded and without driving cells. The
  models leave out the crossings' and the reset ports' exceptions, so they may be too
  tight on those ports.
- The abstract obstructs every layer over the whole die, met5 included.
- The netlist has no supply ports and no fill, tap or decap cells.
- The SDC files name the register that the port budgets count from, chosen at ss, and
  need a timer that reads SDC as Tcl.
- The SPEF files are the layout tool's extraction, and sign-off's figures come from its
  own.
- Every figure through an SRAM, the power and the IR drop rest on the SRAMs' typical
  Liberty and are estimates.

Hand-off
--------

The views go to the chip from the run that signs the block off. The figures on this page
and the entries below are those of ``signoff-32``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - run and commit of the hand-off
     - ``signoff-32`` at ``48407aa`` (the RTL of this release)
   * - sign-off verdict of that run
     - ``SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage,
       mutants, gatesim, goals``. The make of the run listed the trunk record as its one
       failed step (``failed: trunk``) and exited with 2.
   * - SHA-256 of ``flamenco_trd.gds`` and ``flamenco_trd.v`` as handed off
     - ``b8d60749032d36c5ad01e3a1bad1bf932ae7d25753f97da637e2f8ff61c7afc5`` (GDS),
       ``59bd521f639f0f7ef0809b0fc2f105b26a91995cbb247588e9d3653307b7a9dc`` (netlist)
