Runs
====

Setup (WNS, TNS) is at ss and hold is the worse of ss and ff, both after the stage's own
repair, except at global route, where the figures come before repair because the stage
stops there. ``exp-util44`` reached detailed routing and is given after repair on its
global routes, since its extracted figures are meaningless with 11,388 shorts. Overflow
counts the congested places in the global router's report, without layer adjustments up
to ``pd-route-2`` and with the flow's adjustments from ``pd-route-3`` on. DRC is the
detailed router's count. Area is the standard-cell area with taps and clock cells,
without the macros. From ``pd-cts-4`` on, wire estimates use the platform's layer values
in place of the technology LEF's, which explains part of the step in area and in setup
on global routes. Runs named ``exp`` used scratch copies of the layout settings or the
placement script, as the routing record says.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``pd-place-1``
     - before the decoder fix
     - placement
     - -3.417
     - -1,479.8
     - 
     - 
     - 
     - 491,151
   * - ``pd-cts-1``
     - before the decoder fix
     - clock tree
     - -4.476
     - -2,924.2
     - +0.030
     - 
     - 
     - not kept
   * - ``pd-route-1``
     - before the decoder fix
     - global route
     - -4.598
     - -3,087.1
     - -0.152
     - 871
     - not routed
     - 493,291
   * - ``exp-gap-1``
     - before the decoder fix
     - global route
     - -5.754
     - -3,596.9
     - +0.006
     - 2
     - not routed
     - 501,715
   * - ``pd-cts-2``
     - decoder fix, first version
     - clock tree
     - -0.233
     - -4.9
     - +0.102
     - 
     - 
     - 491,948
   * - ``pd-route-2``
     - decoder fix, first version
     - global route
     - -1.481
     - -245.5
     - -0.078
     - 1,448
     - not routed
     - 487,863
   * - ``exp-gap-2``
     - decoder fix, first version
     - global route
     - -1.767
     - -203.9
     - +0.057
     - 735
     - not routed
     - 497,750
   * - ``exp-fence``
     - decoder fix, first version
     - global route
     - -3.880
     - -204.5
     - -0.067
     - 9,405
     - not routed
     - 483,833
   * - ``exp-util44``
     - decoder fix, second version
     - detailed route
     - -0.296
     - -6.2
     - +0.100
     - 2 (10,265 with adjustments)
     - 15,560
     - 524,665
   * - ``pd-place-3``
     - decoder fix, second version
     - placement
     - -0.151
     - -5.7
     - 
     - 
     - 
     - 477,521
   * - ``pd-cts-3``
     - decoder fix, second version
     - clock tree
     - +0.295
     - 0.0
     - +0.100
     - 
     - 
     - 486,036
   * - ``pd-route-3``
     - decoder fix, second version
     - global route
     - -1.157
     - -117.0
     - +0.074
     - 9,798
     - not routed
     - 486,036
   * - ``pd-place-4``
     - latest
     - placement
     - -0.035
     - -0.05
     -
     -
     -
     - 487,368
   * - ``pd-cts-4``
     - latest
     - clock tree
     - +0.107
     - 0.0
     - +0.100
     -
     -
     - 525,145
   * - ``pd-route-4``
     - latest
     - global route
     - -3.642
     - -1,586.7
     - -0.901
     - 14,428
     - not routed
     - 525,145
   * - ``place-1``
     - ``cf1e69b``
     - placement
     - -3.460
     - -1,855.5
     - 
     - 
     - 
     - 
   * - ``place-2``
     - ``918bdec``
     - placement
     - +0.081
     - 0.0
     - 
     - 
     - 
     - 
   * - ``place-380``
     - ``fbd295f``
     - global route probe
     - +0.081
     - 0.0
     - 
     - 14,143 (with adjustments)
     - not routed
     - 
   * - ``place-400``
     - ``fbd295f``, 400 rows
     - global route probe
     - -0.166
     - -2.0
     - 
     - 8,003 (with adjustments)
     - not routed
     - 
   * - ``place-412``
     - ``fbd295f``, 412 rows
     - global route probe
     - -0.138
     - -0.2
     - 
     - 6,956 (with adjustments)
     - not routed
     - 
   * - ``place-3``
     - ``2b3e626``
     - placement
     - +0.087
     - 0.0
     - 
     - 
     - 
     - 
   * - ``place-4``
     - ``eb44233``
     - placement
     - +0.064
     - 0.0
     - 
     - 
     - 
     - 

The clock trees are described in the clock-trunk record and the routing runs in the
routing record. No run from the project's own settings has reached detailed routing, so
no routed layout has been signed off.
