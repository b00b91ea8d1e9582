Flamenco-TRD hand-off views
===========================

Flamenco-TRD goes to the trace ASIC as one hardened block, ``flamenco_trd``, built flat in
sky130hd with nine SRAM macros. The chip's integrator gets it as a set of views written
from the routed and filled database: its layout, an abstract for placement and routing,
timing models, the final netlist with its parasitics, and the block's constraints in both
modes. The clock trunk record goes with them. What the integrator must do with them is
in the Flamenco-TRD integration notes.

Every view is generated and none is committed, so they always come from a clean checkout
with ``make views``. The figures on this page come from the layout of run ``signoff-32``
(commit ``48407aa``, the RTL of this release), which is not signed off (see the README).

Views
-----

All views are written into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Make target
     - Purpose
   * - ``flamenco_trd.gds``
     - ``views``
     - the layout with the kit's cells and the SRAM layouts merged in, for the chip's GDS
       merge, DRC and LVS
   * - ``flamenco_trd.lef``
     - ``views``
     - abstract for chip-level placement and routing: the outline, the signal pins and
       the supply pins
   * - ``flamenco_trd.ss_100C_1v60.lib``, ``.tt_025C_1v80.lib``, ``.ff_n40C_1v95.lib``
     - ``views``
     - timing models of the functional mode, for chip-level timing with the block as
       one cell
   * - ``flamenco_trd.v``
     - ``views``
     - the final netlist with the scan chains stitched, for flat timing, gate-level
       simulation and the chip's LVS
   * - ``flamenco_trd.ss_100C_1v60.spef``, ``.tt_025C_1v80.spef``, ``.ff_n40C_1v95.spef``
     - ``views``
     - parasitics of each corner, for flat timing with the netlist
   * - ``flamenco_trd.func.sdc``, ``flamenco_trd.shift.sdc``
     - ``views``
     - the block's constraints of the two modes, with the port budgets, for flat timing
       and as the budget that each port was closed to
   * - ``build/trunk/trunk.MODE.CORNER.rpt``, ``build/trunk/trunk.summary``
     - ``trunk``, ``signoff``
     - the clock trunk record: arrival at each regional gate, insertion, skew, gated
       share and enable slack at every corner and mode

The GDS and the netlist are copies of what the finish stage and the GDS merge write. The
folder also holds the run-time copies of the SRAM's typical Liberty, without its 0.04 ns
limit on address and mask pins, and of its LEF, with a gate area on every input pin.
Flat timing of the block needs that Liberty, or the kit's own with that limit waived. The
rest comes from sessions of the layout tool on the final database, one corner and one mode
a session. Each functional session extracts its corner with the kit's OpenRCX rules (max
at ss, nominal at tt, min at ff), writes the SPEF and reads it back, and writes the
timing model. The ss session also writes the abstract and the functional constraints, and
a shift session at ss writes the shift constraints. The make log of ``signoff-32`` does
not record how long the sessions took.

A timing model must be written with only its own corner loaded. With the slow corner
loaded beside it, a fast model takes the slow clock-to-output, and a hold miss at the next
level is hidden. The models are also written from the functional constraints without
their ``set_driving_cell`` lines, because the layout tool counts the driving cell of the
clock port into every arc of the model.

The constraints that sign-off reads take the port budgets from the register whose clock
arrival lies nearest the mean, which a procedure of the sign-off tool finds on the built
tree. The integrator has no such procedure, so the views name that register instead:

.. code-block:: text

   set core_edge [list -clock CORE_CLK -reference_pin [get_pins {u_decoder.g_slice[4].target[157]$_DFFE_PP_/CLK}]]

The registers are chosen at ss, on the layout tool's extraction, and sign-off picks its
register again at each corner. On the ``signoff-32`` layout, with sign-off's extraction
and the mean of the early and late arrivals, the HCLK register of the views
(``u_config.status_copy_q[17]``) lies within 2 ps of the mean arrival of its clock at
every corner. The TRC_CLK register (``u_ingest.words[17][7]``) arrives 4 ps before the
mean at ss and 2 ps before it at tt and ff, and the CORE_CLK register 2 ps before it at
ss, 3 ps before it at tt and 4 ps before it at ff. In shift the views name
``u_decoder.g_slice[3].target_q[2]``, which arrives 2 ps before the mean at ss, 15 ps
before it at tt and 16 ps before it at ff. Sign-off picks a different register at each
corner (for CORE_CLK ``u_image_cache.tag_line[1305]`` at ss,
``u_image_cache.tag_line[503]`` at tt and ``u_image_cache.tag_line[1200]`` at ff).

Checks
------

``make views`` ends with ``scripts/check_views.tcl``, and ``make check-views`` runs it
alone on a folder of views (``VIEW_DIR``). It fails when a view is missing or empty, and
when a model's clock-to-output at the smallest slew and load is not fastest at ff and
slowest at ss, output by output. On the signoff-32 layout every view is present and all
92 outputs with a clock-to-output arc are in that order:

.. code-block:: text

   views: ff clock-to-output 1.358 to 2.595 ns over 92 outputs
   views: tt clock-to-output 2.085 to 4.016 ns over 92 outputs
   views: ss clock-to-output 3.944 to 7.722 ns over 92 outputs
   views: 92 of 92 outputs are fastest at ff and slowest at ss
   views: PASS

The check was seen to fail on a scratch copy of the signoff-18 views with the LEF
emptied, the shift SDC removed and the ss model copied over the ff one:

.. code-block:: text

   views: MISS .../flamenco_trd.lef is empty
   views: MISS .../flamenco_trd.shift.sdc is missing
   views: MISS 92 outputs are not fastest at ff and slowest at ss (ff tt ss, ns): fill_ready
          (4.73266 2.48913 4.73266), ...
   views: FAIL, 3 misses

As a check of the views together, OpenSTA read the netlist, the ss SPEF and the functional
SDC of the views with the kit's ss cell library and the run-time SRAM view, and without
the sign-off procedure. OpenSTA also read the ss and ff models under a wrapper netlist
that holds the block as one cell, and the abstract was placed in a scratch chip and routed
to from the chip's edge. These checks were made on the views of ``signoff-18`` and have
not been repeated since, so no figure of theirs is given here. In ``signoff-32`` sign-off,
on its own extraction, gives setup +0.143 ns and hold +0.467 ns at ss in the functional
mode. The setup path runs between two decoder registers (``g_slice[0].slot_valid_q`` to
``tb_target_q[15]``), so it rests on no SRAM view. The hold figure is the removal check
of the ingest's ``read_open_q``, whose reset comes from the read side's synchronizer
(``u_ingest.u_read_reset``). The least hold slack of the run, +0.149 ns, is at ff in
shift, from ``scan_in[0]``. The
routing trial joined no supply and was not checked beyond the router's own DRC.

Trunk record
------------

``make trunk`` runs ``scripts/trunk_record.tcl`` once for each corner and mode, each in a
session with only that corner's library and parasitics. It follows the CORE_CLK network
from the clock mux through the trunk and the five regional gates by connection, and
measures every flop and SRAM clock pin on it with the constraints' derates. The
specification's limits are judged at ss in the functional mode. The other corners and the
shift mode, where SCAN_CLK drives the same network from ``scan_clk``, are recorded. The
record fails where a limit is missed, where a regional gate is not on the network, and
when no clock tree is built. On the final layout ``make signoff`` gives it the SPEF of
each corner from the views. Before routing it estimates the wires from placement.

On the layout of ``signoff-32`` (times in ns after the clock pin, common path removed
from the skew):

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 12 10 12 12 12

   * - Mode
     - Corner
     - Gate clock pins
     - Insertion
     - Skew
     - Gated share
     - Least enable slack
     - Result
   * - func
     - ss_100C_1v60
     - 1.259 to 1.677
     - 3.529
     - 0.553
     - 95.0%
     - 0.38
     - fails
   * - func
     - tt_025C_1v80
     - 0.672 to 0.912
     - 1.902
     - 0.301
     - 95.0%
     - 6.21
     - recorded
   * - func
     - ff_n40C_1v95
     - 0.441 to 0.601
     - 1.250
     - 0.209
     - 95.0%
     - 8.54
     - recorded
   * - shift
     - ss_100C_1v60
     - 2.326 to 2.857
     - 4.709
     - 0.553
     - 95.0%
     - 27.05
     - recorded
   * - shift
     - tt_025C_1v80
     - 1.261 to 1.563
     - 2.553
     - 0.301
     - 95.0%
     - 32.88
     - recorded
   * - shift
     - ff_n40C_1v95
     - 0.821 to 1.020
     - 1.669
     - 0.209
     - 95.0%
     - 35.21
     - recorded

The limits are 1.0 to 1.8 ns at the gates, 3.5 ns of insertion, 0.6 ns of skew and 90%
gated, with every enable meeting setup. 6,429 of the 6,764 CORE_CLK flops are behind a
gate, and the network also reaches the ten SRAM clock pins that are in use. The record
fails at ss in the functional mode, where the insertion is 0.029 ns over its limit (see
the README for the cause). At every corner the earliest sink is an SRAM clock pin
(``clk0``), image bank 7's at ss and tt and the record buffer's at ff, so the skew rests
on the SRAM's typical view and is an estimate. The latest sink is a flop
(``u_commit.redirect_addr[6]`` at ss, ``u_formatter.quiet_q[2]`` at tt and
``u_image_cache.tag_line[92]`` at ff), so the insertion rests on no SRAM view. In shift
the times count from ``scan_clk``, whose path to the clock mux output is 1.07 to 1.18 ns
longer at ss, and the gate window does not apply.

No region is clocked late. Every CORE_CLK sink, the SRAM clock pins included, is aimed at
one arrival (3.100 ns at the clock stage on this layout), except the decoder's, which aim
0.15 ns earlier, and register groups that stand far along the spine from the rest of
their region get a root and a branch of their own from their gate. On this layout there
are three such groups: one of the formatter (194 registers), one of the commit (30) and
one of the cache (2). Every gate's clock pin lies in its window, from the cache gate at
1.259 ns to the formatter gate at 1.677 ns. The decoder gate's enable has the least setup
slack, 0.38 ns at ss.

The record was seen to fail on bad inputs, each run at ss in the functional mode. The
scratch cases were made from the signoff-18 layout and have not been repeated:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - a scratch copy of the script with the gate window narrowed to 1.0 to 1.5 ns
     - FAIL, 6 misses, four gates among them
   * - a scratch database with ``u_gate_commit``'s clock pin taken off the trunk
     - FAIL, ``u_gate_commit.u_cell is not on the CORE_CLK network``
   * - that database, with a scratch copy of the script whose insertion and skew limits
       lie above the figures
     - FAIL, 1 miss (the gate). The same copy passes the unchanged layout.

Note that a gate taken off the network takes its flops with it. On that scratch database
the record counted 5,553 flops, not the 6,289 of the signoff-18 layout, and the gated
share read 94.0%, so the missing gate alone fails it.

Estimates and notes
-------------------

The SRAM macros come with a typical Liberty only, which the constraints derate by 10% at
every corner. Every figure that rests on it is an estimate:

- The timing models' arcs and the flat timing through the banks and the record buffer,
  at every corner. The worst setup path at tt and ff is one of them (bank 3's ``dout0``
  into the decoder's slice 3 ``target`` registers), while the worst at ss is not.
- The power of 102.6 mW on the workload at tt and the IR drop, which take every SRAM at
  4 mW.
- The SRAM clock pins' arrivals in the trunk record, whose loads come from that view, and
  with them the record's skew at every corner, where an SRAM clock pin is the earliest
  sink.

Each view also carries notes of its own:

- The models carry the block's own clock tree on each clock pin (``max_clock_tree_path``
  on ``core_clk`` is 2.92 ns at ss, 1.58 ns at tt and 1.04 ns at ff, at the smallest
  slew). A timer counts it only with propagated clocks. How far an arc falls with ideal
  clocks was measured on the signoff-18 models only and is not given for signoff-32.
- The timing models hold the functional mode only. The scan inputs have no arcs, and the
  scan outputs are held low by ``test_mode``. The shift mode is timed flat, from the
  netlist, the SPEF and the shift SDC.
- The layout tool leaves path exceptions with ``-through`` or ``-to`` out of the models,
  so the bounds of the crossings and of the reset ports are timed there as ordinary
  paths, and the models may be too tight on those ports.
- The SPEF files come from the layout tool's extraction with the kit's OpenRCX rules.
  Sign-off extracts the layout again with its own, and its figures are the ones in the
  README.
- The abstract obstructs every layer over the whole die, met5 included. The signal pins
  sit on the die edge, and the supply pins are short met5 pieces at the west and east
  edges, so nothing of the chip can be routed across the block.
- The netlist has no supply ports, and no fill, tap or decap cells. The GDS carries the
  block pins on the drawing datatype as well as on the pin datatype, so that a chip-level
  wire that ends on a pin is metal for DRC and LVS.
- The constraints use Tcl loops over ``all_registers`` for the crossings, so they need a
  timer that reads SDC as Tcl, as OpenSTA does.
