Sign-off runs toward closure
============================

These runs follow ``signoff-18`` (run record on the first sign-off runs). The lock now
holds the die to at most 3,720,000 um2, the Gray read pointer into TRC_CLK is bounded by
the CORE_CLK period, and the testbench has the cases for the revised plan's findings and
two more rate windows, which the RTL misses. Sign-off's bench, gate-level simulation,
coverage and mutants checks all run the same twelve runs, so the two runs that miss their
windows (``review_a`` and ``loops``) fail the first two and leave the other two without a
figure.

Integration runs
----------------

``int1`` and ``int2s`` ran ``make signoff`` in scratch checkouts on the 463-row core.

.. code-block:: text

   int1  (target columns d278e80, far-register clock branches)
   FAIL  electrical   slew: u_gate_commit.u_cell/CLK 0.9506 ns (at most 0.75); port_buffers: trace_valid
   FAIL  slack        setup -0.29332 ns, bank 7 dout0[11] to u_decoder.fetch_addr[11]; 158 endpoints
   FAIL  drc          npc.2: 1 at (1827.96, 450.42)
   trunk: func ss gates 1.434 to 2.000 ns, insertion 4.421 ns, skew 1.255 ns

   int2s (frozen decoder with the decode-rate changes, decoder region 0.40 ns late)
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: trace_valid
   FAIL  slack        setup -0.096572 ns, bank 7 dout0[2] to u_decoder.fetch_addr[8]; 4 endpoints
   FAIL  drc          npc.2: 1 at (2679.42, 662.45)
   FAIL  goals        die_area_um2: 4.3652e+06 (at most 3.72e+06)
   trunk: MISS u_gate_decoder.u_cell clock pin at 1.760 to 1.945 ns; insertion 4.501 ns; skew 1.376 ns

Three causes were read from these and mended:

* ``trace_valid`` lost its port buffer in placement-time repair, which folded it into the
  ``and2_4`` behind it. Holding the port nets (``int2c``) kept repair from mending 34 slow
  port nets (67 pins over the slew limit), so placement now puts a buffer back on any port
  that repair left without a buffer or inverter.
* The npc.2 faults were a flipped ``and2_0`` (FN), 2.30 um wide, abutting a ``buf_1``:
  the flip puts its npc shape on the side that the padding did not cover, so ``and2_0`` now
  gets a site of room on both sides.
* The commit gate's slew miss came with the far-register clock branches, which also did not
  bring the insertion down, so the clock stage keeps one tree a region (run record on clock
  trials, Routed on the taller core).

signoff-19
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``3e7ff66`` (the frozen
decoder with the first decode-rate changes, the decoder region 0.40 ns late, ports
re-buffered, ``and2_0`` padded on both sides). The flow read setup -0.018 ns after its ECO,
and sign-off met setup (+0.006 ns): its slack check failed only on the pending row that had nothing
under it.

.. code-block:: text

   FAIL  electrical   slew: u_gate_formatter.u_cell/CLK 0.8792 ns (at most 0.75)
   FAIL  slack        pending/*: nothing fails under the pending row flamenco_trd:slack: remove the row
   trunk: func ss gates 1.238 to 1.767 ns, insertion 4.074 ns, skew 1.030 ns, gated 94.7%, enable slack 0.39 ns

The formatter gate stood 1.57 mm from its trunk buffer. A clkbuf_8 beside the gate moved the
edge to its own input (0.83 ns), so the ECO now puts a clkbuf_16 halfway along any trunk
branch whose gate pin comes within 10% of the limit. Run on this layout's routed database,
that left no pin over the limit and setup as it was (-0.018 ns in the flow).

signoff-20
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of commit ``e7bdef6``: the
RTL of ``20b34ca`` (three more decode-rate changes, each named in its commit message), the
ECO's halfway buffer on a slow trunk branch, and everything of ``signoff-19``. It took 24
minutes on 8 threads. The flow read setup +0.042 ns after its ECO; the ECO put a clkbuf_16
halfway along the formatter gate's branch, whose pin saw a 0.710 ns edge.

.. code-block:: text

   OPEN  bench        16 of 18 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 24 items passed
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.076822 hold_slack_ns=0.079509 synth_cells=46071 die_area_um2=4.3405e+06 power_mw=98.057

   trunk: func ss gates 1.253 to 2.079 ns, insertion 4.122 ns, skew 1.055 ns, gated share 94.7%, least enable slack 1.60 ns, FAIL
   trunk: MISS u_gate_formatter.u_cell clock pin at 1.881 to 2.079 ns, outside 1.0 to 1.8
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

The bench windows that stay open are ``r11_jump_chains`` (754 packets in 758 cycles),
``r15_nop_delay_slots`` (282 in 284) and ``dense`` (6,003 in 6,111); ``first_slot_delay``
and ``r11_nop_chains`` now run at 1.0. Setup is met at ss by +0.077 ns (bank 3's read data
into the decoder) and hold by +0.080 ns (ff, shift). The lock was not compared: sign-off
compares it only where the checkout has the locked limits beside it, which a clean
checkout under the build cache has not; ``signoff run --only lock`` in the working checkout
passed on the same limits file. The halfway buffer keeps the formatter gate's pin within
the slew limit but makes that gate 0.1 to 0.3 ns late against its window. ``make signoff``
exits non-zero because the trunk record fails. CI on a clean clone of the same commit with
an empty HOME passed in 10.6 minutes: 12 steps passed and one failed as listed
(``floorplan-check``, 29.0% against 48%).

Decode-rate changes after ``20b34ca``
-------------------------------------

Two changes took ``review_a``'s last rate windows to 1.0 (``r15_nop_delay_slots``, a read
landing as the sequential reads stop now counts as a packet end; ``r11_jump_chains``, the
early target of the buffer's first read is kept when the waiting target is dropped). Each
is named in its commit message with its case and figures. Three runs built them:

.. code-block:: text

   int3a  r15 and r11 changes, make signoff in a scratch checkout
   FAIL  slack        setup -0.45587 ns, u_decoder.queue_map[5] to u_decoder.fetch_addr[11]; 116 of 15530 endpoints
   FAIL  electrical   slew: load_slew19742/A 0.8265 ns (at most 0.75)
   OPEN  bench        17 of 18 items passed: loops fails, review_a passes
   flow: placed -0.706 ns, repaired on global routes -0.914 ns, after the ECO -0.498 ns

   int3b  as int3a, reach bound formed beside the queue's count (e98548f)
   flow: placed +0.074 ns, repaired on global routes +0.008 ns, after the ECO +0.065 ns

   int3c  as int3b, with three changes for dense from its loss classes
   flow: placed -0.194 ns, repaired on global routes -0.724 ns, after the ECO -0.459 ns
   worst paths: u_decoder.queue_map[0] to fetch_addr[17], tb_target_r[1] and tb_seq_addr_r[1]

In ``int3a`` the worst path ran from ``queue_map`` through the queue's cycle count and the
sequential reach compare into ``fetch_addr``, and the change had put an adder on it
(``queue_cycles`` plus the landing read). ``e98548f`` subtracts the landing read from the
bound instead, which comes from registers; the two forms agree on all 256 input cases.
That alone took the placed slack from -0.706 to +0.074 ns, and the routed layout met
setup in the flow. Synthesis's estimate hardly moved (-0.11 and -0.17 ns), since its worst
path is the bank read into the decoder, not this one.

The three changes for ``dense`` in ``int3c`` took its second run from 6,111 to 6,088
cycles, still 68 over the 6,020 that the decode-cost table allows there, and put logic on
the same ``queue_map`` cone: synthesis's estimate went to -0.66 ns and the routed layout
missed by 0.46 ns. Two more changes took ``dense`` to 6,075 cycles, 55 over. Four of the
five moved some records later in random and reset runs, where a decode that comes a cycle
earlier shifts the testbench's shared random stream for every case after it. Since they
do not close the window, cost setup and break the rule that no record comes later, they
are not in the RTL that is built; they stay in the history (the merge of ``928307d``
takes none of their lines).

signoff-21
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of commit ``8a80798``: the
RTL of ``e98548f`` (``int3b``), the testbench whose rate windows count the decode-cost
table's rows, and the new reset rule on ``rec_data`` and ``miss_line``. Synthesis gave
47,367 cells, so the core took 465 rows at 29.0%. The flow read setup +0.065 ns after its
ECO.

.. code-block:: text

   OPEN  bench        17 of 18 items passed: loops fails on dense, review_a passes
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trace_valid
   PASS  slack        42 of 42 items passed
   OPEN  gatesim      22 of 24 items passed: loops fails on both netlists
   SIGNOFF FAIL flamenco_trd (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants, gatesim, goals
   figures: setup_slack_ns=0.080105 hold_slack_ns=0.13587 synth_cells=47367 die_area_um2=4.3855e+06 power_mw=97.683

   trunk: func ss gates 1.262 to 1.716 ns, insertion 4.001 ns, skew 0.914 ns, gated share 94.7%, least enable slack 1.87 ns, FAIL
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

The placement put a buffer back on ``trace_valid`` as before, but the setup repair after
the clock tree folded it into a remapped gate (``remap20732``, which also reads
``trace_ready``). The ECO now runs the same port check before its last route, where a new
buffer is still routed. On this run's routed database that put back the buffers of
``trace_valid`` and ``trace_ready`` and left setup at +0.065 ns in the flow. Its first form
also buffered 33 ports whose nets carried an antenna diode or whose buffer repair had
turned into a ``clkdlybuf4s25``, so diodes no longer count as logic and that cell counts as
a buffer. Every gate's clock pin now lies in its window, since the ECO's halfway buffer
was not needed on this layout.

signoff-22
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of commit ``36b1028``: the
layout of ``signoff-21`` with the port check in the ECO. Synthesis and every stage up to the
ECO repeated ``signoff-21`` exactly at 8 threads; the ECO put back the buffers of
``trace_valid`` and ``trace_ready`` and read setup +0.065 ns. It took 25 minutes.

.. code-block:: text

   OPEN  bench        17 of 18 items passed: loops fails on dense
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   OPEN  gatesim      22 of 24 items passed: loops fails on both netlists
   PASS  drc          3 of 3 items passed
   OPEN  goals        2 of 3 items passed: die_area_um2 4.3855e+06 (at most 3.72e+06)
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.080105 hold_slack_ns=0.13587 synth_cells=47367 die_area_um2=4.3855e+06 power_mw=97.684 ir_drop_pct=0.44

   trunk: func ss gates 1.262 to 1.716 ns, insertion 4.001 ns, skew 0.914 ns, gated share 94.7%, least enable slack 1.87 ns, FAIL
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

Setup is met at ss by +0.080 ns, from bank 7's read data into ``fetch_addr[6]``, where
``signoff-20`` had +0.077 ns on the same kind of path, and ``int3a`` -0.456 ns from
``queue_map[5]`` into ``fetch_addr[11]``. Hold is met by +0.136 ns (ff, func, ``hresetn``
into the AHB read data). The bench and gate-level simulation now fail only on ``loops``,
whose ``dense`` window takes 6,111 cycles against 6,020 allowed; ``review_a`` passes on the
RTL and on both netlists, the new reset rule included. The trunk record misses insertion
and skew only. The lock was not compared, as in ``signoff-20``, because a clean checkout
under the build cache has no locked limits beside it. CI on a clean clone of ``0502c65``
(the records of this run) with an empty HOME passed in 10.5 minutes: 14 steps passed and
one failed as listed (``floorplan-check``, 29.0% against 48% on 465 rows).

signoff-23
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of ``66cff7a``: the RTL and
flow of ``signoff-22`` with the clock stage's far register groups and branch head buffers
(run record on clock trials, Bank slices without the decoder offset), which had passed the
trunk record at the clock stage of the bank-slice decoder. It took 28 minutes.

.. code-block:: text

   flow: clock tree built, worst setup slack 0.120 ns
   flow: after the ECO, worst setup slack -0.139 ns, total -3.072 ns
   FAIL  slack        setup/func/ss_100C_1v60: -0.006008 ns, u_decoder.queue_map[0] to u_ingest.stamped_q; 2 of 15530 endpoints
   FAIL  clocks       port_skew/func/ss_100C_1v60/CORE_CLK: 0.55278 ns (at most 0.5), u_image_cache.fill_word[60] at 3.232, mean 3.785
   SIGNOFF FAIL flamenco_trd (not signed off): 21 passed; failed: slack, clocks; open: bench, coverage, mutants, gatesim, goals
   trunk: func ss gates 1.345 to 2.014 ns, insertion 4.608 ns, skew 1.524 ns, FAIL

With the frozen decoder clocked 0.40 ns after the band, the cache's fill registers on
their own branch now reach the band (3.23 ns) while the decoder's registers and the port
registers around them sit near 3.8 ns, so the port skew broke, and the decoder gate came at
2.01 ns, over its window. The change was taken back (``e668482``), so the flow and RTL of
the block are again those of ``signoff-22``.

signoff-24
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of ``9312d3b``: the flow of
``signoff-22`` and the RTL of ``8bf9610``, which adds five decode-rate changes for ``dense``
to ``e98548f``. Each is decided from registers, the decode window and the lookahead, so
that none waits for the boundary finder or the bank read data, and each was placed before
it was kept, at +0.079 to +0.249 ns (testbench document, Results on the current RTL). They
take the second run of ``dense`` from 6,111 to 6,068 cycles, 48 over the 6,020 that its
window allows. It took 24 minutes.

.. code-block:: text

   flow: placed, worst setup slack 0.147 ns
   flow: global route overflows on 297 gcell edges
   flow: after the ECO, worst setup slack 0.059 ns, total 0.000 ns, worst hold slack 0.130 ns
   OPEN  bench        17 of 18 items passed: loops, dense.decode_rate 6003 packets in 6068 core cycles, 6020 cycles allowed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  gatesim      22 of 24 items passed: loops on both netlists
   OPEN  goals        2 of 3 items passed: die_area_um2 4.3965e+06 (at most 3.72e+06)
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals
   figures: setup_slack_ns=0.16757 hold_slack_ns=0.12114 synth_cells=48096 die_area_um2=4.3965e+06 power_mw=96.156 ir_drop_pct=0.43

   trunk: func ss gates 1.242 to 1.671 ns, insertion 4.102 ns, skew 1.106 ns, gated share 94.7%, least enable slack 1.25 ns, FAIL
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

Against ``signoff-22`` setup improved from +0.080 to +0.168 ns and hold moved from +0.136
to +0.121 ns; the netlist has 729 cells more and the core one row more (466). The trunk
record's skew grew from 0.914 to 1.106 ns: the formatter's registers now come earliest
(2.907 ns) and the decoder's ``fetch_addr`` latest (4.102 ns, where the decoder is aimed
0.40 ns late on purpose). The other verdicts are those of ``signoff-22``. The RTL freeze
is declared again at ``8bf9610``.
CI on a clean clone of ``f95c0ea`` (the records of this run and of the bank-slice trials)
with an empty HOME passed in 12.0 minutes: 14 steps passed and one failed as listed
(``floorplan-check``, 29.0% against 48% on 466 rows).

signoff-25
----------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of ``64586f2``: the
bank-slice decoder (RTL frozen at ``30cbbf7``, the RTL of ``ccf2e6b``), no late region, and
the flow of the run record on clock trials, Building the slice decoder. It took 34 minutes,
7 of them in the last ECO's three rounds.

.. code-block:: text

   flow: placed, worst setup slack 0.912 ns, total 0.000 ns
   flow: global route overflows on 2462 gcell edges
   flow: after the ECO, worst setup slack -0.137 ns, total -7.113 ns, worst hold slack 0.136 ns
   flow: round 1, on sign-off's parasitics, worst setup slack -0.033 ns, total -0.140 ns
   flow: round 2, on sign-off's parasitics, worst setup slack -0.006 ns, total -0.006 ns
   flow: round 3, on sign-off's parasitics, worst setup slack 0.002 ns, total 0.000 ns
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  bench        17 of 18 items passed: loops
   OPEN  gatesim      22 of 24 items passed: loops on both netlists
   OPEN  goals        2 of 3 items passed: die_area_um2 4.4938e+06 (at most 3.72e+06)
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals
   figures: setup_slack_ns=0.002135 hold_slack_ns=0.13184 synth_cells=50454 die_area_um2=4.4938e+06 power_mw=103.49 ir_drop_pct=0.421

   trunk: func ss gates 1.211 to 1.699 ns, insertion 3.468 ns, skew 0.517 ns, gated share 95.0%, least enable slack 0.07 ns, PASS
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

The trunk record passes for the first time in a whole run: against ``signoff-24`` the
insertion fell from 4.102 to 3.468 ns and the skew from 1.106 to 0.517 ns, with no region
clocked late. The worst setup paths now start at the slice registers and the decoder's
queue map and end at the fetch address (``g_slice[2].p_q`` to ``fetch_addr_q[19]`` at
+0.002 ns, ``queue_map[5]`` to ``fetch_addr_q[25]`` at +0.005 ns). In ``signoff-24`` the
worst ran from bank 7's read data into ``tb_seq_addr_r[2]``, and in ``signoff-22`` into
``fetch_addr[6]``, with the decoder's registers clocked 0.40 ns late. Setup is met by 0.002 ns, against +0.168 ns with the late decoder clock, and
hold by 0.132 ns. The run repeats the scratch run ``slxs3`` stage for stage, to the figures
above. The netlist has 50,454 cells flat (48,096 before) and the core 477 rows (466), so
the die grew to 4,493,840 um2. Power rose from 96.2 to 103.5 mW and IR drop stayed at 0.42%
(VDD) and 0.40% (VSS). The bench, gate-level simulation, coverage and mutants are open for
the same rate window of ``dense`` as before (6,003 packets in 6,068 cycles against 6,020).
CI on a clean clone of ``d79a80e`` (the records of this run, the views and integration
documents, and the review case ``far_banks``) with an empty HOME passed in 11.3 minutes:
14 steps passed and one failed as listed (``floorplan-check``, 29.0% against 48% on 477
rows).

``signoff-26`` is the same ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a clean
checkout of ``09a073f``, with sign-off 1.6d, after the testbench gained the release of
``reset_min_trace_phase``. The RTL, the constraints and the flow are those of ``signoff-25``,
and the run rebuilt that layout stage for stage in 34.5 minutes, to the same figures:
setup +0.002135 ns, hold +0.13184 ns, 50,454 cells, and ``runs/signoff.csv`` unchanged. The
trunk record, the scan shift (16 chains, 1,664 bits) and the reset simulation pass again.
The verdict is the same as well:

.. code-block:: text

   OPEN  bench        17 of 18 items passed
           fail run/test=loops: BENCH FAIL
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=loops, final/test=loops: fails from seed1, seed2, seed3, ones
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals

``reset_min`` passes in the bench and on both netlists, with its new release included.

``signoff-27`` is the same command on a clean checkout of ``49cdc2a``, after the testbench
gained its check of the latest rise of ``trace_ready`` (interface document, Resets). The
RTL, the constraints and the flow are unchanged, and the run rebuilt the layout stage for
stage in 29.7 minutes, with the last ECO's rounds at -0.033, -0.006 and +0.002 ns as
before, to setup +0.002135 ns, hold +0.13184 ns and 50,454 cells. The trunk record, the
scan shift and the reset simulation pass, and the verdict is that of ``signoff-26`` (23
passed; bench, gatesim, coverage, mutants and goals open). In the bench and on both
netlists the three reset runs pass with the new check, so ``trace_ready`` rose by the
documented edge at every release, on the final netlist as well.

``signoff-28`` is the same command on a clean checkout of ``b6e3ce2``, whose ``reset_min``
also drops the tracking with the resync command at five points and whose record checker
accepts the records of a restart between two trace resets (Trace resets at other core
periods, below). It took 31.0 minutes and rebuilt the same layout again (the last ECO's
rounds at -0.033, -0.006 and +0.002 ns, setup +0.002135 ns, hold +0.13184 ns, 50,454
cells), with the trunk record, the scan shift and the reset simulation passing and the
verdict of ``signoff-26``. Every run but ``loops`` passes in the bench and on both
netlists, ``reset_min`` with its resync case included. CI on a clean clone of the same
commit with an empty HOME passed in 10.2 minutes (14 steps passed, ``floorplan-check``
failed as listed).

Mutants and coverage without ``loops``
--------------------------------------

Sign-off's mutants and coverage checks give no figure while ``loops`` fails. To see how far
the mutants bar stands apart from that run, ``signoff run --only mutants,coverage -j 4``
ran once in a scratch checkout of ``0502c65`` whose ``design.json`` leaves ``+test=loops``
out of the bench's runs. This is not a sign-off result: with one run fewer the figures are
lower bounds, and the scratch checkout's pending rows made its verdict FAIL.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           survivors 0, 11, 14, 15 (entry_sploop), 20, 23 (entry_target), 26; control 16 of 20 caught
   FAIL  coverage     3 of 4 items passed: only the pending row, which had nothing under it

Survivor 6 of the last draw is now caught, by the bench's reset rule on ``rec_data`` and
``miss_line``. Survivors 15 and 23 survive only because ``loops`` was left out: the scratch
bench run by hand with ``+test=loops +signoff_mutant=15`` and ``=23`` fails in the
``turnover`` case on its records and line requests and then hangs, besides the rate window
of ``dense`` that fails without a mutant too. With ``loops`` passing, the draw would
therefore read 25 of 30, one short of 26. The other survivors are 0, 11, 14, 20 and 26.
Survivor 14 shows only with the ingest gate's test pin raised,
which ``[[inserted]]`` holds at 0 and which sign-off sets aside when its analysis of the
mutant finishes; here it stayed a survivor, as did survivor 0, which the project's miter
proves changes no output.

The same scratch measure was run again on ``835de4b`` (RTL of ``e98548f``), with the
installed sign-off at the same version, once as configured (``patience`` 3) and once with
``patience`` 10. Both gave the same verdict as above, 23 of 30 with survivors 0, 11, 14,
15, 20, 23 and 26. They took 7 and 6 minutes. The larger patience did not lengthen the proof of
survivor 0: its command line in the check's log folder keeps a limit of 20 s of CPU time
in both runs, and its log ends without a result. Survivor 14's proof is refuted at once,
since the mutant does change outputs with the test pin raised, and the analysis that
should then set it aside did not do so. Both stay in the mutants row's ``tool:`` clause,
and ``patience`` stays at 3.

On the RTL of ``8bf9610`` (checkout ``fcbc364``, the same scratch change, ``patience`` 3) the
draw was the same and so was the result: 23 of 30, with survivors 0, 11, 14, 15, 20, 23
and 26, in 7 minutes. The five changes for ``dense`` moved the lines of survivors 0, 15,
23 and 26 but none of the verdicts. Run by hand with ``+test=loops``, the mutant builds of
survivors 15 and 23 fail again in ``turnover`` (an error mark in place of a record word,
and lines requested that the path never needs), so the draw would still read 25 of 30
with ``loops`` passing.

On the bank-slice RTL (scratch checkout of ``7d7b246``, RTL of ``30cbbf7``, the same
scratch change, ``patience`` 3) sign-off drew a new set of mutants, since the decoder's
source changed. The run took 7.5 minutes:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           survivors 0 (flight_remaining never reset), 12 (ingest write-side reset, first stage never reset),
           15 (ingest gate's test pin inverted), 16 (entry_sploop[26] stuck at 0), 20 (slice 5's upper, bit 6
           inverted), 22 (next_line_used, start_slot != 0 stuck at 1), 28 (flight_switch stuck at 1);
           control 16 of 20 caught
   FAIL  coverage     3 of 4 items passed: only the pending row, which had nothing under it

Sign-off's own mutant bench, run by hand with ``+test=loops`` and each survivor, gave the
same log as the plain RTL for all but survivor 16, which fails in ``turnover`` where the
plain RTL passes. With ``loops`` passing the draw would read 24 of 30, two short of 26.
Sign-off again decided neither survivor 0, the old survivor 0, nor survivor 15, the old
survivor 14. ``make mutant-proofs`` on ``30cbbf7`` proved survivor 0 again on the slice
decoder, in 81 s, and gave the other proofs' earlier results (three refuted, one
undecided at 600 s). The review case ``far_banks`` (``7eef7c5``) now catches survivor 20, so the draw would read 25 of 30 with ``loops`` passing; survivors 22 and 28 get no check, for the reasons in the testbench document (Survivors on the frozen RTL).

The ``tool:`` clause was tried again with sign-off 1.6d, on a scratch checkout of
``c6981d0`` (RTL of ``30cbbf7``, ``far_banks`` in ``review_a``) with the same scratch
change. The draw and every verdict stayed as before, in 6.7 minutes:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 402 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           survivors 0, 12, 15, 16, 22, 28; control 16 of 20 caught (94, 99, 101, 106 survive)
   FAIL  coverage     3 of 4 items passed: only the pending row, which had nothing under it

The proofs of survivors 0, 22 and 28 still run under a limit of 20 s of CPU time and end
without a result, and the proof of survivor 15 is refuted at once (``SATISFIABLE``), with
no analysis after it that sets the mutant aside. Without ``loops`` the coverage read
98.7% of lines and 97.8% of branches.

Survivor 12 moves the rise of ``trace_ready`` one TRC_CLK edge earlier when the read side
of the FIFO opens before the write side. The interface document now gives the sixth edge
as the earliest rise, and ``reset_min`` gained a release at such a phase
(``reset_min_trace_phase``). The same scratch measure on ``70b2d81`` then caught 25 of 30,
with survivor 12 caught in ``reset_min``, in 6.8 minutes. Sign-off's mutant bench of that
run, started by hand with ``+test=loops +signoff_mutant=16``, fails in ``turnover`` (an
error mark in place of record word 112, then the watchdog), so the draw reads 26 of 30
and 16 of 20 with ``loops`` passing, which meets both bars:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 404 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           12,all,caught,test=reset_min,rtl/reset_sync.sv:12: u_ingest.u_write_reset.stage1_q is never reset

The ``tool:`` clause was tried once more on a scratch checkout of ``7f75afc`` with the same
change, still with sign-off 1.6d. The draw, the verdicts and the survivors (0, 15, 16, 22
and 28, with 94, 99, 101 and 106 in control logic) were those of ``70b2d81``, in 6.4
minutes. Survivor 0 was again left undecided and survivor 15 again not set aside. The
same scratch run on ``b6e3ce2``, whose ``reset_min`` holds the resync case, gave the same
draw and survivors, and coverage without ``loops`` read 98.7% of lines and 97.8% of
branches as before.

The rate of dense after the freeze
----------------------------------

A fourth round of changes for ``dense`` went onto the frozen RTL of ``30cbbf7``, each
decided from registers and each judged at placement against the frozen RTL's +0.912 ns
(testbench document, What is left, gives the lost cycles by class):

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Commit
     - Change
     - ``dense``
     - Placed setup slack
   * - ``30cbbf7``
     - frozen RTL
     - 6,068
     - +0.912 ns (``queue_map[4]`` to ``fetch_addr_q[5]``)
   * - ``c52904c``
     - a chain's read ahead of the second target counts as the buffer's first read with
       no third target behind it
     - 6,057
     - +0.916 ns (a slice's valid register to ``tb_seq_addr_q[21]``)
   * - ``ed060c8``
     - the indirect target of the first branch behind an empty decode window recorded a
       cycle earlier
     - 6,052
     - +1.009 ns (``ahead_mask[39]`` to ``fetch_other_q[21]``)

Records stay word for word in the eleven named runs and random seeds 1 to 40, with 2,596
records of ``loops`` earlier and none later. The window allows 6,020, so ``loops`` still
fails. A clean checkout of ``7eff588`` with the three commits (``c10``) went through
``make signoff THREADS=8`` as far as the ECO stage, and was stopped there:

.. code-block:: text

   flow: global route, worst setup slack -1.731 ns, total -299.596 ns, worst hold slack 0.016 ns
   flow: after slew and hold repair, worst setup slack -0.384 ns, total -51.026 ns
   flow: after the ECO, worst setup slack -0.369 ns, total -49.951 ns, worst hold slack 0.147 ns
   u_decoder.fetch_other_q[15]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_4)   15.80   16.17   -0.37 (VIOLATED)

The frozen RTL reaches the same point at -0.137 ns (``signoff-26``), and the last ECO
stage closed only that 0.14 ns with its three rounds, so this layout would not meet setup.
A scratch run of sign-off's mutants check without ``loops`` on the same checkout found the
draw moved: 24 of 30 against 25 on the frozen RTL, with a new survivor in ``far_mark``
(``!entry_branch[far_entry][j]`` inverted), so it would read 25 of 30 with ``loops``. The
project's miter still proves the decoder survivor (``flight_remaining`` never reset) on the
changed decoder, in 78 s. The two changes are
therefore kept in the history (``67ce166`` merges them without their content) and the
block stays built from ``30cbbf7``.

Trace resets at other core periods
----------------------------------

Every bench run was started again by hand at CORE_CLK periods of 14.0, 16.0, 13.7, 18.0
and 25.0 ns, with the bench of ``ec5134c``. All passed but ``loops`` (the rate window of
``dense``, 6,068 cycles at every period) and ``reset_trace`` at 18.0 ns. A sweep of the
three reset runs from 13.4 to 20.0 ns in steps of 0.1 ns then found ``reset_trace``
failing at 13.8, 16.3, 18.0, 18.5 and 18.6 ns, and ``reset_core`` and ``reset_min``
passing at all 67 periods:

.. code-block:: text

   FAIL resync: record word 234: expected 400005a9 (long head 0x000016a4), seen 4000047f (long head 0x000011fc)
   FAIL resync: record word 235: expected 80000011 (long tail reason 0 length 18), seen 80000005 (long tail reason 0 length 6)

A waveform of the same failure at 14.8 ns, from a scratch build that also dumps every
signal, showed two trace resets 0.49 us apart. The tracking restarted at the sync packet
of trace word 283 after the first, and its first range ended on the second core edge
after the second assertion (19.651 us), the edge at which ``trace_restart`` rose
(19.677 us), since it reaches the core through a two-flop synchronizer. The range went to
the formatter on the next edge, the one on which the commit tracker dropped the tracking,
so records 214 and 215 were written and left after the second reset. The checker had dropped the first restart when
the second reset came, so it took them for the second restart's first record. The RTL
behaves as its synchronizer gives, so the checker was changed: the records of the restart
before the last trace reset may still leave, from its first record and in order, and the
interface document (Resets) now gives the two-edge delay. A first form of the change
failed ``reset_trace`` at 13.333 ns, where both resets had the same restart, so a word
that is also the latest restart's first record now ends the hunt as before.

The same delay drops a range that has ended and still waits for the formatter, on a
resync as on ``trc_rst_n``, and the interface document (Where requests meet) now says so.
``make bench-periods`` runs every run at 13.8, 14.8, 16.3, 18.0, 18.4 and 20.0 ns. On
``b6e3ce2`` every run passed at those periods and at 13.333, 18.5 and 18.6 ns, except
``loops`` on the window of ``dense``.

Faults mended after the freeze
------------------------------

Directed cases built from the interface document found decoder faults on the RTL frozen at
``30cbbf7``, and a review of the reset crossings found two resets that reach running logic
between clock edges. Each fault got a case or a check that fails on ``30cbbf7`` (testbench
document, Decoder fault cases and Reset crossings), and each mend is a commit of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Fault
     - Mend
     - Commits
   * - a location that names a branch's target did not drop the branch
     - a location of 2 goes alone until the packet behind it is parsed, and a packet that
       uses up the trace packet in front of a location of 1 does not switch
     - ``cef811c``, ``af3fb84``, ``52e20d7``
   * - an unusable packet right after a restart behind a loop location was found a packet
       late
     - the FIFO head counts as plain only when some event can use it
     - ``138e375``
   * - a read that landed after its queue entry changed role set its valid bits (wrong
       ranges, two hangs, ``EP_COUNT`` one high)
     - a released entry takes no bits, a read ahead lands only while the buffer holds its
       address, and the buffer counts a full read ahead as its first read
     - ``52459d7``, ``38c0250``, ``147ec33``
   * - lines requested that execution never needs
     - no need bit at a named packet, after a realign or at a vector named by a location
       of 1, and none inherited across a switch
     - ``09629a3``, ``791c4d1``, ``0b485ce``
   * - ``trc_rst_n`` cleared the lookahead between CORE_CLK edges
     - the read side is cleared toward the tracking on the restart edge
     - ``456ef1d``
   * - ``hresetn`` set ``DECODE_EN`` and cleared the command pulses between CORE_CLK edges
     - the core side of the handshakes is cleared through a two-flop synchronizer
     - ``3543e26``, ``adf0b76``

Three decode-rate changes went in with them (run record on decode rate, Rings after the
freeze). On the bench's quick build every run passes but the four that hold rate windows
the RTL misses, and every record, latency and port check passes, with random seeds 2 to 60.

The first routed trials showed the new synchronizer of ``hresetn`` missing its bound by
0.79 ns: the path now ends at a D pin, and the bound of one CORE_CLK period counted
``hresetn``'s 10 ns AHB input delay. The bound became the input delay plus one period
(``a907f7e``). In those first trials, ``f1`` with the queue-entry and line-need mends and
``f2`` without ``147ec33``, the ECO ended at -0.786 and -0.943 ns on that path and at -0.41
and -0.27 ns on CORE_CLK. Two routed trials of the whole change with the new bound then
differed by one commit:

.. code-block:: text

   f3 (every change)
   flow: placed, worst setup slack 1.030 ns, total 0.000 ns
   flow: repaired on global routes, worst setup slack -0.031 ns, total -0.090 ns, worst hold slack 0.114 ns
   flow: after the ECO, worst setup slack 0.060 ns, total 0.000 ns, worst hold slack 0.166 ns
   f4 (without 147ec33)
   flow: repaired on global routes, worst setup slack -0.558 ns, total -87.133 ns, worst hold slack 0.103 ns
   flow: after the ECO, worst setup slack -0.373 ns, total -52.912 ns, worst hold slack 0.139 ns

``f4``'s worst end was ``tb_seq_addr_q[26]`` and ``f3``'s a bank address pin
(``g_bank[3]``, +0.06 ns). Whether the 0.43 ns between them comes from the logic that
``147ec33`` changes or from the placer's draw, which moved routed slack by 0.1 to 0.25 ns
between seeds of the slice decoder, was not traced. The block is built from ``f3``'s
RTL, the whole change.

signoff-29
----------

A first whole run on a clean checkout of ``33e7605`` rebuilt ``f3``'s layout stage for stage
and was stopped in sign-off, after two failures that no layout had shown before:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 15 runs (at most 12)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 8 pins over; worst u_decoder.ahead_mask[27]$_DFF_PP0_/D 0.7941 ns (at most 0.75)

Sign-off takes at most twelve bench runs, so the three new sets of cases moved into
``protocol`` and ``review_a`` (``d55bf70``). The eight slow pins are the loads of one net,
600 um from its buffer, which the router's timer read at 0.33 ns with sign-off's own
parasitics, so the last ECO now takes the pins over the limit from sign-off's timing and
puts a buffer halfway along each such net (``f32ee0b``; layout document, Flow).

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of ``f32ee0b``
then took 42 minutes:

.. code-block:: text

   flow: placed, worst setup slack 1.030 ns, total 0.000 ns
   flow: global route overflows on 1274 gcell edges
   flow: after the ECO, worst setup slack 0.060 ns, total 0.000 ns, worst hold slack 0.166 ns
   flow: round 1, on sign-off's parasitics, worst setup slack 0.195 ns, total 0.000 ns, worst hold slack 0.147 ns
   flow: round 1, on sign-off's parasitics, 8 pins over the slew limit
   flow: round 1, net23333 split at 1776.9 750.4 for 8 loads
   flow: round 2, on sign-off's parasitics, worst setup slack 0.193 ns, total 0.000 ns, worst hold slack 0.147 ns
   flow: round 2, on sign-off's parasitics, 0 pins over the slew limit
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   OPEN  bench        16 of 18 items passed
   OPEN  gatesim      20 of 24 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN flamenco_trd (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals
   figures: setup_slack_ns=0.19413 hold_slack_ns=0.14102 synth_cells=49878 die_area_um2=4.4441e+06 power_mw=101.58

   func  ss_100C_1v60 gates 1.267 to 1.656 ns, insertion 3.438 ns, skew 0.483 ns, gated share 95.0%, least enable slack 0.26 ns, PASS
   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset

Against ``signoff-25`` setup went from +0.002 to +0.194 ns, the netlist from 50,454 to
49,878 cells and the die from 4,493,840 to 4,444,085 um2 on 472 rows, and the trunk record
still passes. ``review_a`` and ``loops`` fail in the bench and on both netlists on their
rate windows alone, with the figures of the quick build (``dense`` 6,003 packets in 6,061
cycles). Coverage and mutants give no figure, since they need every run to pass.

A scratch run of sign-off's mutants and coverage checks without ``review_a`` and ``loops``
(``signoff run --only mutants,coverage -j 4`` on a checkout of ``f32ee0b`` with the two runs
taken out of ``design.json``) read 98.9% of lines and 97.9% of branches, and caught 22 of
30 mutants and 13 of 20 in control logic. The survivors are 0 (``flight_remaining`` never
reset), 15 (the ingest gate's test pin), 16 (``entry_sploop``), 17 (``seq_wanted`` in
``want_load``), 20 (a bit of slice 5's upper target), 22 (``next_line_used``), 24
(``slot_weight``) and 27 (``head_switch``), and in control logic 90, 94, 97, 99, 100, 107
and 109. On the frozen RTL ``far_banks`` in ``review_a`` caught a mutant of slice 5's
upper target bits like survivor 20, but ``review_a`` and ``loops`` were not run on these
survivors. Sign-off's analysis again left survivor 0 undecided, which the project's miter
proves on this RTL (``make mutant-proofs`` on ``33e7605``, 112 s), and did not set aside
survivor 15.

Lines for a packet that a location of 1 names
---------------------------------------------

Directed cases found one more decoder fault on the RTL of ``388396f``: the line of a packet
that a location of 1 names was requested, although that packet never runs. The paths that
set a need bit looked at a location already taken, and at a location of 1 already parsed
behind the exception or sync of a replace. A location of 1 is taken only with the exception
or sync behind it, so until then nothing held the need off. This showed in these shapes:

- right after a packet that uses up the trace packet in front of the location, the realign
  at the line's end loaded the need of the next line's read;
- at the redirect that starts the tracking, the first read's need ignored a location of 1
  behind the sync;
- at a vector reached through the target buffer's early read, and at a vector whose
  location of 1 is behind a late exception, the stall on the missing instructions set the
  need while the location of 1 stood unparsed or untaken at the lookahead.

Six tracking cases (testbench document, Decoder fault cases) request the named line on
``388396f``:

.. code-block:: text

   FAIL named_after_used_packet: line 0x009001 requested but never needed on the path
   FAIL named_after_used_packet_pause: line 0x009001 requested but never needed on the path
   FAIL named_at_start_sync: named_at_start_sync.miss_lines 3 lines requested, 2 on the path
   FAIL named_vector_after_atoms: line 0x006410 requested but never needed on the path
   FAIL named_vector_after_loop: line 0x000310 requested but never needed on the path
   FAIL named_vector_late_exception: line 0x007010 requested but never needed on the path

Every needed read is for the packet at which the decoder stands, so the mend holds the
line request off while that packet can still be named (tracking document, Misses and need
bits). A read that misses waits in the fetch register and requests its line once the
trace packet behind is known. The first form (``c7da22c``) gated the need bits in the
decoder. On the quick build the tracking run then passes (203 checks), the random run
passes at seeds 1 to 60, and every other run gives the same records, rates and failing
rate windows as on ``388396f``. Only the timing of some fills moves, and with it the
testbench's port-to-port latency bounds, by 1 to 41 core cycles. The crossing wrapper
(``make bench-crossings``, every run) finds no change between CORE_CLK rises.

A whole run of ``c7da22c`` was stopped after the router's last ECO, at -0.442 ns of setup
and -0.406 ns on sign-off's parasitics, with 170 endpoints failing on the fetch loop:

.. code-block:: text

   flow: placed, worst setup slack 1.009 ns, total 0.000 ns
   flow: global route overflows on 1840 gcell edges
   flow: repaired on global routes, worst setup slack -0.733 ns, total -137.854 ns, worst hold slack 0.100 ns
   flow: after the ECO, worst setup slack -0.442 ns, total -64.817 ns, worst hold slack 0.166 ns
   flow: round 2, on sign-off's parasitics, worst setup slack -0.406 ns, total -51.278 ns, worst hold slack 0.144 ns

The worst path runs from ``g_slice[3].slot_valid_q`` at x = 1,865 um through the decode
decision to the tag compare at x = 68 um and back to ``tb_seq_addr_q[21]`` at x = 2,041
um. The tags sit at the spine's west end in every draw. What moved is the decoder: its
fetch registers lay 1,290 um east of the tags on the frozen RTL's layout and 1,820 um on
this one. A placement region that took the tags to the middle of the spine overflowed
5,071 gcell edges, one that put the fetch registers beside the tags 14,998, and regions
that put the ingest at either end of the spine left the decoder where it was (-1.285 and
-0.837 ns on global routes). The netlist of ``388396f`` in the same flow gave -0.031 ns
again.

The term now goes to the cache, which holds its line request off on it, so read issue
and the bank enables no longer see it (``5762587``). The bench's output is that of
``c7da22c`` line for line, apart from the testbench's own line numbers. Setup slack after
repair on global routes, by placer seed:

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11 11

   * - RTL
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``c7da22c``
     - -0.618
     - not run
     - -0.733
     - not run
     - not run
     - -0.795
     - -0.261
   * - ``5762587``
     - -0.944
     - -0.318
     - -0.313
     - -0.378
     - -0.184
     - +0.066
     - +0.086

On seeds 6 and 7 the fetch registers lie 1,340 to 1,350 um from the tags, and on the
others 1,680 to 1,870 um. Seed 7 went on to +0.038 ns routed, +0.079 ns after the
router's last ECO and +0.300 ns on sign-off's parasitics, and the flow takes it
(``5d7965b``). Seed 5 reached +0.116 ns on sign-off's parasitics.

Release 1.0
-----------

Release 1.0 is commit ``e7bdef6``. After ``signoff-20``'s ``make signoff`` in the same clean
checkout, ``signoff run signoff/flamenco_trd.toml --release -j 8`` took 18 minutes. The
release bars accept no open item, so every pending row counts as a failure:

.. code-block:: text

   FAIL  bench        16 of 18 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      20 of 24 items passed
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 4.3405e+06 (at most 3.72e+06)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL flamenco_trd (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passes with the figures of ``signoff-20``, and the record check finds
them equal to those that run recorded. Release 1.0 is therefore not signed off. Its open
items are those of ``signoff/pending``: the rate windows of ``review_a`` and ``loops`` (and
with them the gate-level simulation, coverage and mutants checks), the die area and the
starting utilization, and the trunk record.
