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
   * - ``x380``
     - ``2c3a494``
     - detailed route, stopped
     - -3.820
     - -1,372.2
     - -0.031
     - 12,843
     - about 99,000
     - 
   * - ``x410``
     - ``2c3a494``
     - detailed route, stopped
     - -5.004
     - -1,179.6
     - +0.107
     - 9,255
     - 81,681
     - 
   * - ``x440``
     - ``2c3a494``
     - detailed route
     - -0.337
     - -40.5
     - +0.115
     - 4,120
     - 0
     - 588,438
   * - ``x480``
     - ``2c3a494``
     - detailed route
     - -0.322
     - -41.8
     - +0.118
     - 434
     - 0
     - 598,065
   * - ``x520``
     - ``2c3a494``
     - detailed route
     - -0.053
     - -0.3
     - +0.131
     - 83
     - 0
     - 623,070
   * - ``signoff-1``
     - ``2c3a494``
     - sign-off (``x520``)
     - -0.144
     - -0.4
     - -1.252
     - 83
     - 0
     - 588,900
   * - ``signoff-2``
     - ``2c3a494``
     - sign-off
     - -3.627
     - -177.5
     - +0.129
     - 4,144
     - 0
     - 594,990
   * - ``signoff-3``
     - ``f175458``
     - sign-off (``1496604``)
     - -0.301
     - -29.2
     - +0.136
     - 2,638
     - 0
     - 605,991
   * - ``signoff-4``
     - ``f175458``
     - sign-off (``c985ea8``)
     - -0.569
     - -74.0
     - +0.131
     - 2,390
     - 0
     - 594,470
   * - ``signoff-5``
     - ``4175f5b``
     - sign-off (``4175f5b``)
     - -0.318
     - -34.7
     - +0.126
     - 1,337
     - 0
     - 585,120
   * - ``signoff-6``
     - ``4175f5b``
     - sign-off (``fb80540`` without its ECO change)
     - -0.316
     - -34.3
     - +0.126
     - 579
     - 0
     - 606,900
   * - ``signoff-7``
     - ``4175f5b``
     - sign-off (``ef69830``)
     - -0.315
     - -34.2
     - +0.126
     - 579
     - 0
     - 607,000
   * - ``a0``
     - ``7e9809f``, 389 rows, placer's own arrangement
     - global route
     - -3.963
     - -1,753.0
     - -0.244
     - 13,471
     - not routed
     - 571,144
   * - ``a1``
     - ``7e9809f``, 389 rows, slices, ingest west, pocket
     - global route
     - -10.754
     - -5,845.1
     - -0.345
     - 20,000 or more
     - not routed
     - 641,216
   * - ``a2``
     - ``7e9809f``, 389 rows, ingest west, pocket
     - global route
     - -7.929
     - -3,461.9
     - -0.175
     - 20,000 or more
     - not routed
     - 639,800
   * - ``a3``
     - ``7e9809f``, 389 rows, pocket
     - global route
     - -6.305
     - -3,511.5
     - -0.642
     - 20,000 or more
     - not routed
     - 586,746
   * - ``a4``
     - ``7e9809f``, 389 rows, slices
     - global route
     - -5.715
     - -4,263.4
     - -0.145
     - 20,000 or more
     - not routed
     - 621,307
   * - ``a5``
     - ``7e9809f``, 389 rows, mouth 66 um
     - global route
     - -4.332
     - -2,099.7
     - -0.193
     - 15,230
     - not routed
     - 568,258
   * - ``a6``
     - ``7e9809f``, 389 rows, four units in the pocket
     - global route
     - -5.287
     - -2,279.4
     - -0.150
     - 17,336
     - not routed
     - 563,631
   * - ``b0``
     - ``d278e80``, 392 rows, placer's own arrangement
     - global route
     - -4.403
     - -1,543.0
     - -0.106
     - 14,171
     - not routed
     - 574,113
   * - ``b1``
     - ``d278e80``, 392 rows, slices
     - global route
     - -5.172
     - -3,243.0
     - -0.519
     - 20,000 or more
     - not routed
     - 603,834
   * - ``b2``
     - ``d278e80``, 392 rows, slices, ingest west, pocket
     - global route
     - -7.260
     - -3,844.9
     - -0.176
     - 20,000 or more
     - not routed
     - 610,847
   * - ``c0``
     - ``b111710``, 392 rows, placer's own arrangement
     - global route
     - -6.086
     - -4,362.2
     - -0.203
     - 15,660
     - not routed
     - 633,537
   * - ``c1``
     - ``b111710``, 392 rows, slices
     - global route
     - -11.501
     - -12,882.2
     - -0.203
     - 20,000 or more
     - not routed
     - 644,724
   * - ``int1``
     - ``d278e80`` with the decode-rate changes, 463 rows, far-register branches
     - sign-off
     - -0.293
     - 
     - +0.132
     - 1,530
     - 1 (npc.2)
     - not read
   * - ``int2``
     - frozen decoder with the decode-rate changes, 463 rows, one band
     - ECO
     - -0.412
     - -48.649
     - +0.143
     - 1,651
     - 0
     - not read
   * - ``int2s``
     - as ``int2``, decoder region 0.40 ns late
     - sign-off
     - -0.097
     - 
     - +0.153
     - 1,341
     - 1 (npc.2)
     - 640,970
   * - ``int2c``
     - as ``int2``, decoder region 0.20 ns late, port nets held
     - ECO
     - -0.210
     - -7.519
     - +0.149
     - 460
     - not read
     - not read
   * - ``signoff-19``
     - ``3e7ff66``, 463 rows, decoder region 0.40 ns late
     - sign-off
     - +0.006
     - 
     - +0.122
     - 952
     - 0
     - 630,620
   * - ``signoff-20``
     - ``e7bdef6`` (RTL ``20b34ca``), 460 rows, decoder region 0.40 ns late
     - sign-off
     - +0.077
     - 
     - +0.080
     - 2,513
     - 0
     - 651,013
   * - ``int3a``
     - ``b9044cb`` (changes for ``r15_nop_delay_slots`` and ``r11_jump_chains``), 461 rows
     - sign-off
     - -0.456
     - -18.54
     - +0.126
     - 2,715
     - 0
     - 611,590
   * - ``int3b``
     - ``e98548f`` (as ``int3a``, reach bound beside the queue's count), 465 rows
     - ECO
     - +0.065
     - 0.000
     - +0.163
     - 2,396
     - not read
     - not read
   * - ``int3c``
     - as ``int3b`` with three changes for ``dense``, 462 rows
     - ECO
     - -0.459
     - -40.192
     - +0.137
     - 1,931
     - not read
     - not read
   * - ``signoff-21``
     - ``8a80798`` (RTL ``e98548f``), 465 rows, decoder region 0.40 ns late
     - sign-off
     - +0.080
     - 
     - +0.136
     - 2,396
     - 0
     - 652,530
   * - ``signoff-22``
     - ``36b1028`` (RTL ``e98548f``), 465 rows, decoder region 0.40 ns late, ports checked in the ECO
     - sign-off
     - +0.080
     - 
     - +0.136
     - 2,396
     - 0
     - 652,545
   * - ``signoff-23``
     - ``66cff7a`` (RTL ``e98548f``), as ``signoff-22`` with far register groups and head buffers in the clock tree
     - sign-off
     - -0.006
     - -0.009
     - +0.155
     - 1,931
     - 0
     - 648,640
   * - ``signoff-24``
     - ``9312d3b`` (RTL ``8bf9610``, five changes for ``dense``), 466 rows, decoder region 0.40 ns late
     - sign-off
     - +0.168
     - 
     - +0.121
     - 297
     - 0
     - 636,530
   * - ``signoff-25``
     - ``64586f2`` (RTL ``30cbbf7``, the bank-slice decoder), 477 rows, no late region, last ECO on sign-off's parasitics
     - sign-off
     - +0.002
     - 
     - +0.132
     - 2,462
     - 0
     - 697,550
   * - ``signoff-26``
     - ``09a073f`` (RTL ``30cbbf7``), the flow of ``signoff-25``, with the testbench's new reset release
     - sign-off
     - +0.002
     - 
     - +0.132
     - 2,462
     - 0
     - 697,550
   * - ``signoff-27``
     - ``49cdc2a`` (RTL ``30cbbf7``), the flow of ``signoff-25``, with the testbench's latest-rise check of ``trace_ready``
     - sign-off
     - +0.002
     - 
     - +0.132
     - 2,462
     - 0
     - 697,550
   * - ``signoff-28``
     - ``b6e3ce2`` (RTL ``30cbbf7``), the flow of ``signoff-25``, with the testbench's resync case and trace resets in a row
     - sign-off
     - +0.002
     - 
     - +0.132
     - 2,462
     - 0
     - 697,550
   * - ``signoff-29``
     - ``f32ee0b`` (the RTL of this release: ``30cbbf7`` with the decoder and reset-crossing mends and three rate changes), 472 rows, last ECO with slew splits
     - sign-off
     - +0.194
     - 
     - +0.141
     - 1,274
     - 0
     - 668,530
   * - ``signoff-30``
     - ``5d7965b`` (this release's RTL with the line request held off while a location of 1 can still name the packet), 471 rows, placer seed 7
     - sign-off (trunk record fails on insertion)
     - +0.299
     - 
     - +0.137
     - 2,095
     - 0
     - 665,080
   * - ``signoff-31``
     - ``9bea2d0`` (RTL of ``5d7965b``), the decoder's clock region aimed 0.15 ns early
     - sign-off
     - +0.266
     - 
     - +0.141
     - 2,597
     - 0
     - 668,510
   * - ``signoff-32``
     - ``48407aa`` (line hold mended, ``b34b991``), placer seed 1, the ungated registers' tree built apart
     - sign-off (trunk record fails on insertion)
     - +0.143
     - 
     - +0.149
     - 2,501
     - 0
     - 677,736
   * - ``c10``
     - ``ed060c8`` (two changes for ``dense`` on ``30cbbf7``, kept in the history), the flow of ``signoff-26``, stopped after the ECO
     - ECO
     - -0.369
     - -49.951
     - +0.147
     - 2,142
     - not read
     - not read
   * - ``f1``
     - ``30cbbf7`` with the queue-entry and line-need mends and the reset crossings, the flow of ``signoff-25``, stopped after the ECO
     - ECO
     - -0.786
     - -51.011
     - +0.156
     - 2,130
     - not read
     - not read
   * - ``f2``
     - as ``f1``, without ``147ec33``
     - ECO
     - -0.943
     - -22.343
     - +0.132
     - 1,537
     - not read
     - not read
   * - ``f3``
     - every change of this release's RTL, with ``hresetn``'s new bound (``a907f7e``)
     - ECO
     - +0.060
     - 0.000
     - +0.166
     - 1,274
     - not read
     - not read
   * - ``f4``
     - as ``f3``, without ``147ec33``
     - ECO
     - -0.373
     - -52.912
     - +0.139
     - 3,124
     - not read
     - not read
   * - ``n1``
     - ``c7da22c`` (need bits held off in the decoder), 476 rows, placer seed 3, whole run stopped in the last ECO
     - last ECO
     - -0.406
     - -51.278
     - +0.144
     - 1,840
     - not read
     - not read
   * - ``n1s1``
     - as ``n1``, placer seed 1
     - global route
     - -0.618
     - -109.244
     - +0.087
     - 2,170
     - not read
     - not read
   * - ``n1s6``
     - as ``n1``, placer seed 6
     - global route
     - -0.795
     - -130.292
     - +0.105
     - 1,852
     - not read
     - not read
   * - ``n1s7``
     - as ``n1``, placer seed 7
     - global route
     - -0.261
     - -29.458
     - +0.121
     - 2,036
     - not read
     - not read
   * - ``n1u``
     - as ``n1``, placement's setup uncertainty 2.0 ns
     - global route
     - -0.697
     - -82.322
     - +0.103
     - 2,716
     - not read
     - not read
   * - ``n1w``
     - as ``n1``, timing-driven net weights up to 5
     - global route
     - -0.733
     - -137.854
     - +0.100
     - 1,840
     - not read
     - not read
   * - ``n1iw``
     - as ``n1``, the ingest in a region at the spine's west end
     - global route
     - -1.285
     - -307.348
     - +0.129
     - 3,406
     - not read
     - not read
   * - ``n1ie``
     - as ``n1``, the ingest in a region at the spine's east end
     - global route
     - -0.837
     - -180.272
     - +0.143
     - 1,385
     - not read
     - not read
   * - ``n1t``
     - as ``n1``, the tags in a region in the middle of the spine
     - global route, stopped on overflow
     - -1.989
     - -557.168
     - not read
     - 5,071
     - not read
     - not read
   * - ``n1f``
     - as ``n1``, the tags and the decoder's fetch registers in regions at the spine's west end
     - global route, stopped on overflow
     - -5.463
     - -3,720.499
     - not read
     - 14,998
     - not read
     - not read
   * - ``n3``
     - ``c7da22c`` with the term from two registered location-of-1 flags of the ingest, to the cache's request (not kept), seed 3
     - global route
     - -0.929
     - -146.196
     - +0.133
     - 3,150
     - not read
     - not read
   * - ``n2s1``
     - ``5762587`` (the cache's request held off), placer seed 1
     - global route
     - -0.944
     - -134.888
     - +0.101
     - 2,011
     - not read
     - not read
   * - ``n2s2``
     - as ``n2s1``, seed 2
     - global route
     - -0.318
     - -34.019
     - +0.125
     - 2,550
     - not read
     - not read
   * - ``n2s3``
     - as ``n2s1``, seed 3; the last ECO stopped on a clock-tree net over the slew limit
     - ECO
     - -0.309
     - -42.082
     - +0.161
     - 1,494
     - not read
     - not read
   * - ``n2s4``
     - as ``n2s1``, seed 4
     - global route
     - -0.378
     - -57.311
     - +0.100
     - 2,488
     - not read
     - not read
   * - ``n2s5``
     - as ``n2s1``, seed 5
     - last ECO
     - +0.116
     - 0.000
     - +0.151
     - 420
     - not read
     - not read
   * - ``n2s6``
     - as ``n2s1``, seed 6
     - global route
     - +0.066
     - 0.000
     - +0.127
     - 1,623
     - not read
     - not read
   * - ``n2s7``
     - as ``n2s1``, seed 7
     - last ECO
     - +0.300
     - 0.000
     - +0.137
     - 2,095
     - not read
     - not read
   * - ``k1``
     - ``5d7965b`` with the decoder's clock region aimed 0.15 ns early, to the trunk record (PASS)
     - last ECO
     - +0.267
     - 0.000
     - +0.140
     - 2,597
     - not read
     - not read
   * - ``m1``
     - ``b34b991`` (line hold mended), the flow of ``signoff-31`` (seed 7)
     - global route
     - -0.898
     - -181.615
     - +0.127
     - 1,955
     - not read
     - not read
   * - ``ms1``
     - as ``m1``, seed 1; trunk record 3.671 ns (FAIL)
     - last ECO
     - +0.127
     - 0.000
     - +0.159
     - 2,106
     - 0
     - not read
   * - ``ms2``
     - as ``m1``, seed 2
     - global route
     - -0.579
     - -70.187
     - +0.100
     - 1,440
     - not read
     - not read
   * - ``ms3``
     - as ``m1``, seed 3
     - global route
     - -0.905
     - -191.184
     - +0.103
     - 3,728
     - not read
     - not read
   * - ``ms4``
     - as ``m1``, seed 4
     - global route
     - -0.404
     - -28.164
     - +0.128
     - 1,299
     - not read
     - not read
   * - ``ms5``
     - as ``m1``, seed 5
     - global route
     - -0.346
     - -21.880
     - +0.139
     - 1,917
     - not read
     - not read
   * - ``ms6``
     - as ``m1``, seed 6
     - global route
     - -0.582
     - -70.918
     - +0.110
     - 1,376
     - not read
     - not read
   * - ``ms8``
     - as ``m1``, seed 8
     - global route
     - -0.411
     - -60.563
     - +0.104
     - 1,981
     - not read
     - not read
   * - ``mu1``
     - as ``ms1``, the ungated registers' tree built apart; trunk record 3.529 ns (FAIL)
     - last ECO
     - +0.142
     - 0.000
     - +0.156
     - 2,501
     - 0
     - not read
   * - ``mu2``
     - as ``mu1``, sinks aimed at 3.05 ns at most; trunk record 3.634 ns (FAIL)
     - last ECO
     - +0.147
     - 0.000
     - +0.127
     - 2,303
     - 0
     - not read
   * - ``mu3``
     - as ``mu1``, the cache and formatter trees bound to 0.3 ns of skew
     - clock tree
     - +0.702
     - 0.000
     - +0.103
     - 
     - 
     - not read
   * - ``cv1``
     - as ``mu1``, trees without inverters, four threads
     - clock tree
     - +0.418
     - 0.000
     - +0.100
     - 
     - 
     - not read
   * - ``cv2``
     - as ``mu1``, a slew aim of 244 ps for the trees, four threads
     - clock tree
     - +0.587
     - 0.000
     - +0.101
     - 
     - 
     - not read
   * - ``pb1``
     - as ``mu1``, a clkbuf_16 on CORE_CLK's pin net; trunk record 3.665 ns (FAIL)
     - last ECO
     - +0.165
     - 0.000
     - +0.128
     - not read
     - not read
     - not read
   * - ``slx1``
     - ``8b21e03`` (bank-slice decoder), 477 rows, no decoder offset
     - clock tree
     - +0.142
     - 0.000
     - +0.100
     - 
     - 
     - not read
   * - ``slx4``
     - as ``slx1``, far register groups and one head buffer a gate
     - ECO
     - -0.393
     - -65.089
     - +0.149
     - 2,932
     - 0
     - not read
   * - ``slx6``
     - ``58932b0`` (bank-slice decoder, slice cycle +0.914 ns placed), far groups and head buffers, no offset
     - ECO
     - -0.186
     - -11.877
     - +0.180
     - 312
     - not read
     - not read
   * - ``slx7``
     - as ``slx6``, sinks aimed at 3.10 ns at most
     - ECO
     - -0.134
     - -6.590
     - +0.161
     - 1,173
     - not read
     - not read
   * - ``port5``
     - ``5fa23c5`` (bank-slice decoder with the decode-rate changes of ``e98548f``)
     - placement
     - +0.452
     - 0.000
     - not read
     - 
     - 
     - not read
   * - ``tag3``
     - ``ccf2e6b`` with a tag compare for each fetch candidate (bank-slice decoder, not kept)
     - placement
     - +0.475
     - 0.000
     - not read
     - 
     - 
     - not read
   * - ``slx16``
     - ``e6f2351`` (bank-slice decoder, placed +0.558 ns), 479 rows, far groups, no offset
     - ECO
     - -0.945
     - -163.504
     - +0.156
     - 2,622
     - 0
     - not read
   * - ``slx8``
     - ``ccf2e6b`` (slice decoder with the changes for ``dense``), ``slx7``'s flow
     - ECO
     - -0.644
     - -128.178
     - +0.164
     - 1,877
     - not read
     - not read
   * - ``slx10``
     - as ``slx8``, placement may rebuild logic
     - ECO
     - -0.285
     - -39.159
     - +0.168
     - 863
     - not read
     - not read
   * - ``slx11``
     - as ``slx10``, placement 0.8 ns under the clock
     - ECO
     - -0.182
     - -16.709
     - +0.156
     - 2,692
     - not read
     - not read
   * - ``slx12``
     - as ``slx11``, far-group gap 300 um
     - ECO
     - -0.294
     - -33.556
     - +0.168
     - 2,130
     - not read
     - not read
   * - ``slx15``
     - as ``slx12``, mux and branch heads placed together
     - ECO
     - -0.271
     - -25.891
     - +0.158
     - 1,736
     - not read
     - not read
   * - ``slx17``
     - as ``slx15``, synthesis 0.4 ns further under the clock
     - ECO
     - -0.482
     - -90.884
     - +0.171
     - 3,168
     - not read
     - not read
   * - ``slx18``
     - as ``slx15``, placement 1.2 ns under the clock
     - ECO
     - -0.350
     - -44.565
     - +0.141
     - 1,990
     - not read
     - not read
   * - ``slx19``
     - as ``slx15``, tags fenced at the spine's centre
     - ECO
     - -6.723
     - -1,760.321
     - +0.169
     - 3,886
     - not read
     - not read
   * - ``slxs3``
     - as ``slx15``, placer seed 3
     - ECO
     - -0.137
     - -7.113
     - +0.136
     - 2,462
     - not read
     - not read

The clock trees are described in the clock-trunk record. The runs named ``x`` are the
routing trials on taller cores, with scratch settings (run record on taller cores), and
their figures are the flow's own after detailed routing and its repair; ``x380`` and
``x410`` give the figures after repair on global routes, since detailed routing stopped.
The ``signoff`` runs give sign-off's figures at ss (hold is the worst of every mode and
corner) and the layout's cell area; they are recorded in the run record on the first
sign-off runs.

The runs named ``a``, ``b`` and ``c`` are the trials at 48% (run record on routing at 48%), on
scratch copies of the region settings; their figures come from the global-route stage
before its repair, since every one overflowed, and their overflow is the entries of the
global router's congestion report, which stops at 20,000.

The runs named ``slx``, ``slxs``, ``port5`` and ``tag3`` are the bank-slice runs (run records on
clock trials, Bank slices without the decoder offset, and on the decoder's bank slices),
with the flow's own figures.

The runs named ``int`` are the integration runs on the 463-row core (run records on clock
trials, Routed on the taller core, and on sign-off closure). Their overflow is the flow's
count of overflowing gcell edges, setup is sign-off's where sign-off ran and the flow's
after the ECO otherwise, and in ``int2c`` 67 pins stayed over the slew limit because the
held port nets could not be repaired.

``c10`` is the routing trial of two decode-rate changes after the freeze (run record on
sign-off closure, The rate of dense after the freeze), with the flow's own figures after
its ECO stage, where it was stopped.

``f1`` to ``f4`` are the routing trials of this release's RTL after the freeze (run record
on sign-off closure, Faults mended after the freeze), with the flow's own figures after
its ECO stage. In ``f1`` and ``f2`` the worst path is ``hresetn`` into its new
synchronizer, under the bound that ``a907f7e`` corrected.

The runs named ``n`` and ``k`` are the routing trials of the mend for lines of a named
packet (run record on sign-off closure, Lines for a packet that a location of 1 names).
``n1`` is the whole run of ``c7da22c``, given on sign-off's parasitics in the last ECO,
where it was stopped. The others give the flow's figures after repair on global routes,
or, where they went on, after the router's ECO (``n2s3``) or on sign-off's parasitics in
the last ECO (``n2s5``, ``n2s7``, ``k1``). ``n1t`` and ``n1f`` give the global route before
repair, since the stage stopped on its overflow limit.

The runs named ``m``, ``mu``, ``cv`` and ``pb`` are the routing trials of the mend for a location of
1 with no exception or sync behind it (run record on sign-off closure, A location of 1 with
no exception or sync behind it). They give the flow's figures after repair on global
routes, or, where they went on, on sign-off's parasitics in the last ECO (``ms1``,
``mu1``, ``mu2``, ``pb1``) or after the clock stage (``mu3``, ``cv1``, ``cv2``, whose setup comes
from placement estimates).
