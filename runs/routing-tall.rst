Routing on taller cores
=======================

The earlier routing records judged every layout at global routing and stopped there, since
global routing overflowed on every core we tried. Here we took the trials on to detailed
routing, which is what decides. All of them place the RTL of commit ``2c3a494`` with the
settings of the proposal in "Routing room along the spine": uniform placement density,
synthesis buffers removed before global placement, and record-buffer gaps of 40.02 um
(20.24 um on the east). Only the number of rows changes. Each run used a scratch copy of
the layout settings, 4 threads up to global routing and 4 or 6 in detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Starting utilization
     - Placed WNS (ns)
     - Overflowing gcell edges
     - Detailed routing
     - Routed WNS (ns)
   * - ``x380``
     - 380
     - 48.0%
     -
     - 12,843
     - stopped at about 99,000 violations after 5 minutes
     -
   * - ``x410``
     - 410
     - 38.2%
     - -0.108 after the tree
     - 9,255
     - stopped at 81,681 violations after the first pass
     -
   * - ``x440``
     - 440
     - 30.9%
     - -0.140
     - 4,120
     - 0 violations
     - -0.337
   * - ``x480``
     - 480
     - 24.7%
     - -0.050
     - 434
     - 0 violations
     - -0.322
   * - ``x520``
     - 520
     - 20.6%
     - -0.117
     - 83
     - 0 violations
     - -0.053

The detailed router closes ``x440`` in about five minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Cause
-----

With the layer adjustments of the global-route stage (0.45, 0.35 and 0.1 on met1 to met3)
the global router overstates the congestion of this design by a wide margin. Layouts
with up to 4,120 overflowing edges routed clean, while 9,255 and more did not. The earlier
decision to stop at any overflow therefore threw away routable layouts. The hot spot is
the same in every run: the decoder's stretch of the spine, where the 30-bit address
registers (``flight_target``, ``tb_target``, ``fetch_addr``, ``queue_addr``) and their
compares and adders meet. Even at 520 rows, 80 of its 83 overflowing edges lay there.

Fix
---

The global-route stage now goes on to detailed routing up to 5,000 overflowing edges
(``overflow_limit``) and stops above that. We first took 440 rows, the least of the runs
that closed. With the decoder changes of commit ``f175458`` (312 more cells) and the port
and read-data buffers of the flow, 440 rows overflowed on 5,383 edges and the stage
stopped. A scratch run of the same placement through detailed routing still closed with no
violation, but its setup slack after repair was -2.09 ns. The flow therefore takes 460 rows
(27.8% starting utilization, 3,095 overflowing edges on the first run), which leaves room
for the RTL changes still to come. The outline misses the specification's starting
utilization of 48%, which stays listed in signoff/pending. The design needs less decoder
wiring to come back to 380 rows.

Unchecked
---------

``x520`` went on to finish, GDS, views and a whole sign-off run, which found the flow's
next faults (the SRAM clock pins' slew, the record buffer's read data load, and hold in
the shift mode). Those were fixed in the flow before the project's own run, and that run
is recorded separately. Only one seed was tried at each height.
