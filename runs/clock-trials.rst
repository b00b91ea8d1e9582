Clock tree trials on the routed layout
======================================

Sign-off run ``signoff-7`` left three misses that the clock tree bears on: setup at ss
(-0.315 ns, image bank read data into the decoder), the trunk record's insertion (3.624 ns
against 3.5, at the cache gate's registers) and skew (0.625 ns against 0.6), and 15 pins
over the 0.75 ns slew limit. These trials ran the flow from the placement of RTL
``4175f5b`` through the ECO stage, in scratch build folders, and were judged by the trunk
record and the layout tool's own timing on an extraction with the maximum rules. Runs at
4 and 8 threads gave the same figures. The SRAM views are typical only, so paths that
touch the banks are estimates.

What binds
----------

The worst paths start at a bank's ``dout0``, which the bank clocks on the falling edge,
so they are half-cycle paths. The layout tool's breakdown of the worst one (``signoff-7``
layout) is 3.86 ns of logic in 24 gates, 1.20 ns of buffers, 0.59 ns of wire (0.32 ns on a
straight route), 0.65 ns of setup in the scan flop and 0.45 ns from the bank's clock to
its output. The route is 2.6 times the distance between its ends, since the selects
gather the eight banks along the spine. Slack is +0.12 to +0.16 ns after the clock tree
and -0.9 to -1.7 ns on global routes before repair (the spine is full across, with
horizontal overflow at x 1,000 to 2,000 um), and repair brings it back to about -0.4 ns.

The only clock lever is useful skew: the decoder's registers later than the banks. The
trunk record bounds it, since every CORE_CLK register must be within 3.5 ns and within
0.6 ns of the earliest sink, which is a bank clock pin. The far banks' branches (a
``clkbuf_16`` at the cache gate, a repeater, the pin's ``clkbuf_4``) come to about 3.0 ns
at the clock tree with no delay cells, so the banks cannot lead by much.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS after tree (ns)
     - WNS routed, ECO (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ``signoff-7``
     - as built
     - +0.110
     - -0.431
     - 3.624
     - 0.625
   * - ``clk-1``
     - one ``clkbuf_16`` at the cache gate for all eight bank branches
     - 
     - -0.563
     - 3.672
     - 0.745
   * - ``clk-2``
     - the cache gate on the mux output, no branch buffer
     - 
     - -0.621
     - gate pins outside 1.0 to 1.8 ns
     - 
   * - ``clk-3``
     - cache registers more than 300 um beyond the bulk on a branch of their own
     - -0.153
     - -0.611
     - 
     - 
   * - ``clk-4``
     - TRC_CLK pin repeater, slew margin 10% in placement and ECO
     - +0.161
     - -0.383
     - 4.030
     - 1.030
   * - ``clk-5``
     - tree leaves of 16 sinks, ``clkbuf_4`` ahead of each bank branch, banks 0.45 ns ahead
     - -0.220
     - -0.604
     - 3.544
     - 0.796
   * - ``clk-6``
     - as ``clk-5``, banks 0.15 ns ahead
     - -0.176
     - -0.707
     - 3.458
     - 0.660
   * - ``clk-7``
     - as ``clk-6``, banks 0.1 ns ahead, sinks at 3.15 ns, the cache gate unpadded
     - -0.146
     - -0.524
     - 3.551
     - 0.664
   * - ``clk-9``
     - as ``clk-8``, with 16-sink leaves in the cache gate's tree alone
     - -0.019
     - -0.441
     - 3.647
     - 0.692
   * - ``clk-8``
     - TRC_CLK pin repeater, slew margin in the ECO alone, scan enable and test mode freed for it
     - +0.120
     - -0.372
     - 3.625
     - 0.608

   * - ``clk-10``
     - as ``clk-8``, every gate in the spine and within 1.65 mm of the clock mux (RTL
       ``a08fe98``, placement of ``signoff-12``)
     - -0.024
     - -0.283
     - 3.843
     - 0.823

``clk-8`` was the flow's tree from commit ``130ba0f``, and ``clk-10`` is the flow's tree from
commit ``eb4ffa8``. Sign-off's slack and electrical
checks on its layout read:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.29538 ns (at least 0),
           u_image_cache.g_bank[4].u_bank.u_sram/dout0[3] to u_decoder.entry_valid[7]$_DFFE_PP0P_/D;
           169 of 15298 endpoints miss, by 26.29 ns in all
   electrical: nothing fails under the pending row (19 of 19 items)

What we learned
---------------

The cache gate's tree is the latest of the five. It has seven levels for 1,714 registers
over 2.3 mm of spine, and the eight bank branches on the gate's output slow its edge to
0.6 ns. Sixteen-sink leaves (``clk-5`` to ``clk-7``) brought the tree from 2.0 to 1.6 ns
and the insertion under 3.5 ns, but every tree came out faster, the decoder's included,
while the far bank branches could not, so the read data lost 0.2 to 0.3 ns. Built that way
for the cache gate alone (``clk-9``), the tree builder reported 1.4 ns in place of 1.75
ns, yet the mean arrival behind the gate stayed at 2.0 ns and the routed insertion at 3.65
ns. The placement is sensitive as well: a slew margin in the placement's repair
(``clk-4``) moved a few cache registers and added 0.4 ns to the cache tree. The one trial
that brought the insertion under 3.5 ns lost 0.3 ns of setup and still missed the skew,
and none kept setup and passed the trunk record, so the flow keeps the tree as built and the record lists insertion and skew.

The ECO's slew misses were on nets that no timing mode computes: scan enable and test
mode are held by case analysis in func and in shift. With them freed for the ECO's
design repair, sign-off's electrical check passes. The TRC_CLK mux input, 2.1 mm from its
pin, gets a repeater.

The layout tool's own routed-tree repair, with a skew bound of 0.45 ns and 0.35 ns to
spend on the data paths, took setup from -0.431 to -0.365 ns in its first round but
raised the tree's skew to 0.77 ns, and took the round back itself.

Not tried here: decoder logic off the half-cycle path (an RTL change), and a placement
that keeps the predecode beside its banks.

Trunk branches on met1
----------------------

Sign-off run ``signoff-12`` had one pin over the slew limit, the commit gate's clock pin
at 0.935 ns. Its branch, one ``clkbuf_16`` at the mux, had 609 um of met1 and 105 um of
met2 among 1,957 um of wire. The global router gives the clock layers (met3 and met4) only
to clock nets that drive no register, and a net that ends on a clock gate's pin counts as
a leaf, so each branch is routed as a signal. The commit gate stood at the centre of its
registers among the south banks, out of the spine. Typing the trunk nets as clock nets
changed no route (``clk-10`` keeps that only for the nets between two trunk cells), and a
``clkbuf_8`` beside each gate, which makes the long net a clock net, put three gates at
1.84 to 2.0 ns, outside their window. Wide wires on the trunk (0.42 um on met1 and met2)
slowed every branch through their capacitance, and setup fell to -0.51 ns.

What served was to keep every gate in the spine, no farther than 1.65 mm from the mux
(``clk-10``). The commit gate moved 197 um north into the spine and the formatter gate
255 um west. Sign-off's electrical and slack checks on that layout:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row flamenco_trd:electrical: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.18557 ns (at least 0),
           u_image_cache.g_bank[0].u_bank.u_sram/dout0[17] to u_decoder.tb_seq_addr[25]$_DFFE_PP0P_/D;
           135 of 15466 endpoints miss, by 9.768 ns in all

Gate clock pins came to 1.26 to 1.69 ns. The cache gate's tree still sets the insertion
(3.843 ns, at ``u_image_cache.count_miss``, a register alone on its leaf at x 2,125 um,
while every other cache register lies west of x 1,500 um) and the skew (0.823 ns, against bank 7's clock pin at 2.933 ns).

Trunk against setup on the layout of ``signoff-17``
---------------------------------------------------

With the decoder change of ``7e9809f`` and the flow of ``ce65550`` setup is met at ss
(+0.038 ns), and the trunk record reads an insertion of 3.791 ns and a skew of 0.808 ns.
The registers' arrivals behind each gate (mean of early and late, ``signoff-15``'s layout,
whose record is the same to 1 ps) are:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - image banks' clock pins
     - about 3.05
   * - loop, commit, formatter
     - 3.05 to 3.15
   * - configuration, ingest
     - 3.22 to 3.35
   * - decoder
     - 3.37 to 3.49
   * - image cache
     - 3.43 to 3.61 (the latest are ``miss_valid``, ``count_miss`` and the ``fill_word``
       registers, 0.5 to 1.3 mm east of the cache's others)

The clock stage aims every sink at 3.15 ns by its own estimate; once routed, the decoder's
and the cache's registers come about 0.3 ns later and the others 0 to 0.2 ns. The worst
setup paths start at a bank's read data and end in the decoder, half a cycle later, so
they are met with the decoder's registers about 0.4 ns after the banks. With 5% OCV on
some 3.3 ns of clock path, the skew limit of 0.6 ns leaves about 0.36 ns of nominal
spread over all sinks, less than that 0.4 ns alone. The earlier trials showed the same
from the other side: every tree that brought the decoder nearer the banks lost setup. The
record can pass only once the half-cycle paths gain about 0.4 ns, and the cache's far
registers get a branch of their own; neither was done here.

Far registers on a branch of their own
--------------------------------------

The clock stage now gives a region's registers that stand more than 500 um from the
region's median a branch of their own, one for each group that no 300 um gap splits, as
long as the group holds at most 5% of the region's registers. The branch is built like an
SRAM clock pin's: a ``clkbuf_16`` beside the gate, repeaters every 1,200 um, a
``clkbuf_16`` root at the group's centre with its own tree, and delay cells ahead of the
root to bring the group to the common arrival. Hung on the gate's output directly, 1 to
2 mm of wire to the roots slowed the cache gate's whole tree from 2.0 to 3.3 ns, and put
on the gate's net for the tree builder, the roots ended at its leaves, about 4 ns.

These figures are the trunk record on the clock stage's own layout, with wire estimates
and no routing, on placements of the 48% trials (run record on routing at 48%):

.. list-table::
   :header-rows: 1

   * - Placement
     - Far groups
     - Insertion (ns)
     - Skew (ns)
     - WNS after the tree (ns)
   * - ``a0``, as before
     - none
     - 3.539 (``tag_line[457]``)
     - 0.488
     - +0.171
   * - ``a0``, far branches
     - 32 fill and 2 miss registers of the cache, 30 of commit
     - 3.480 (``entry_target[522]``)
     - 0.483
     - +0.181
   * - ``b0``, as before
     - none
     - 3.973 (``fill_word[14]``)
     - 1.034
     - +0.085
   * - ``b0``, far branches
     - 76 fill and 1 miss register of the cache, 30 of commit, 10 of the decoder
     - 3.943 (``tag_line[141]``)
     - 0.957
     - +0.052

The far groups reach 3.16 to 3.24 ns, inside the band, and on ``a0`` the record passes at
the clock stage. On ``b0`` the placer put the cache's tags at the east end, 1.4 mm from
the gate, which stands midway between them and bank 0, and the tags' own tree then sets
the insertion. Routed layouts have so far come 0.1 to 0.3 ns later than this stage's
estimate, so neither is shown to pass routed; no layout at 48% has been routed yet.

The branches' heads then gave the cache gate eight SRAM heads and up to three far heads on
its own output, and its edge took 0.7 ns from the clock pin, against 0.36 ns at the
decoder gate with two loads. One ``clkbuf_16`` beside each gate now drives the heads of its
branches, and the gate drives only that cell, its register tree and its delay cells. At
the clock stage:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cache tree (ns)
     - Insertion (ns)
     - Skew (ns)
     - WNS after the tree (ns)
   * - ``a0``, far branches
     - 1.936
     - 3.480
     - 0.483
     - +0.181
   * - ``a0``, far branches and head buffer
     - 1.526
     - 3.366 (bank 0's clock pin)
     - 0.486
     - -0.039
   * - ``b0``, far branches
     - 2.438
     - 3.943
     - 0.957
     - +0.052
   * - ``b0``, far branches and head buffer
     - 1.982
     - 3.673 (bank 0's clock pin)
     - 0.660
     - +0.044

The sinks now aim lower (3.011 ns on ``a0``), and on the frozen RTL setup loses what the
banks' half-cycle paths had gained from the late decoder registers, as expected until the
slice read register takes those paths. The latest sinks are now the SRAM clock pins of
banks 0 and 4, 1.7 mm from the cache gate. Repeaters every 800 um in place of 1,200 um put
them 0.2 ns later; with none up to 1,800 um they came 0.2 ns earlier, but one cell over
such a wire gave a 1.4 ns edge before and breaks the slew limit, so the step stays at
1,200 um.

With the slice read registers (RTL ``b111710``) the read paths no longer lean on a late
decoder clock, and the trunk record on the clock stage of its 48% placement (``c0`` in the
run record on routing at 48%) reads:

.. code-block:: text

   trunk: ss_100C_1v60  u_gate_decoder.u_cell    clock pin 1.275 to 1.409 ns, enable setup slack -0.01 ns
   trunk: MISS ss_100C_1v60: u_gate_decoder.u_cell enable setup slack -0.01
   trunk: ss_100C_1v60  insertion 3.431 ns at u_image_cache.g_bank[4].u_bank.u_sram/clk0, earliest 2.808 ns at u_formatter.queue_q[2][16]$_DFFE_PP_/CLK, skew 0.530 ns

Insertion, skew, the gate window (1.275 to 1.671 ns) and the gated share (94.8%) pass
there; the decoder gate's enable misses setup by 0.01 ns, since its compare now takes the
slice cycle's selected target through the fetch address bypass. With the slices held
beside their banks (``c1``) the insertion is 3.790 ns, the skew 0.762 ns and the enable
misses by 2.39 ns. Neither layout routes at 48%, so the record on a routed layout, which
judges the band, was not run.

Routed on the taller core
-------------------------

Since 48% does not route, the block is built on a core of 463 rows (29%), and three trees
were routed there through the ECO stage. The RTL is the frozen decoder with the decode-rate
changes of the testbench's known gaps (``int2``), or with the target columns of
``d278e80`` as well (``int1``). Figures are the flow's own after the ECO, and the trunk
record on the final layout where sign-off ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Trunk record at ss, func
   * - ``int1``
     - far branches and a buffer beside each gate
     - -0.316
     - -0.293, bank 7 to ``fetch_addr``
     - gates 1.434 to 2.000 ns, insertion 4.421 ns, skew 1.255 ns; the commit gate's clock
       pin 0.951 ns edge over the 0.75 ns slew limit
   * - ``int2``
     - one tree a region, every region in one band (as ``signoff-18``)
     - -0.412, bank 7 to ``fetch_addr``, 23 endpoints under -0.2
     - not run
     - not run
   * - ``int2``, decoder 0.40 ns late
     - as above, the decoder region aimed 0.40 ns after the band
     - -0.180, ``queue_map`` to ``fetch_addr`` inside the decoder
     - -0.097, bank 7 to ``fetch_addr``, 4 endpoints
     - decoder gate 1.760 to 1.945 ns, insertion 4.501 ns, skew 1.376 ns

With every region in one band, the decoder's registers on ``int2`` came 0.03 ns after bank
7's clock pin, where ``signoff-18`` had them 0.4 ns after it, and the half-cycle read paths
missed by 0.41 ns. Aimed 0.40 ns late, the decoder's routed tree came 0.9 to 1.4 ns after
the banks and spread 0.47 ns inside itself, so the worst path moved into the decoder and
the record's insertion and skew grew. The far-register branches of the clock stage's
trials put the commit gate's pin over the slew limit once routed and did not bring the
insertion down, so the flow keeps one tree a region. The read paths need the slice read
register (run record on the decoder's bank slices) before any tree can meet both the
trunk record and setup.

Arrivals by region on ``signoff-20``
------------------------------------

The trunk record gives only the extremes, so the late CORE_CLK arrival of every register
and SRAM clock pin was read from the final layout of ``signoff-20`` at ss, with the
functional constraints and the extracted parasitics. The script was a scratch copy of the
record's session (read the layout, the SDC and the SPEF, then ``report_arrival`` on each
clock pin); it is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - commit
     - 176
     - 3.410
     - 3.421
     - 3.451
   * - loop
     - 560
     - 3.405
     - 3.421
     - 3.448
   * - ingest
     - 267
     - 3.390
     - 3.432
     - 3.445
   * - configuration
     - 297
     - 3.390
     - 3.688
     - 3.702
   * - image cache, registers
     - 1,714
     - 3.758
     - 3.778
     - 3.943
   * - image cache, SRAM clock pins
     - 8
     - 3.289
     - 3.422
     - 3.561
   * - formatter, registers
     - 493
     - 3.883
     - 3.915
     - 3.946
   * - decoder
     - 2,780
     - 4.038
     - 4.064
     - 4.122

Inside each region the spread is under 0.1 ns, except the cache, so the local trees are
balanced. Between regions the routed arrivals stand up to 0.5 ns apart, although the
clock stage aimed every region at 3.15 ns and the decoder 0.40 ns later. The cache,
formatter and configuration registers came 0.27 to 0.5 ns later than commit, loop and
ingest, which matches the trees that were deepest at the clock stage (cache 2.23 ns,
formatter 1.82 ns below their gates), whose routed wire grew most.

The skew limit is judged with the constraints' derating (0.95 early, 1.05 late on cells
and wires), and the record takes credit only for the path up to the clock mux (0.865 to
0.956 ns). For sinks that all arrive at one nominal time, D ns below the mux, the skew is
therefore 0.1 D, and the insertion limit of 3.5 ns allows D up to 2.42 ns, so the derating
alone takes 0.24 ns of the 0.6 ns. The decoder's deliberate 0.40 ns is 0.42 ns late, so the
skew becomes 0.1 D + 0.42 ns even with every tree perfectly balanced. That is over 0.6 ns
for D above 1.8 ns, and the cache's local tree alone took 1.5 to 2.2 ns in the trials
above. A balanced tree
that passes the trunk record is only possible once the decoder no longer needs a late
clock, that is once the bank read paths end in a slice register that meets its own cycle
(run record on the decoder's bank slices). A trim of the routed trees would remove the
0.5 ns between regions, but not that floor, so it was not written.

Bank slices without the decoder offset
--------------------------------------

The slice cycle of the bank-slice decoder now meets synthesis's estimate (``8b21e03``, run
record on the decoder's bank slices), so its read paths no longer need the decoder clocked
after the banks. Scratch runs took that RTL through the current flow with no region
offset (``region_clock_offset`` empty) on the 465-row core. The RTL there is cycle-equivalent
to ``7e9809f``, without the decode-rate changes that followed. Figures are the flow's own
and the trunk record at ss in func; the first three stop at the clock stage, where the
record runs on placement estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup after the tree (ns)
     - Trunk record
   * - ``slx1``
     - as ``signoff-22``, no offset
     - +0.142
     - gates 1.300 to 1.683 ns, insertion 3.592 ns (``fill_word[46]``), skew 0.533 ns
   * - ``slx2``
     - far groups on their own branches, gate at its largest group's centre
     - +0.150
     - not run: far groups at 3.468 and 3.815 ns, over the band of 3.150 ns
   * - ``slx3``
     - as ``slx2``, one head buffer a gate, far repeaters every 600 um
     - +0.205
     - not run: bank 3 and 7 clock pins at 3.71 ns, far groups at 3.64 and 3.98 ns
   * - ``slx4``
     - far groups on their own branches, gate midway between its sinks, one head buffer
     - +0.223
     - gates 1.344 to 1.729 ns, insertion 3.483 ns, skew 0.429 ns, pass
   * - ``slx4`` routed
     - the same, after routing and the ECO, extracted
     - -0.393
     - gates 1.383 to 1.814 ns, insertion 3.839 ns (``entry_count[131]``), skew 0.667 ns,
       decoder gate enable -0.22 ns
   * - ``slx5`` routed
     - as ``slx4``, every clock net at twice the width and spacing of its layer
     - -0.709
     - gates 1.536 to 1.970 ns, insertion 4.075 ns, skew 0.698 ns, commit gate enable
       -0.42 ns
   * - ``slx6`` routed
     - as ``slx4`` on the slice decoder of ``58932b0`` (placed +0.914 ns)
     - -0.186
     - gates 1.268 to 1.664 ns, insertion 3.529 ns (``entry_branch[41]``), skew 0.453 ns,
       decoder gate enable 0.00 ns
   * - ``slx7`` routed
     - as ``slx6``, sinks aimed at 3.10 ns at most in place of 3.15 ns
     - -0.134
     - gates 1.243 to 1.696 ns, insertion 3.474 ns, skew 0.465 ns, decoder gate enable
       0.00 ns, pass

The cache gate's tree was the slowest of ``slx1``: its 32 fill and 2 miss registers stand
0.5 to 1.3 mm east of its 1,680 tag registers, and the gate's output carried ten branch
heads (0.11 pF), so the gate alone took 0.75 ns against 0.33 ns at the decoder gate. In
``slx4`` the far groups get a root and a branch each, and one ``clkbuf_16`` beside each gate
drives its branch heads, which took the cache tree from 2.05 to 1.74 ns and passed the
record at the clock stage. Moving the cache gate to the centre of its tags (``slx2``,
``slx3``) shortened its tree further but left the far groups and the far banks 2 to 2.6 mm
away, later than the band, so the gate stays midway between its sinks.
On the frozen decoder, with its region 0.40 ns late, the same tree broke setup and the port
skew (``signoff-23``, run record on sign-off closure), so the flow keeps one tree a region
until the slice decoder is built.

Routed, the clock came 0.3 to 0.35 ns later than the clock stage's estimate, as on every
earlier layout, and the record missed again. Setup missed too: the slice cycle (from
``g_slice[0].slot_valid_q`` through about 60 gates to ``tb_seq_addr_q``, ``fetch_addr_q``,
``entry_valid_q`` and ``tb_target_q``) took 11.9 ns of logic and wire, with 41 endpoints
failing. Global routing overflowed on 2,932 gcell edges (2,396 on ``signoff-22``) and cost
1.5 ns against the clock stage, of which repair won back 0.8 ns. Passing both needs the
slice cycle about 0.5 ns shorter than routed here and a clock stage that aims about 0.35 ns
below the record's limits. Wider clock wires did not buy that: in ``slx5`` global routing
overflowed on 3,828 gcell edges instead of 2,932, the gates came 0.15 ns later still and
setup lost another 0.3 ns, so the rule was not kept. Along the path to the latest sink of
``slx4`` the trunk and the gate grew by 0.1 ns from the clock stage to the routed layout and
the decoder's local tree by 0.27 ns, over about 1 mm from the gate to the sink.

The slice cycle was then shortened at placement from +0.452 to +0.914 ns on the slice
decoder with the decode-rate changes of ``e98548f`` (``58932b0``, run record on the
decoder's bank slices), and built with the tree of ``slx4``. Global routing overflowed on
only 312 gcell edges there, and the routed layout missed setup by 0.186 ns after the ECO.
The record missed only the insertion, by 29 ps, at a decoder register whose gate stood at
1.27 to 1.40 ns, so ``slx7`` aimed every sink 0.05 ns lower, and the trunk record passed on
the routed and extracted layout for the first time: insertion 3.474 ns, skew 0.465 ns,
every gate in its window and 95.0% of the CORE_CLK flops gated. Setup was -0.134 ns in the
flow after the ECO, and sign-off's slack check alone on that layout read -0.045 ns on 16
endpoints (0.299 ns in all), from ``g_slice[7].direct_q`` to ``tb_seq_addr_q[16]``. The decoder gate's enable meets setup with no margin in both, since
its compare now takes the slice cycle's selected target.

Building this needed the slice cycle about 0.1 to 0.2 ns shorter after routing, and the
five changes for ``dense`` of ``8bf9610`` carried into the slice decoder, which these runs
lacked. The next section builds it.

Building the slice decoder
--------------------------

The slice decoder with the five changes for ``dense`` (``ccf2e6b``, run record on the
decoder's bank slices) placed at +0.495 ns, 0.42 ns below ``58932b0``. Two attempts to win
that back in the RTL placed no better than placement's own spread, so the block is built
from ``ccf2e6b`` as it is, and the runs below found the rest in the flow. Every run here
uses ``ccf2e6b``'s RTL, the clock stage of ``slx7`` (no offset, far groups, head buffers,
sinks at 3.10 ns), 8 threads and the 466-row core of ``signoff-24``'s floorplan rules.
Setup is the flow's after its ECO, then sign-off's slack check alone on the same layout,
and the trunk record is at ss in func on the routed, extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change over the run above it
     - Global route, after repair (ns), overflow
     - Setup, flow / sign-off (ns)
     - Trunk record
   * - ``slx8``
     - none (``slx7``'s flow)
     - -0.762, 1,877
     - -0.644 / not run
     - formatter gate 1.792 to 1.980 ns, insertion 3.659 ns, skew 0.698 ns, decoder gate
       enable -0.13 ns
   * - ``slx10``
     - placement may rebuild cones of logic
     - -0.455, 863
     - -0.285 / -0.158 (171 endpoints)
     - insertion 3.627 ns (ungated registers), skew 0.570 ns
   * - ``slx11``
     - placement aims 0.8 ns under the clock
     - -0.248, 2,692
     - -0.182 / -0.043 (21)
     - commit tree 2.06 ns at the clock stage, insertion 4.006 ns, skew 0.925 ns
   * - ``slx12``
     - group gap 300 um in place of 400 um
     - -0.430, 2,130
     - -0.294 / -0.157 (127)
     - mux output 1.06 to 1.17 ns, three gates over 1.8 ns, insertion 3.815 ns
   * - ``slx15``
     - the mux and its branch heads placed together
     - -0.308, 1,736
     - -0.271 / -0.111 (60)
     - gates 1.243 to 1.679 ns, insertion 3.459 ns, skew 0.515 ns, pass
   * - ``slxs3``
     - placer seed 3 in place of 1
     - -0.299, 2,462
     - -0.137 / -0.033 (12)
     - gates 1.211 to 1.700 ns, insertion 3.468 ns, skew 0.517 ns, pass
   * - ``slxs3`` with the last ECO
     - three rounds of repair on sign-off's parasitics
     - as above
     - sign-off +0.002, hold +0.132
     - gates 1.211 to 1.699 ns, insertion 3.468 ns, skew 0.517 ns, decoder gate enable
       0.07 ns, pass

The first build of ``ccf2e6b`` (``slx8``) missed setup by 0.644 ns. Its slice-cycle paths
ran about 60 gates from ``g_slice[1].slot_valid_q`` to ``tb_target_q``: 7.6 ns of logic,
3.4 ns in 24 buffers and 1.0 ns of wire, over 5.2 mm of route for 1.06 mm between the two
registers. The image cache's tags stood at the west end of the spine (x 12 to 753 um),
the slice registers near x 1,300 um and the fetch and target-buffer registers near
x 2,100 um, so each path crossed the spine twice. Its routed clock also came 0.3 to 0.35 ns
later than the clock stage's estimate, as on every earlier layout.

What each change did:

- The layout tool's placement log said that its high effort adds nothing to global
  placement unless placement may also rebuild logic (GPL-9024, tools document). With that
  allowed, placed slack rose from +0.495 to +0.680 ns, global-route overflow fell from
  1,877 to 863 edges and routed setup gained 0.36 ns (``slx10``).
- Placement saw the slice paths met with 0.5 ns to spare and left them long; global routing
  then took 1.1 to 1.5 ns from them. Placement now runs with 0.8 ns more setup uncertainty
  on CORE_CLK (``slx11``, +0.10 ns routed). With 1.2 ns more (``slx18``) global routing
  read -0.457 ns after repair and routing -0.406 ns, and 0.4 ns more in synthesis
  (``slx17``, which then missed its own estimate by 0.22 ns) routed at -0.521 ns, so
  neither was kept.
- ``slx11``'s commit tree took 2.06 ns: 31 of its redirect and range registers stood 350 um
  west of the rest, under the 400 um gap that splits a far group. A 300 um gap gave them
  their own branch (``slx12``).
- In ``slx12`` legalization put one of the mux's six branch heads 285 um from the mux, and
  the mux's output came at 1.06 to 1.17 ns against 0.83 to 0.92 ns before, which moved
  every gate later. The mux and its heads are now placed side by side and held while
  legalization clears room (``slx15``).
- Seven draws of the placer (seeds 1 to 7) read -0.271, -0.223, -0.137, -0.345, -0.316,
  -0.306 and -0.382 ns after the ECO. Seed 3 is kept.
- The ECO's own extraction read the layouts 0.10 to 0.16 ns slower than sign-off's, with
  100 endpoints failing where sign-off saw 12, so its repair spent its rounds on paths
  that sign-off did not see failing. A last stage now runs sign-off's slack check on the
  ECO's layout for its SPEF files and repairs setup by cell sizes on them, up to three
  rounds. On ``slxs3`` it read -0.033, -0.006 and +0.002 ns at the start of its rounds, and
  sign-off's slack and electrical checks then passed. With sizes only going up, its
  first round reached -0.028 ns on its estimates and routed to -0.036 ns, so smaller cells
  off the late paths are allowed.

Tried and not kept:

- ``slx9`` asked global placement for routability in so many words. The placement was the
  same as ``slx8``'s to the last cell, because the tool already weighs routing there.
- ``slx13`` let repair on global routes give long late nets wider spacing, and ``slx14``
  held every clock net of two or three pins to 1.1 times its span. Both gave the same
  global-route figures as ``slx12`` and were stopped there.
- ``slx19`` fenced the tags and 6,650 cells that their nets pulled in at the spine's
  centre, at 62% density. Global routing overflowed on 3,886 edges and its repair ended
  at -4.961 ns, so it was stopped.
- The two RTL attempts, a tag compare for each fetch candidate and ``294280e`` to
  ``951b7a7``, are in the run record on the decoder's bank slices.

What is left. The margin is small: sign-off's setup slack is +0.002 ns on ``slxs3`` and
moves by 0.1 to 0.25 ns between draws of the placer, so a change anywhere in the netlist
or the flow can reopen it. More rounds of the last ECO do not add to it: on the same
layout with six rounds allowed, rounds 4 and 5 started at +0.001 ns, and their repair
found nothing more by cell sizes. The slice paths still cross the spine twice, and a placement
that keeps the tags between the slice registers and the fetch registers without crowding
the spine's centre is the next thing to try.
