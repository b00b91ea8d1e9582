Layout
======

Flamenco-TRD is laid out flat, with its nine SRAMs in fixed places and the logic in the
spine between them. The flow is one script per stage in ``flow/``, and each stage reads the
database of the one before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Make target
   * - synthesis, against ``constraints/flamenco_trd.synth.sdc``
     - ``tools/synth.tcl``
     - ``synth``
   * - outline, macros, rows, pins, tracks, taps
     - ``flow/floorplan.tcl``
     - ``floorplan``
   * - scan flops
     - ``flow/scan_replace.tcl``
     - ``floorplan``
   * - power grid
     - ``flow/pdn.tcl``
     - ``floorplan``
   * - global placement, scan chains, repair, legal placement
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``place``
   * - clock trunk, local trees, repair after the tree
     - ``flow/cts.tcl``
     - ``cts``
   * - global route, repair on its wires, antennas
     - ``flow/groute.tcl``
     - ``groute``
   * - detailed route, repair on the extracted layout
     - ``flow/droute.tcl``
     - ``route``
   * - ECO: more routed repair, slew and hold repair, routed repair aiming 0.05 ns above
       zero, slew repair with a 10% margin
     - ``flow/eco.tcl``
     - ``route``
   * - last ECO: up to three rounds of setup repair by cell sizes on sign-off's own
       parasitics, and a buffer on each net that sign-off's timing reads over the slew
       limit
     - ``flow/signoff_eco.tcl``, ``scripts/signoff_eco.sh``
     - ``signoff-eco``
   * - fill, final DEF and netlist
     - ``flow/finish.tcl``
     - ``finish``
   * - GDS merge with the kit's cells and macros
     - ``flow/merge_gds.py``
     - ``gds``
   * - LEF, Liberty and SPEF for each corner, SDC for each mode
     - ``flow/views.tcl``
     - ``views``

The global-route stage stops when more than ``overflow_limit`` gcell edges overflow (5,000
in the settings). On the taller cores the global router with the stage's layer
adjustments is pessimistic, and layouts with a few thousand overflowing edges routed
clean. At 48% the overflow lies where the spine's horizontal demand exceeds its tracks
(run record on routing at 48%), which detailed routing cannot mend, so the block is built
on a taller core (Outline, below).

Synthesis reads the functional constraints with 1.2 ns more setup uncertainty on
CORE_CLK, since its own estimate of the layout came out 0.5 to 0.8 ns better than the
routed layout (run record on decoder timing). Placement and its repair take 0.8 ns more
setup uncertainty on CORE_CLK, because global routing took 1.1 to 1.5 ns from the slice
decoder's paths that placement had left long. Global placement draws with seed 1, the
best of seeds 1 to 8 on the netlist of this release (run record on sign-off closure, A
location of 1 with no exception or sync behind it). The draw decides how far the
decoder's fetch registers lie from the tag compare at the spine's west end, and with them
the fetch loop's setup slack. Every stage after placement and sign-off read the
functional and shift constraints as they are.

The ECO times the layout on the layout tool's extraction, which read the slice decoder's
layouts 0.10 to 0.16 ns slower than sign-off's, so its repair spent its rounds on paths
that sign-off did not see failing. The last ECO therefore runs sign-off's slack check on
the ECO's layout for its SPEF files and sizes cells where the slack is under 0.02 ns. In
``signoff-32`` the first round started at +0.142 ns with five pins over the slew limit, on
three nets, which it split. The second round read +0.141 ns and no pin over the limit, so
the ECO stopped there. A held net of the clock tree cannot be split, and a round that
finds one over the limit stops with an error.

The layout tool's timer also reads the edges of some long nets far faster than sign-off's:
one net into eight inputs of ``ahead_mask`` came out at 0.33 ns there and at 0.794 ns in
sign-off's timing, over the 0.75 ns limit. So each round also takes the pins over the slew
limit at ss from the reports of sign-off's slack check, in both modes, and puts a buffer
halfway between each such net's driver and the centre of its loads. The SRAM pins, whose
own limit of 0.04 ns sign-off replaces with the SDC's, are held to the SDC's limit there
too.

``make check-floorplan`` holds the placed design to the targets below, and
``make check-floorplan-fails`` shows that the check refuses a layout with known faults.
``make early`` runs sign-off's constraint and tap checks on the placed DEF,
``make utilization`` prints the starting utilization and ``make picture`` draws the
placement and its congestion. ``make trunk`` writes the clock trunk record once a clock
tree is built, and fails before that.

Outline
-------

The core height holds the two bank rows and the spine between them, and the rows are
flush with the north and south core edges, so no short row stands between a bank and the
edge. The width never drops below what the east end needs: the west gap, four banks and
three channels, the turned record buffer and its gaps, 3,364.22 um. The floorplan takes
that width and chooses the rows from the netlist, so that the starting utilization (the
synthesized cell area with every flop counted as its scan twin, over the core area outside
the macros) is 48%. It takes the most rows of 2.72 um whose core still holds the cells at
that utilization, and then widens the core by what is left of a row. The utilization it
builds at is ``build_utilization`` in the settings, while the floorplan check holds the
specification's 48% (``target_utilization``). Since 48% does not route, the block is built
at 29%, which gives 473 rows and a die of 3,390.66 x 1,313.76 um (4.45 mm2) for the RTL of
this release (run ``signoff-32`` at ``48407aa``, 513,211 um2 of scan cells), over the
specification's limit of 3.72 mm2. On that placement the floorplan check misses only the
starting utilization (29.0% against 48%), with a spine density of 36.0%. Both misses are
listed in ``signoff/pending``. The figures below are those of the 48% trials, which were
not repeated on that netlist:

.. math::

   N = \left\lfloor \frac{A_\mathrm{cells} / 0.48 + 9 \cdot 683.10 \cdot 416.54}{3364.22 \cdot 2.72} \right\rfloor,
   \qquad
   W = \frac{A_\mathrm{cells} / 0.48 + 9 \cdot 683.10 \cdot 416.54}{2.72 \, N}

The netlist of those trials had 479,854 um2 of scan cells, which gives 389 rows
(1,058.08 um), a core 3,364.90 um wide, a spine of 225 um between the bank rows, and a die
of 3,389.74 x 1,085.28 um (3,678,817 um2). Built at the target, the floorplan stops if the
die exceeds the specification's limit of 3,720,000 um2, which leaves room for about
19,000 um2 more cells at 48%; built at ``build_utilization``, it reports the excess. It never takes fewer rows than leave a spine of 150 um. ``flow/floorplan.tcl``
prints the figures of each run. A die margin of 12.42 um (west and east) and 13.6 um
(south and north) carries only routes: the ties of port 1 on the banks' far edges and the
CORE_CLK entry.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - channel between banks
     - 40.02 um (87 sites), soft blockage over it
   * - west routing gap
     - 12.42 um, no rows
   * - bank halo on the spine side
     - 2.72 um
   * - record buffer
     - turned (MXR90), port 0 west, port 1 east, 40.02 um gaps west, south and east, and a
       flush gap of 13.6 um north; rows stand in the east gap beyond a 2.76 um halo, for
       the buffers at the read data pins
   * - rows beside macros
     - pieces under 14 um are removed, so every row holds a tap within reach

Banks 0 to 3 stand in the north row in R0 and banks 4 to 7 in the south row in MX, so that
port 0 faces the spine. Macros are found by their master and name.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``trace_*``, across the spine
   * - north
     - ``fill_data[31:0]``, ``fill_valid`` and ``fill_ready`` in the first channel,
       ``fill_data[63:32]`` in the second, ``miss_*`` in the third
   * - east
     - ``rec_*``, beside the record buffer's read port
   * - south, east end
     - ``ahb_*``, ``hclk``, ``hresetn``
   * - south
     - ``core_clk`` at the centre, ``scan_clk`` and ``core_rst_n`` in the second channel,
       ``scan_in``, ``scan_en`` and ``test_mode`` in the first, ``scan_out`` in the third,
       ``trc_clk`` and ``trc_rst_n`` in the west gap

Arrangement and wire demand
---------------------------

Every signal runs on met1 to met4, and the banks and the record buffer leave only the
spine for the horizontal layers (met1 and met3) along the die. At 389 rows the spine is
225 um high, which holds 330 met3 tracks and, with the rails and the global route's
adjustments, about 330 usable met1 tracks. ``make cuts`` counts, every 100 um along the
spine, the signal nets with pins on both sides of the cut, and names the signal groups
and units that bring the most. Given the global route's congestion report, it puts the
overflow of each stretch beside the count. It also counts the nets between the pocket
(east of bank 7, south of the record buffer) and the rest: they pass the 43 um gap west of
the record buffer, about 108 vertical tracks. The script fails where a count exceeds its
tracks. An example line:

.. code-block:: text

   cuts: x   1400 um    969 nets  141.7%  u_decoder logic 529, u_image_cache logic 215, ...
   cuts:              overflow 968 horizontal edges, 365 vertical edges, 6037 horizontal tracks short

The global route has overflowed wherever a cut holds more than about 530 nets, 80% of the
count's tracks, since the nets inside each stretch take horizontal tracks too. The placed
design is judged by these counts and by the global route before any detailed routing.

``flow/regions.tcl`` can hold groups of cells in regions during global placement: each
bank's slice of the decoder in a strip of the spine beside its bank, the ingest in the
spine's west end, and chosen units in the pocket. A region takes the registers that its
name patterns in the settings match, and the logic that most of its named neighbours
belong to, and is sized for ``region_density``. The regions are removed once global
placement is done, so that repair and the clock tree place their cells freely. On the
netlists so far every region raised the demand across the spine (run record on routing at
48%), so the settings give no patterns and the placer arranges the units itself.

Power grid
----------

met1 rails follow the rows. met4 straps (1.6 um at 27.6 um) stop at the SRAMs, whose own
met4 supply pins take their place. met5 straps (1.74 um, one pair every 27.2 um) cross the
whole die, macros included, and join every bank's vccd1 and vssd1 pins. The record buffer
is turned, so its met4 supply pins run along the met5 straps; the strap offset is chosen
so that one ground and one power strap lie exactly over its lowest vssd1 and vccd1 bars.
The supply pins are short pieces at the west and east ends of the met5 straps, which is
where the grid is fed.

Scan
----

Every flop is replaced by its scan twin after the floorplan, with its scan enable on
``scan_en``. After global placement the flops are stitched by location into the 16 chains
of the scan ports, each of one clock domain, at most 800 long. A synchronizer's first
stage is always followed by its second stage, so no chain ends on it. Each ``scan_out``
passes an AND with ``test_mode``, so it holds still in the functional mode. Repair builds
the buffer tree of ``scan_en``.

The shift mode gives the scan ports 16 ns on each side of the 40 ns SCAN_CLK period. That
leaves 8 ns for the clock tree and the path inside the block. In the shift mode the tree's
insertion is 4.709 ns at ss on the layout of ``signoff-32`` (views document).
