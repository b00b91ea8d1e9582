Routing on the current floorplan
================================

No run has routed. With the latest RTL, setup is met after the clock tree (+0.107 ns in
``pd-cts-4``), so routing is the open item. This record covers the project's own route
runs and the trials that looked for the cause.

The east pocket
---------------

Run ``pd-route-2`` (global routing without layer adjustments) overflowed at 1,448
places, and 1,283 of them lay in the square from x 2,750 to 3,250 um and y 250 to
1,000 um. That is the mouth of the pocket beside the record buffer. The pocket is closed
by bank 7 on the west, the record buffer on the north and the die edges, and it opens to
the spine only through the 54 um between bank 7 (east edge 2,877.3 um) and the record
buffer (2,931.1 um). The placer fills it with far more than the configuration logic:
the centres of the commit (734 registers), formatter (495) and ungated (335) clock sinks
all lie in it. On an earlier netlist the router said so directly:

.. code-block:: text

   [WARNING GRT-1285] 428 nets must cross the edge of the area from (2870.4, 0.0) to
   (3381.9, 420.9) um, but at these settings the router counts 364 tracks across it

The spine
---------

The trials below used scratch copies of the layout settings or of the placement script,
with everything else as in the project.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Result
   * - ``exp-gap-2``
     - record buffer's gap 110.4 um, opening 113 um, 44.9%
     - 735 places, 579 at the pocket mouth
     - the keep-out also takes the rows out of a 110 um band under the record buffer,
       so the pocket gets lower and denser
   * - ``exp-fence``
     - pocket fenced for the configuration registers alone
     - 9,405
     - the spine can't take the pocket's logic back
   * - ``exp-util44``
     - starting utilization 44%, core 3,432.1 um, opening 138 um
     - 2 places, one track each
     - detailed routing did not close (below)

``exp-util44`` went on to detailed routing on 8 threads. After 10 rounds in 5 minutes
the router gave up:

.. code-block:: text

   [WARNING DRT-9910] 15560 violations are left after 10 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (32241 to 26191 in 16 passes).
   Cure: more room at the places above: a lower density or more padding, a larger die, or more layers.

Of those 15,560 violations (11,388 shorts, 4,095 spacing), 15,261 lie in the spine from
x 1,000 to 2,750 um, over banks 1 to 3, where the cache and decoder logic stands. The
spine's density after placement is 62.8% against the floorplan's limit of 60%, and the
tree, repair and hold cells add to it. Setup on the extracted layout was meaningless
with that many shorts (-4.0 ns).

Layer adjustments
-----------------

Global routing without layer adjustments had passed a layout that detailed routing could
not close, so it could not judge a run. With adjustments of 0.45, 0.35 and 0.1 on met1
to met3 the global router puts 10,265 overflowing places on ``exp-util44``, along the
same stretch of spine where the detailed router failed. ``flow/route.tcl`` now sets
these adjustments. On the project's floorplan (``pd-route-3``) they give:

.. code-block:: text

   flow: global route, worst setup slack -1.157 ns, total -117.001 ns, worst hold slack 0.074 ns
   Error: route.tcl, 58 global route overflows on 9798 gcell edges, see build/pd/route/congestion.rpt

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            163551        127034           77.67%             9 /  0 / 30300
   met2            163254        111142           68.08%             0 / 11 / 5640
   met3            180527        122375           67.79%             3 /  0 / 6413
   met4            190104         63350           33.32%             0 /  7 / 917

On the latest RTL, with the platform's wire values in the stages before
(``pd-route-4``), the overflow grows to 14,428 places, and met1 is 85% used:

.. code-block:: text

   flow: global route, worst setup slack -3.642 ns, total -1586.744 ns, worst hold slack -0.901 ns
   Error: route.tcl, 59 global route overflows on 14428 gcell edges, see build/pd/route/congestion.rpt

SRAM antenna values
-------------------

The antenna check after the ``exp-util44`` route still reported the SRAM inputs without
a gate area (``ANT-9312: 531 input pins ... sky130_sram_2kbyte_1rw1r_32x512_8/addr1[4]``,
which is 9 macros of 59 inputs). The instances had been moved onto the master read from
the run-time LEF copy, but they were back on the first master by then. The route stage
now copies the copy's gate areas onto the master in use (``flow: 59 SRAM input pins
carry a gate area``), and a database written and read again keeps them.

What follows
------------

The spine has too little routing room for this netlist on met1 to met4, and the pocket
mouth is too narrow for what the placer puts behind it. Both are floorplan decisions and
stay with the floorplan's owner: a lower starting utilization alone (44%) cured the
global overflow but not the detailed route, so the spine needs more height or less
logic. Until then ``make route`` stops at global routing, no routed DEF exists from the
project's settings, and sign-off's routed checks were not run.
