Routing room along the spine
============================

These runs look for the cause of the global-route overflow along the spine and for a
floorplan and placement that routes. All of them place the netlist of commit ``2f51f8a``
(40,525 cells, 7,375 flops) and route the placement globally with the flow's layer
adjustments (0.45, 0.35 and 0.1 on met1 to met3), as the route stage does before it
decides whether to go on. Overflow is the number of congested gcell edges in the
router's report. Each run used scratch copies of the layout settings or of the placement
script, and ``route2-base`` is the project as it stood.

Where the wiring is
-------------------

We gave every cell of ``route2-base`` to a unit by the registers that its logic feeds (a
register takes its unit from its name, and logic shared by two units goes to the first
one found), and measured the half-perimeter wire of each net by the unit of its driver.
The SRAM read data counts to the image cache.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - x, 10% to 90% of cells (um)
     - Horizontal wire (mm)
   * - decoder
     - 23,000
     - 199,900
     - 1,106 to 2,467
     - 816
   * - image cache
     - 10,774
     - 113,900
     - 117 to 903
     - 415
   * - ingest
     - 5,405
     - 62,200
     - 2,601 to 2,921
     - 165
   * - formatter
     - 3,031
     - 29,100
     - 3,107 to 3,332
     - 55
   * - loop
     - 2,006
     - 24,700
     - 2,905 to 3,081
     - 35
   * - configuration
     - 1,657
     - 22,900
     - 3,160 to 3,347
     - 25
   * - commit
     - 673
     - 8,800
     - 2,394 to 3,151
     - 29

Of the 14,143 overflowing edges, 11,231 lie between x 1,000 and 2,500 um, where the
decoder stands, and 1,831 at the pocket mouth (x 2,750 to 3,000). Both directions
overflow there (9,031 horizontal, 5,112 vertical), and the RUDY picture of the placement
shows the same stretch. Between x 1,200 and 2,100 from 700 to 743 nets cross each
vertical cut through the spine, 480 to 590 of them decoder nets. A gcell of 6.9 um holds
15 to 17 horizontal tracks after the adjustments, so the 200 um spine carries about 460.
Traced back through buffers, the 720 nets across x 1,700 start at the banks' read data
(87), ``fill_word`` (44), ``trace_data`` (32), ``fetch_addr`` (31), ``miss_line`` (23)
and the decoder's own logic and registers (the rest).

We also checked the suspects one by one:

* The per-bank predecode does not sit beside its bank. The entry target registers of
  every bank lie at a median x of 1,793 to 1,810 um, so the read data of all eight banks
  crosses to the middle of the spine.
* The ingest sits at the east end, not the west, so ``trace_data`` crosses the whole
  die. Its outputs go to the decoder and the commit tracker, which pull it east.
* met4 is 34% used, so its straps do not take the tracks that routing lacks:

  .. code-block:: text

     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
     met1            163623        122562           74.91%             9 /  0 / 29231
     met2            163254        113777           69.69%             0 / 10 / 8077
     met3            180527        123611           68.47%             3 /  0 / 9993
     met4            190104         64051           33.69%             0 /  4 / 1367

Cause
-----

The decoder's wiring needs more room than the spine gives it at the density it is placed
at, and the placer's density setting keeps it there. At 48% the rows hold 722,141 um2,
and after the timing-driven repair the cells need 64% of that, so a target of 0.60 is
raised to what fits and every row is filled alike. The routability step then swells the
congested cells and raises its target to 0.77, which packs the rest tighter.

.. code-block:: text

   [INFO GPL-1003] Available Free Area        722141.2672
   [INFO GPL-1004] Minimum Feasible Density        0.6388 (cell_area / free_area)

On a taller core the fixed 0.60 still packs the cells to 60% and leaves the added rows
empty. That is why 400 and 412 rows overflowed (see "Spine height against routing
demand"). At 440 rows a target of 0.60 gave 6,814 overflowing edges, 0.42 gave 576, and a
uniform density gave 363.

Fix
---

We propose 440 rows (a spine of 363.7 um), a uniform placement density, and removing
the synthesis buffers before global placement. Those buffers were chosen before the cells
had places, and removing them took the 48% floorplan from 14,143 to 12,649 on its own.
The width stays at the least that the macros allow, so the starting utilization is 31.0% and the spine starts at 37.7%. Run
``route2-proposal`` is the edited settings and placement script, unchanged:

.. code-block:: text

   flow: core 3306.94 x 1196.80 um (width 2893.37 for the target, 3306.72 at least), utilization 31.0%
   flow: placed, worst setup slack -0.012 ns, total -0.017 ns
   met1            242592        121008           49.88%            10 /  0 / 716
   met2            252243        134176           53.19%             0 /  6 / 261
   met3            267662        142366           53.19%             2 /  0 / 115
   met4            290624         55048           18.94%             0 /  0 /  0

The route overflows on 363 gcell edges. Of these, 260 lie at the pocket mouth, 52 in the
record buffer's east gap where the record pins land, and 51 in the spine. The floorplan
check passes except for the starting utilization (31.0% against the target of 48%). The
spine is near its limit even so. Other random seeds of the same placement gave 2,368 and 1,170 edges, nearly all
in the decoder's west half.

The pocket mouth and the east gap have a cure of their own. With the record buffer's gap
at 40.02 um on the west and south and 20.24 um on the east, two seeds left 11 and 0 edges
at the mouth and none in the east gap. Those runs still overflowed in the spine (1,480 and
966), so the wider gaps are not part of the proposal, though they belong in it once the
spine routes.

What did not help
-----------------

* A lower target density on the 48% floorplan is raised back to what fits, and
  placement without timing weights lost 2.97 ns and overflowed more.
* Fences. In this placer a region that holds cells is closed to all others, so a fence
  takes its whole area. The ingest fenced at the west end overflowed more, the entry
  targets fenced beside their banks far more (the read-order rotation and the decode
  window need every bank's fields in one place), and so did a fence for the decoder at
  40% and one that kept the pocket for the configuration logic.
* Padding the decoder's cells by two sites a side spread the decoder but packed the
  image cache, and the overflow moved west with it.
* Placement without the routability step overflowed more (5,161 against 2,671 at 420
  rows), and ``-routability_driven`` changed nothing.
* Starting every unit's cells in its own stretch of the spine, in the architecture's order
  (ingest, cache, decoder, loop and commit, formatter) or in the order of the proposal's
  run, gave 15,066 and 11,549 at 440 rows. The placer then skips its first wire-length
  placement, and the cells start far from where their wiring wants them.
* Cells in the channel mouths were not tried, since the bank pins that the soft
  blockages keep clear lie 40 to 185 um from the spine.

Runs
----

Every run from ``route2-rmbuf`` on removes the synthesis buffers, except the two fenced
runs at 380 rows. Spine density is the floorplan check's figure, and a blank means that it
was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Rows
     - Starting utilization
     - Spine density
     - Placed WNS (ns)
     - Overflow
   * - ``route2-base``
     - the project's settings
     - 380
     - 48.0%
     - 62.7%
     - +0.081
     - 14,143
   * - ``route2-d50``
     - density 0.50
     - 380
     - 48.0%
     -
     - +0.081
     - 14,143 (same placement)
   * - ``route2-notd``
     - no timing weights
     - 380
     - 48.0%
     -
     - -2.971
     - 18,146
   * - ``route2-rmbuf``
     - synthesis buffers removed
     - 380
     - 48.0%
     - 62.7%
     - -0.053
     - 12,649
   * - ``route2-fi``
     - ingest fenced in the west 520 um
     - 380
     - 48.0%
     - 62.5%
     - +0.002
     - 15,332
   * - ``route2-fib``
     - also entry targets beside their banks
     - 380
     - 48.0%
     -
     - -0.293
     - over 20,000 (report full)
   * - ``route2-rb400d50``
     - density 0.50
     - 400
     - 41.7%
     -
     - -0.155
     - 10,279
   * - ``route2-rd410``
     - uniform, decoder fenced at 40%
     - 410
     - 38.4%
     -
     - -1.350
     - 18,291
   * - ``route2-rp410``
     - uniform, decoder padded 2 sites a side
     - 410
     - 38.4%
     -
     - -0.407
     - 6,726
   * - ``route2-rb420d45``
     - density 0.45
     - 420
     - 35.6%
     - 43.8%
     - -0.007
     - 4,673
   * - ``route2-rb420u``
     - uniform
     - 420
     - 35.6%
     - 43.5%
     - -0.489
     - 2,671
   * - ``route2-rb420us``
     - uniform, no routability step
     - 420
     - 35.6%
     -
     - -0.436
     - 5,161
   * - ``route2-rb440``
     - density 0.60
     - 440
     - 31.0%
     - 38.1%
     - -0.490
     - 6,814
   * - ``route2-rb440d42``
     - density 0.42
     - 440
     - 31.0%
     - 37.8%
     - -0.053
     - 576
   * - ``route2-proposal``
     - uniform (the proposal)
     - 440
     - 31.0%
     - 37.7%
     - -0.012
     - 363
   * - ``route2-rb440us2``
     - as the proposal, seed 2
     - 440
     - 31.0%
     - 37.7%
     - +0.081
     - 2,368
   * - ``route2-rb440us3``
     - as the proposal, seed 3
     - 440
     - 31.0%
     - 37.7%
     - -0.537
     - 1,170
   * - ``route2-rb440up``
     - uniform, pocket fenced for configuration
     - 440
     - 31.0%
     -
     - -0.032
     - 2,857
   * - ``route2-rb440ug``
     - uniform, record gap 40.02 um
     - 440
     - 30.2%
     - 37.8%
     - +0.157
     - 1,638
   * - ``route2-rb440ugs``
     - as ``route2-rb440ug``, seed 2
     - 440
     - 30.2%
     - 37.7%
     - -0.050
     - 2,305
   * - ``route2-oa``
     - uniform, units started in the architecture's order
     - 440
     - 31.0%
     -
     - -0.229
     - 15,066
   * - ``route2-ob``
     - uniform, units started in the proposal's order
     - 440
     - 31.0%
     -
     - +0.126
     - 11,549
   * - ``route2-prg20``
     - proposal, record gaps 20.24 um (west, south, east)
     - 440
     - 30.5%
     -
     - -0.108
     - 569
   * - ``route2-prg30``
     - proposal, record gaps 30.36 and 20.24 um (east)
     - 440
     - 30.3%
     -
     - -0.124
     - 1,133
   * - ``route2-prg40``
     - proposal, record gaps 40.02 and 20.24 um (east)
     - 440
     - 30.0%
     -
     - -0.118
     - 1,480
   * - ``route2-prg40s3``
     - as ``route2-prg40``, seed 3
     - 440
     - 30.0%
     -
     - -0.387
     - 966
   * - ``route2-rb450u``
     - uniform
     - 450
     - 29.1%
     - 35.3%
     - -0.074
     - 364
   * - ``route2-rb460ug``
     - uniform, record gap 40.02 um
     - 460
     - 26.8%
     - 33.1%
     - -0.339
     - 257

What is still open
------------------

No run reached a global route without overflow, so none went on to detailed routing, and
the proposal still stops at global routing. It misses the specification's starting
utilization of 48%. The decoder needs the spine near 38% at the start, and since the bank
rows and the record buffer fix the width, only the height can give it that. The
documents still give 380 rows and 48%.

What remains to route is the pocket mouth, the record buffer's east gap and the
decoder's west half, which moves with the seed. The clock tree, the trunk record and the
early sign-off checks were not run on the new floorplan. The image cache's cells stayed
together at the west end in the proposal's run (x 106 to 803 um for 80% of them), but no
tree was built to show what that does to the cache gate's local tree. The netlist is that
of ``2f51f8a``, before the latest decoder changes.

Decision
--------

The proposal is not taken into the flow. It still overflows, it is not robust over seeds,
and it gives up 17 points of the specification's 48% starting utilization, which the
customer prices by area. The cause it found points at the design instead: all 256 bits of
read data cross to the decoder in the middle of the spine because the per-slot predecode
registers are not placed beside their banks, the ingest logic lands at the east end
although its pins are on the west edge, and the decoder's wiring alone fills the spine's
horizontal tracks. The next layout work therefore places the predecode beside each bank
and the ingest at the west end, reduces the decoder's wiring, and only then sets the
outline.

