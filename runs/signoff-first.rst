First sign-off runs on a routed layout
======================================

These are the first whole ``signoff run`` passes over a routed, filled and merged layout,
so every check now has a figure of its own. Each run rebuilt the layout from synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at ss (ns)
     - Hold (ns)
     - DRC
     - LVS
     - Verdict
   * - ``signoff-1``
     - trial ``x520`` (RTL of ``2c3a494``, 520 rows, scratch settings)
     - -0.144
     - -1.252 (shift)
     - 1 (npc.2)
     - clean
     - FAIL
   * - ``signoff-2``
     - the flow's 440 rows before the fixes below (RTL of ``2c3a494``)
     - -3.627
     - +0.129
     - clean
     - clean
     - FAIL
   * - ``signoff-3``
     - commit ``1496604`` (RTL ``f175458``, 460 rows)
     - -0.301
     - +0.136
     - clean
     - clean
     - FAIL
   * - ``signoff-4``
     - commit ``c985ea8`` (RTL ``f175458``)
     - -0.569
     - +0.131
     - clean
     - clean
     - FAIL
   * - ``signoff-5``
     - commit ``4175f5b``
     - -0.318
     - +0.126
     - clean
     - clean
     - OPEN
   * - ``signoff-6``
     - commit ``fb80540`` without its ECO change
     - -0.316
     - +0.126
     - clean
     - clean
     - OPEN
   * - ``signoff-7``
     - commit ``ef69830``
     - -0.315
     - +0.126
     - clean
     - clean
     - OPEN
   * - ``signoff-8``
     - commit ``63da9fd`` (flow of ``130ba0f``)
     - -0.295
     - +0.121
     - clean
     - clean
     - FAIL (a pending row with nothing left under it)
   * - ``signoff-9``
     - commit ``dfff31f`` (RTL ``4fc56c6``)
     - -0.366
     - +0.130
     - 2 (npc.2)
     - clean
     - FAIL
   * - ``signoff-10``
     - commit ``b7389b7`` (RTL ``4fc56c6``)
     - -0.419
     - +0.167
     - clean
     - clean
     - FAIL (only the record of figures, which the run did not renew)
   * - ``signoff-11``
     - commit ``edc1619`` (RTL ``a08fe98``)
     - -0.308
     - +0.130
     - clean
     - clean
     - FAIL (port skew in shift, over by 0.6 ps)
   * - ``signoff-12``
     - commit ``6dd6485`` (RTL ``a08fe98``, flow of ``e43b5fe``)
     - -0.247
     - +0.149
     - clean
     - clean
     - FAIL (one pin's slew)
   * - ``signoff-13``
     - commit ``78bace1`` (RTL ``a08fe98``, flow of ``eb4ffa8``)
     - -0.186
     - +0.135
     - clean
     - clean
     - OPEN (mutants, setup)
   * - ``signoff-14``
     - commit ``2b106cb`` (RTL ``a08fe98``, flow of ``eb4ffa8``)
     - -0.186
     - +0.135
     - clean
     - clean
     - OPEN (mutants, setup)

What each run found
-------------------

``signoff-1`` showed the flow's faults after routing. The SRAM clock pins had a 1.59 ns edge,
because a delay cell drove each of them at the end of a long branch. The record buffer's
read data pins carried up to 104 fF. In shift every tree carries SCAN_CLK, and hold missed
by 1.25 ns from the ingest's write pointer into its synchronizer, because the TRC_CLK tree
was 1.6 ns shorter than the CORE_CLK trunk. One tie cell broke npc.2.

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -1.2521 ns (at least 0), u_ingest.u_write_pointer.code[1]$_DFF_PP0_/Q
        to u_ingest.u_write_sync.stage1_q[1]$_DFF_PP0_/D; 8 of 15303 endpoints miss
   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'

For ``signoff-2`` the flow repaired hold in the shift mode in a session that had only the
shift constraints loaded, and padded the TRC_CLK and HCLK trees with delay cells. Both were
wrong. The delay cells left the HCLK registers 1 ns after the other registers at ff, the
shift-only repair then put up to 9 ns of hold buffers on the AHB inputs, and nothing in
that session stopped it from taking functional setup slack:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -3.6269 ns (at least 0), ahb_haddr[2] to
        u_config.ahb_hrdata[2]$_DFFE_PP0P_/D; 273 of 15288 endpoints miss

The fixes in commit ``1496604`` are these. Repair now runs setup with the functional mode
alone, then hold with the shift mode beside it, so that a hold buffer never costs
functional setup. The TRC_CLK and HCLK trees are padded with plain clock buffers. Each SRAM
clock pin has a driver and repeaters, each gate stands midway between its farthest sinks,
and the trunk's nets are held against repair, which had put 0.85 ns of slew buffers on the
formatter's branch. Tie cells keep a site free on each side, and every port and every SRAM
data pin has a buffer. ``signoff-3`` then passed the clocks, DRC and LVS checks:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  drc          3 of 4 items passed     (the only miss: its pending row had to go)
   FAIL  lvs          10 of 11 items passed   (the same)
   FAIL  clocks       16 of 17 items passed   (the same)
   OPEN  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.30127 ns (at least 0),
        u_image_cache.g_bank[7].u_bank.u_sram/dout0[4] to u_decoder.entry_valid[5]$_DFFE_PP0P_/D;
        176 of 15296 endpoints miss, by 29.22 ns in all
   figures: synth_cells=42922 die_area_um2=4.3329e+06 core_area_um2=4.2096e+06
        cell_area_um2=6.0599e+05 wire_length_um=3.6988e+06 setup_slack_ns=-0.30127
        hold_slack_ns=0.13589

``signoff-3`` still had three electrical misses. A synchronizer's second stage had been
placed far from its first, so the held net between them had a 1.78 ns edge. The record
buffer's read data buffers had been legalized 500 um from its pins, because its east gap
held no rows, which left up to 104 fF on the pins. And the scan outputs had no buffer of
their own. Commit ``c985ea8`` placed each second stage beside its first, kept rows in the
east gap beyond a halo, and buffered the scan outputs. A trial run of that flow then
failed the shift mode's port skew by 3.4 ns: repair on the late stages had buffered the
scan clock's net as data, and the HCLK mux at the east end got SCAN_CLK 3 ns after the
others. The clock stage now balances the three muxes' scan inputs and holds that net.

``signoff-4`` passed the capacitance check, but its placement came out with 0.27 ns less
setup slack, and the cache gate's tree left the fill registers 0.58 ns after the mean
port-register arrival (limit 0.5). ``signoff-5`` takes the decoder and loop-buffer changes
of ``4175f5b`` (378 fewer cells, 1,337 overflowing gcell edges) and is the first run whose
every failure stands on the pending list:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 14 pins over; worst hold42131/A 1.184 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.318 ns (at least 0), u_image_cache.g_bank[4].u_bank.u_sram/dout0[3]
        to u_decoder.entry_valid[15]$_DFFE_PP0P_/D; 184 of 15298 endpoints miss, by 34.67 ns in all
   figures: synth_cells=42535 die_area_um2=4.3329e+06 core_area_um2=4.2096e+06
        cell_area_um2=5.8512e+05 wire_length_um=3.5827e+06 setup_slack_ns=-0.318 hold_slack_ns=0.12637
   SIGNOFF OPEN flamenco_trd (not signed off): 20 passed; open: bench, coverage, mutants, gatesim,
        power, ir, slack, electrical, goals

The trunk record on the same layout gives every gate clock pin at 1.22 to 1.67 ns and
enable slack of 0.88 ns or more, skew 0.581 ns, 94.6% of the flops behind a gate, and an
insertion of 3.604 ns at the cache gate's registers, over the limit of 3.5 ns.

``signoff-5`` still missed the slew limit at 14 pins: the trc_clk pin drove its clock mux
over an unbuffered net (1.10 ns), and the scan-enable tree, which no timing repair touches
since it is constant in both modes, had slowed to 0.81 ns at three gates. Commit
``fb80540`` puts a clkbuf_16 at the trc_clk and hclk pins and repairs the nets of ports
under case analysis once more in the ECO, and moves the layout tool's own options into the
hooks of ``tools/``. ``signoff-6`` ran the pin buffers alone; ``signoff-7`` adds the ECO's
repair and the larger testbench of ``ef69830``. The slew misses fell from up to 1.18 ns to
0.773 ns, all at ss, and none are left at tt or ff:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 15 pins over; worst u_decoder.entry_target[616]$_DFFE_PP_/SCE
        0.7728 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.31546 ns (at least 0), u_image_cache.g_bank[7].u_bank.u_sram/dout0[4]
        to u_decoder.entry_valid[5]$_DFFE_PP0P_/D; 170 of 15298 endpoints miss, by 34.24 ns in all

The clock stage of ``signoff-6`` placed the trees a little differently, and the trunk
record's insertion went from 3.604 to 3.624 ns and its skew from 0.581 to 0.625 ns, just
over the limit of 0.6 ns. The new testbench case ``loop_exception`` fails in the workload
run: an exception 37 packets into a replayed loop leaves its record 44 cycles after the
packet was read, against the limit of 20.

The setup slack moved by 0.27 ns between ``signoff-3`` and ``signoff-4`` on the same RTL,
after flow changes that touched no timing path, so the placement alone accounts for that
much. The worst paths are the same in every run: image bank read data through the
predecode and the early-target selection into the decoder's registers.

``signoff-8`` ran the flow of ``130ba0f``, after the clock trials of the clock record. The
TRC_CLK pin net has a repeater, and the ECO frees scan enable and test mode in func for its
slew repair, with a 10% margin. No pin is over the slew limit at any corner, so the
electrical check failed only because its pending row had nothing left under it; the row is
gone now. The rest is as in ``signoff-7``:

.. code-block:: text

   PASS  drc, lvs, antenna, routing, clocks, crossings, equiv, ... (20 checks)
   FAIL  electrical   nothing fails under the pending row flamenco_trd:electrical: remove the row
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.29538 ns, g_bank[4] dout0[3] to
         u_decoder.entry_valid[7]; 169 of 15298 endpoints miss
   figures: cell_area_um2=5.9836e+05 setup_slack_ns=-0.29538 hold_slack_ns=0.12114
   SIGNOFF FAIL flamenco_trd (not signed off): 20 passed; failed: electrical; open: bench,
        coverage, mutants, gatesim, power, ir, slack, goals

The trunk record on that layout reads an insertion of 3.626 ns and a skew of 0.608 ns at
ss, the gates at 1.21 to 1.71 ns and the gated share at 94.6%.

``signoff-9`` is the first run on the RTL of ``4fc56c6``, whose workload reaches a decode
rate of 1.000 and whose case ``loop_exception`` now meets the latency limit. With the
workload passing on the final netlist, sign-off measured power and IR drop for the first
time, and the goals pass:

.. code-block:: text

   PASS  power        total 96.76 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  ir           drop/VDD 0.43561 % (at most 3), 7.84 mV; drop/VSS 0.41656 %, 7.5 mV
   PASS  goals        bench_decode_rate 1 (at least 1); bench_discontinuity_latency_cycles 13 (at most 20)
   OPEN  bench        fail run/test=protocol: m2_six_in_flight.decode_rate 62 packets in 68 core cycles
   FAIL  drc          fail rule/npc.2: 2 at (3255.50, 325.28), (3278.04, 322.06)
   FAIL  electrical   5 pins over; worst load_slew30227/A 1.036 ns (at most 0.75)
   OPEN  slack        -0.36578 ns, g_bank[7] dout0[3] to u_decoder.fetch_addr[11]; 166 of 15392 endpoints
   SIGNOFF FAIL flamenco_trd (not signed off): 22 passed; failed: drc, electrical, record;
        open: bench, coverage, mutants, gatesim, slack

Coverage and mutants still stop at the protocol run. The two npc.2 faults are an
``and2_0`` abutting an ``o21ai_0`` or ``o21ai_1`` on its left. ``scripts/npc_pairs.py``
abuts every pair of the kit's cells and checks the npc spacing at the seam: all 18 pairs
that fail have ``conb_1`` on either side or ``and2_0`` on the right, so commit ``b7389b7``
keeps a site free left of ``and2_0`` as it already did beside ``conb_1``. The slew misses
are two scan-input nets that the ECO's design repair buffered, where its estimate of a new
wire fell short of the route. Commit ``dbf618c`` repairs once more after the ECO's route
wherever the extracted layout is still over the limit, which cleared them on this layout
(electrical 19 of 19). The trunk record read an insertion of 4.042 ns and a skew of 1.061
ns: the new placement gave the cache gate a tree of 2.24 ns before padding, against 2.0 ns
before. The cell count went from 42,535 to 44,352.

``signoff-10`` ran the flow of ``b7389b7`` on the same RTL. DRC is clean, and the electrical
check passes with no pin over a limit. Setup moved from -0.366 to -0.419 ns (190 endpoints)
with the placement that the new padding gave, on the same paths, and the trunk record read
4.024 ns and 0.971 ns. Its only failed check is the record of figures, since the run was
made without ``--record``:

.. code-block:: text

   SIGNOFF FAIL flamenco_trd (not signed off): 24 passed; failed: record;
        open: bench, coverage, mutants, gatesim, slack
   figures: bench_decode_rate=1 bench_discontinuity_latency_cycles=13 synth_cells=44352
        cell_area_um2=6.1829e+05 power_mw=97.073 setup_slack_ns=-0.41857 hold_slack_ns=0.1674

``signoff-11`` is the first run in which every testbench run passes: with the RTL of
``a08fe98``, ``m2_six_in_flight`` and ``m4_nop_cut`` decode at 1.0 as well. Coverage and
gate-level simulation pass, and the mutants check could run for the first time:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power, ir, drc, lvs, electrical, ...
   FAIL  clocks       fail port_skew/shift/ss_100C_1v60/SCAN_CLK: 1.2006 ns (at most 1.2),
         u_ingest.words[28][11]$_DFFE_PP_/CLK at 2.814, mean 4.015; 1 of 1969 port registers over
   OPEN  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.3084 ns, g_bank[3] dout0[0] to
         u_decoder.entry_valid[8]; 183 of 15466 endpoints miss
   SIGNOFF FAIL flamenco_trd (not signed off): 26 passed; failed: clocks; open: mutants, slack

In shift every tree carries SCAN_CLK, and the tree stage had brought SCAN_CLK to the
three clock muxes at one time. Since the TRC_CLK pin's repeater, that mux's functional
input comes 1.2 ns after the CORE_CLK mux's, so the delay cells behind it that align the
trees in func put the TRC_CLK registers 1.2 ns ahead in shift. Commit ``e43b5fe`` makes
each mux's scan input lag its functional input by the same time instead.

The ten surviving mutants of the default draw: four change no port (resets that no later
value needs, a gate's test pin), three show in no run, and three sit in logic that the last
decode-rate changes added (``second_jump`` and ``first_mark`` of the m4 fix, which only the
protocol run exercises, and ``head_switch`` of the sync read ahead). The control draw passes.

``signoff-12`` ran the flow of ``e43b5fe`` with the figures recorded (``--record``). The
port skew in shift passes, and so does every check but three:

.. code-block:: text

   PASS  bench 18 of 18, coverage (lines 99.597 %, branches 99.205 %), gatesim 24 of 24,
         power (96.26 mW), ir (0.423 % VDD, 0.406 % VSS), drc, lvs, clocks, ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 1 pins over; worst
         u_gate_commit.u_cell/CLK 0.9353 ns (at most 0.75)
   OPEN  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught; control 15 of 20
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.2472 ns, g_bank[0] dout0[17] to
         u_decoder.fetch_addr[23]; 166 of 15466 endpoints miss, by 14.12 ns in all
   SIGNOFF FAIL flamenco_trd (not signed off): 26 passed; failed: electrical; open: mutants, slack

The slew miss is the commit gate's clock pin, at the end of its trunk branch: one
``clkbuf_16`` at the mux drives about 2 mm to a gate that this placement put in the south
half, and the trunk nets are held from repair. A second stage on every branch longer than
1.8 mm, tried at the clock tree, put the commit and formatter gates at 1.91 ns, outside
their window of 1.0 to 1.8 ns, so it was not kept. The trunk record reads an insertion of
3.831 ns and a skew of 0.840 ns at ss, with the gates at 1.23 to 1.78 ns, every enable with
1.17 ns or more and 94.6% of the flops behind a gate.

``signoff-13`` ran the flow of ``eb4ffa8``, which keeps every regional gate in the spine
and within 1.65 mm of the clock mux, so that no trunk branch takes long met1 runs (run
record on clock trials, trial ``clk-10``). The electrical check passes, and setup improves
by 0.06 ns with 31 endpoints fewer:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.18557 ns, g_bank[0] dout0[17] to
         u_decoder.tb_seq_addr[25]; 135 of 15466 endpoints miss, by 9.768 ns in all
   OPEN  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught
   SIGNOFF OPEN flamenco_trd (not signed off): 27 passed; open: mutants, slack

``signoff-14`` adds the testbench cases ``return_delay_branch``, ``second_branch`` and
``delay_slot_reads`` and the four-cycle release check, on the same RTL and layout, so
every layout figure repeats:

.. code-block:: text

   PASS  bench 18 of 18, coverage (lines 99.597 %, branches 99.205 %), gatesim 24 of 24,
         power (96.14 mW), ir (0.423 % VDD, 0.406 % VSS), drc, lvs, electrical, clocks, ...
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught; control 16 of 20
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.18557 ns; 135 of 15466 endpoints miss
   SIGNOFF OPEN flamenco_trd (not signed off): 27 passed; open: mutants, slack

The trunk record on this layout reads an insertion of 3.844 ns and a skew of 0.823 ns at
ss, gate clock pins at 1.26 to 1.69 ns, enable slack of 1.09 ns or more and 94.6% of the
flops behind a gate. The six mutant survivors are four that change no port,
``next_line_used``, which no read reaches, and ``head_switch``, which only makes a vector
read one cycle earlier (testbench document, survivor table).

``signoff-15`` ran the RTL of ``7e9809f``, whose decoder takes the read's early target into
the target buffer and the kept target a cycle later, on the flow of ``5b3d4b2``: synthesis
against the functional constraints with 1.2 ns more setup uncertainty, ungated roots by
group, and three more rounds of routed repair at the end of the ECO (run record on
decoder timing):

.. code-block:: text

   FAIL  electrical   fail slew/func/ss_100C_1v60: 1 pins over; worst hold32220/A 0.7574 ns
         (at most 0.75)
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.00772 ns, g_bank[3] dout0[4] to
         u_decoder.fetch_addr[6]; 1 of 15530 endpoints miss
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL flamenco_trd (not signed off): 26 passed; failed: electrical; open: mutants, slack

The flow's own extraction had read +0.005 ns on that endpoint, and the hold buffer came
from the ECO's last rounds, after its slew repair. Commit ``ce65550`` has those rounds aim
for +0.05 ns and ends the ECO with a slew repair at its 10% margin on every net.

``signoff-16`` ran the flow of ``ce65550`` with the figures recorded (``--record``):

.. code-block:: text

   PASS  bench 18 of 18, coverage (lines 99.601 %, branches 99.064 %), gatesim 24 of 24,
         power (94.70 mW), ir (0.409 % VDD, 0.394 % VSS), electrical 19 of 19, drc, lvs, ...
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row flamenco_trd:slack: remove the row
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught; control 16 of 20
   SIGNOFF FAIL flamenco_trd (not signed off): 27 passed; failed: slack; open: mutants
   figures: setup_slack_ns=0.037964 hold_slack_ns=0.1241 synth_cells=46025

Setup is met at ss in func (+0.038 ns), and hold in both modes at every corner (+0.124
ns). The slack check failed only on its pending row, which had nothing left under it.
With the row removed, ``signoff run --only slack,electrical`` on the same layout passes
both checks (``SIGNOFF PARTIAL``: 2 passed).

The trunk record on this layout reads an insertion of 3.791 ns and a skew of 0.808 ns at
ss, gate clock pins at 1.22 to 1.74 ns, enable slack of 1.05 ns or more and 94.7% of the
flops behind a gate. The latest registers are the cache's ``miss_valid``, ``count_miss`` and
``fill_word`` registers, 0.5 to 1.3 mm east of the cache's others, and the earliest sink is
bank 3's clock pin. On the layout of ``signoff-15``, whose trunk record is the same to 1 ps,
the decoder's and the cache's registers arrive about 0.3 ns after the
clock stage's estimate, the others 0 to 0.2 ns after it.

``signoff-17`` ran ``make signoff`` again at ``4b5eeca``, with the slack check's pending row
removed. It rebuilt the same layout (every figure repeats) and is the first whole run
that ends open rather than failed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN flamenco_trd (not signed off): 28 passed; open: mutants

``signoff-18`` ran ``make signoff`` at ``085b45d``, which also runs the scan shift and reset
simulations on the final netlist. Every figure repeats, and both simulations pass:

.. code-block:: text

   SCAN PASS: 16 chains shifted 1664 bits
   RESET PASS: control outputs known in 200 cycles after reset
   trunk: FAIL, 2 misses (insertion 3.791 ns, skew 0.808 ns)
   SIGNOFF OPEN flamenco_trd (not signed off): 28 passed; open: mutants

What is still open
------------------

``signoff/pending`` lists every miss of ``signoff-18`` with its figure. In short:

* The mutants check catches 24 of 30 against 26, and we found no case for the six
  survivors.
* The trunk record misses insertion (3.79 ns) and skew (0.81 ns) at the cache gate's far
  registers and against a bank's clock pin.
* The starting utilization is 29.1% against 48% (see the routing record on taller cores).
* Setup is met by 0.038 ns only, and the routed slack has moved by 0.2 to 0.4 ns between
  netlists that differ little.

The hand-off views were built (``make views``) but not checked by anything beyond
sign-off's own reading of the layout.
