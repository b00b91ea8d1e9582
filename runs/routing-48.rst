Routing at 48%
==============

The floorplan now takes its rows from the netlist, so that the starting utilization is the
specification's 48% (layout document, Outline). For the frozen netlist that is 389 rows,
a core of 3,364.90 x 1,058.08 um, a spine of 225 um between the bank rows, and a die of
3,389.74 x 1,085.28 um (3,678,817 um2). The floorplan check passes it (utilization 48.0%,
spine density 59.5%).

Each placed layout is judged before detailed routing by two figures. ``make cuts`` counts,
every 100 um along the spine, the signal nets with pins on both sides of the cut. Each
needs a horizontal track there, and the spine's height holds 330 met3 tracks and about
330 usable met1 tracks, 660 in all. It also counts the nets between the pocket (east of
bank 7, south of the record buffer) and the rest of the die. They pass the gap between
bank 7 and the record buffer, whose 43 um hold about 108 usable vertical tracks. The
second figure is the global route of the flow (after the clock tree) with its congestion
report, which ``make cuts`` sums over the same stretches.

Frozen RTL
----------

All runs below place the RTL of ``7e9809f`` at 389 rows, on scratch copies of the
layout settings that differ only in the placement regions (``flow/regions.tcl``). A region
holds the registers named by its patterns and the logic whose every named neighbour
belongs to it. The arrangement of the plan puts each bank's column of target-buffer
entries (``u_decoder.entry_target``, numbered flat as entry x 240 + bank x 30 + bit) in a
strip of the spine beside its bank, the ingest in the west end of the spine, and the
formatter, the configuration and the parts of commit and loop that the decoder does not
wait on in the pocket.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Most nets across a cut
     - Cuts over 660
     - Nets across the mouth
     - Gcell edges short
     - Die above 100%
   * - ``a0``
     - none, the placer's own arrangement
     - -0.824
     - +0.171
     - 835 at x 1,700 um
     - 16
     - 378
     - 3,461
     - 15%
   * - ``a1``
     - slices, ingest west, pocket
     - -4.685
     - -1.827
     - 2,632 at x 700 um
     - 24
     - 366
     - 119,374
     - 65%
   * - ``a2``
     - ingest west, pocket
     - -1.454
     - -0.941
     - 1,947 at x 800 um
     - 19
     - 342
     - 62,379
     - 39%
   * - ``a3``
     - pocket
     - -1.101
     - -0.370
     - 910 at x 2,200 um
     - 20
     - 587
     - 18,955
     - 20%
   * - ``a4``
     - slices
     - -2.138
     - -0.235
     - 1,619 at x 1,800 um
     - 23
     - 181
     - 96,387
     - 51%
   * - ``a5``
     - none, mouth widened to 66 um
     - -0.493
     - +0.155
     - 848 at x 2,400 um
     - 15
     - 449 of 165
     - 5,411
     - 15%
   * - ``a6``
     - whole formatter, configuration, commit and loop in the pocket
     - -0.336
     - +0.164
     - 901 at x 1,600 um
     - 14
     - 284
     - 13,772
     - 19%

"Nets across the mouth" is counted against 108 vertical tracks unless the run says
otherwise. "Gcell edges short" is the global router's own count of edges without a free
track (GRT-9012); its congestion report stops at 20,000 entries, which ``a1`` to ``a4``
reached. ``a0`` has 13,471 entries, against 12,843 for ``x380`` on an older netlist. In
``a1`` to ``a4`` a cell joined a region when every named register around it belonged to
that region; ``a6`` and the flow now label the logic by the majority of its named
neighbours, with the units outside the regions labelled too.

Cause
-----

The horizontal overflow of ``a0`` lies exactly on the stretches whose cut count exceeds
660: 435 to 531 overflowing edges in each 100 um from x 900 to 2,600 um, against 34 or
fewer where the count stays under 92%. The nets there are the decoder's logic (450 to 565
of the 700 to 835 at each cut) and the image cache's (90 to 250):

.. code-block:: text

   cuts: x   1700 um    835 nets  126.5%  u_decoder logic 557, u_image_cache logic 157, u_ingest logic 44, ...
   cuts:              overflow 531 horizontal edges, 142 vertical edges, 3947 horizontal tracks short

The second hot spot, and the global router's tightest place (1,329% near x 2,843 um,
y 400 um), is the pocket's mouth. The placer filled the pocket with loop, commit,
configuration and a third of the ingest, and 378 nets run between them and the spine
through a gap with about 108 vertical tracks. The overflow there is vertical, 100 to 200
tracks short in each 20 um of the gap.

Every region made the demand worse. Placed beside its bank, a target-buffer column still
reaches the decoder's middle through the select of one target from 48, whose logic the
placer then spreads along the whole spine (``a4``: 1,340 to 1,619 nets from x 800 to
1,900 um). The ingest fenced west puts the ingest's 637 nets to the decoder across one
boundary (``a2``: 1,947 nets at x 800 um). The pocket's own logic has too many nets to the
spine for its mouth (``a3``: 587), and the units it takes then crowd the spine's east end.
Setup follows the same order, since the fences lengthen the paths between units.

Two trials aimed at the mouth alone. Moving 23 um of the record buffer's east gap to its
west gap (``a5``, the core's width unchanged) widened the mouth to 66 um, and the placer
filled the wider pocket with more of the ingest, so 449 nets crossed it and the overflow
grew. Fencing the four units whole in the pocket (``a6``, the logic labelled by majority
of its named neighbours, so that units bound each other) brought the mouth down to 284
nets, but the spine's east end then took the ingest and the decoder's demand rose. Neither
was kept.

On the frozen RTL the placer's own arrangement is the best, and it still needs about 27%
more horizontal tracks than the spine has. The decoder's wiring is the cause, and no
arrangement of these units along the spine brings it under the spine's tracks.

Target columns in bank slices
-----------------------------

Commit ``d278e80`` on the RTL branch moves the six entries' targets into ``g_slice[0]`` to
``g_slice[7]``, column k with bank k's predecoder and target adder, and keeps the narrow
fields in read order in the middle. It synthesizes to 46,911 cells, so the floorplan takes
392 rows: a core of 3,365.36 x 1,066.24 um, a spine of 233 um (684 tracks) and a die of
3,390.20 x 1,093.44 um (3,706,980 um2). The runs below take the RTL from that commit and
use the flow of the runs above.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Most nets across a cut
     - Cuts over 684
     - Nets across the mouth
     - Gcell edges short
     - Die above 100%
   * - ``b0``
     - none
     - +0.172
     - +0.085
     - 969 at x 1,400 um
     - 14
     - 184
     - 7,682
     - 13%
   * - ``b1``
     - slices
     - -1.399
     - -0.393
     - 1,368 at x 1,100 um
     - 21
     - 279
     - 52,756
     - 35%
   * - ``b2``
     - slices, ingest west, pocket
     - -1.154
     - -0.381
     - 1,485 at x 1,000 um
     - 21
     - 200
     - 72,692
     - 43%

The placer's own arrangement (``b0``) meets setup at placement and after the tree, and its
global route overflows on 14,171 gcell edges, about as much as the frozen RTL's. The
overflow again follows the cut count: the stretches from x 600 to 2,100 um need 528 to
969 horizontal tracks and overflow on 318 to 1,036 edges each, while those under 440
overflow on fewer than 40. The global router's tightest place is now at the north edge of
the spine beside the second channel (416% near x 1,394 um), and the mouth is no longer
a hot spot (184 nets). The decoder's logic still brings 400 to 565 nets across each cut of
that stretch, the image cache's 120 to 230 and the ingest's 70 to 170:

.. code-block:: text

   cuts: x   1400 um    969 nets  141.7%  u_decoder logic 529, u_image_cache logic 215, u_ingest logic 127, ...
   cuts:              overflow 968 horizontal edges, 365 vertical edges, 6037 horizontal tracks short

Traced back through the logic to the nearest registers, the 956 nets across x 1,400 um
(clock nets aside) come from a few groups of wide buses, most of them 30-bit addresses and
targets:

.. list-table::
   :header-rows: 1

   * - Registers that drive the nets
     - Nets
   * - the targets of the branches in flight (``flight_target``, ``flight_count``), alone or with the lookahead's payload
     - about 150
   * - the banks' read data, all eight banks
     - 135
   * - the lookahead's payload (``la_payload_q``, ``behind_payload_q``, ``head_target_q``)
     - about 105
   * - the read-ahead target and the target buffer (``early_target_q``, ``tb_*``, ``next_target_r``)
     - about 80
   * - the fill data (``fill_word``)
     - 68
   * - the fetch address, alone or with the fill controls
     - about 67
   * - the read address (``read_addr``, ``read_packet_next``, ``read_entry``)
     - about 60
   * - the ingest FIFO's words
     - 30
   * - no register within six cells, ports and the rest
     - about 260

Placing each slice beside its bank (``b1``) raises the demand by 40%, to 1,368 nets. A
slice sends more across the spine than the bank does: its 30-bit direct target still goes
to the middle for the early-target and second-branch selects, its 30-bit column output
joins the OR of the eight columns, and its narrow fields go to the read-order rotation,
against the bank's 32 data bits when the slice stands in the middle. The early-target
select picks the first branch in read order, so every bank's target must meet in one
place. The full arrangement of the plan (``b2``) adds the ingest fence's boundary to that.

Judged at global routing, with the overflow where the cut count is, the stretches that
overflow in ``b0`` need about 1.8 times the tracks that a 233 um spine gives them (the
overflow starts near 530 nets a cut). No layout arrangement of this netlist closes that,
so ``b0`` was not taken to detailed routing. For scale, the flow's 460-row layout of the
frozen RTL (spine 418 um) overflowed on 1,461 edges with the same layer adjustments and
routed clean in detailed routing (``signoff-15``), so even that height does not reach the
zero overflow that this flow now asks for. At about 530 nets a cut for a 233 um spine,
the 969 nets ask for a spine of about 430 um, close to the 460 rows that the flow used
before.

Slice read registers
--------------------

The RTL branch's next commit (``b111710``, whose RTL equals that of ``78f8dc2``, from which
these runs took it) adds a read register to every slice and moves the read's cross-bank
selects one cycle later. It synthesizes to 47,686 cells and 7,726 registers, and synthesis
already estimates the clock missed by 2.24 ns, on a path from a slice's ``slot_valid_q``
to ``fetch_other_q``. The floorplan keeps 392 rows and widens the core to 3,371.34 um, so
the die is 3,396.18 x 1,093.44 um (3,713,519 um2), 6,481 um2 under the limit. The runs use
the flow with the far clock branches and the head buffers of the clock record.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Most nets across a cut
     - Cuts over 684
     - Nets across the mouth
     - Gcell edges short
     - Die above 100%
   * - ``c0``
     - none
     - -1.185
     - -1.120
     - 929 at x 1,900 um
     - 16
     - 304 of 124
     - 6,590
     - 14%
   * - ``c1``
     - slices
     - -5.107
     - -3.903
     - 1,572 at x 1,700 um
     - 20
     - 163 of 124
     - 67,938
     - 42%

The slices beside their banks raise the demand by 70% and cost 3 to 4 ns of setup, and
the placer's own arrangement overflows on 15,660 gcell edges, in every stretch from x 900
to 2,500 um where the count exceeds about 530:

.. code-block:: text

   cuts: x   1900 um    929 nets  135.8%  u_decoder logic 599, u_image_cache logic 135, u_decoder.g_slice 102, ...
   cuts:              overflow 563 horizontal edges, 272 vertical edges, 4615 horizontal tracks short

The placement of ``c0`` and its estimated congestion (``flow/picture.tcl``) show the hot
stretch from the second bank column to the fourth, where the decoder and the cache meet:

.. image:: ../doc/images/placement_48.png
   :width: 100%
   :alt: Placement of c0: banks in two rows, the spine full of cells, the pocket filled

.. image:: ../doc/images/congestion_48.png
   :width: 100%
   :alt: Estimated congestion of c0: the spine red from the second bank column to the fourth

Setup after the tree is -1.120 ns, on a bank's read into its slice's target column
(``g_slice[4].target``), whose registers the placer left away from bank 4, and the sinks
now aim at 3.02 ns with no late decoder clock. Neither run went to detailed routing.

The built slice decoder
-----------------------

The block is now built from the bank-slice decoder of ``30cbbf7`` (run record on clock
trials, Building the slice decoder). One scratch run took it through the flow of
``signoff-25`` at 48% (``u48s``), with the die limit in a scratch copy of the settings
raised to 3,780,000 um2, because at 48% this netlist of 50,454 cells needs 399 rows and a
die of 3,772,553 um2, over the 3,720,000 um2 that the limit holds. The flow stops there
otherwise.

.. code-block:: text

   flow: 399 rows, core 3366.28 x 1085.28 um (3364.22 at least), utilization 48.00%
   flow: placed, worst setup slack 0.451 ns, total 0.000 ns
   flow: clock tree built, worst setup slack 0.261 ns
   flow: global route, worst setup slack -4.002 ns, total -1878.588 ns
   Error: groute.tcl, 58 global route overflows on 14478 gcell edges
   cuts: spine 252.20 um high, 370 met3 and 370 usable met1 tracks
   cuts: x   1600 um    981 nets  132.6%
   cuts: x   1700 um   1006 nets  135.9%

From x 800 um to 2,300 um every cut of the spine carries 680 to 1,006 nets against 740
tracks, and the overflow is twice that of any earlier attempt. The image cache's logic
carries most nets at the west cuts (151 to 336 up to x 700 um) and still 70 to 279 further
east, where the decoder's logic adds 300 to 560, so the cache's nets run along the whole
stretch where the decoder sits. In the layout of ``signoff-25`` the placer likewise put the
tags at the spine's west end and the fetch registers near x 2,100 um. The slice registers
themselves cross little: ``g_slice`` accounts for 17 to 48 nets a cut.

.. image:: ../doc/images/congestion_48_slice.png
   :width: 100%
   :alt: Estimated congestion of u48s: the spine red from the second bank column to the
         fourth, the pocket warm


What is left
------------

None of the four netlists fits the spine at 48%, and the last no longer fits the die
limit at 48% either. The stretches where the decoder, the
image cache and the ingest meet need 1.4 to 1.8 times the horizontal tracks at which the
global route starts to overflow, on every RTL and in every arrangement tried, and the
regions of the plan made it worse. The spine would need about 430 um, or the wide buses
that cross it (the targets in flight, the lookahead's payload, the banks' read data, the
fill data, the read-ahead and fetch addresses) would need to be narrower or to stay within
one stretch. The pocket's mouth carries 180 to 450 nets against about 110 to 165 tracks
whatever the placer puts behind it. No layout was routed, so setup and hold after routing
and the trunk record on a routed layout remain unmeasured at 48%.
