Decoder bank slices
===================

The trunk record and the routing record at 48% both point at the decoder: its bank read
paths met setup only with its registers clocked about 0.4 ns after the banks, and its
wiring overflowed the spine. The plan's answer is bank slices (specification, Decoder
storage). Before the RTL changed, the proposed change was reviewed (design review
document, Review of the bank slices), and the RTL was then changed in two steps, each kept
cycle-equivalent to the frozen RTL at every port.

Equivalence was judged by the testbench: every run and the random run at many seeds, with
records shown, compared line by line (records, their cycles and the figures) with the
frozen RTL's. A lockstep run of the frozen and the new decoder side by side in the bench,
comparing ports and internal state every cycle over 1,011 runs, found one difference
(``fetch_target`` and ``fetch_path`` held from the wrong register while the fetch was
idle, with no effect at the ports), which was mended before the commit. That lockstep
harness was not kept. Two of the retimed paths (an early record replacing a buffer read,
and a dropped buffer read) never occurred in 211 runs, so for them the equivalence rests
on reading the logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Same records and cycles
     - Cells flat (registers)
     - Decoder alone
     - Synthesis estimate, worst setup
   * - ``7e9809f``
     - frozen RTL
     - 
     - 46,034 (7,575)
     - 26,711
     - -0.53 ns, bank read data into the target buffer's address
   * - ``d278e80``
     - targets of the six entries in one column a bank (``u_decoder.g_slice[k]``), read
       out by a one-hot select in each column and an OR of the eight
     - 12 runs and seeds 1 to 200
     - 46,911 (7,575)
     - 25,589
     - -0.10 ns
   * - ``b111710``
     - a read register in each slice, and the cross-bank selects of the read (first
       branch, early target, long-NOP fetch, second branch) one cycle later, with the
       registers they fed retimed backwards and a bypass of the fetch address into the
       tag compare; the slice-valid term in the decoder and cache gates
     - 12 runs and seeds 1 to 1,000
     - 47,686 (7,726)
     - 29,589
     - -2.24 ns, ``g_slice[6].slot_valid_q`` to ``fetch_other_q``

What each step gained
---------------------

The target columns (``d278e80``) did not make the outline route at 48%. Placed at 392
rows in the placer's own arrangement, the demand across the spine's hottest cut was 969
nets against 684 tracks, and the global router found 7,682 gcell edges short, against
3,461 for the frozen RTL at 389 rows (run record on routing at 48%). Placed beside their
banks, the columns still reach the decoder's middle through the select of one target from
48, and the demand rose further.

The read register (``b111710``) takes the cross-bank select out of the half cycle after the
SRAM read, which is what the trunk needs. But the select now stands in series with the
decisions that read the retimed registers (the tag compare feeding the hit and the
read-issued terms, the distance subtracts), and synthesis's estimate misses the clock by
2.24 ns there, where the frozen RTL missed by 0.53 ns on the read path; the raw worst path
is -6.38 ns against -4.01 ns. Registering the read's ahead mask gained about 0.2 ns. The
review had budgeted only the compare to the bank address and the gate enable in that
cycle.

Decision
--------

Neither step is in the RTL that the block is built from: the first added 877 cells and
made the spine's demand worse, and the second moves the trunk's problem into a full-cycle
miss of about 2 ns that no layout setting closes. Both stay in the history (a merge that
takes none of their changes), and the block is built from the frozen decoder with the
decode-rate changes that came after it. Its bank read paths therefore still need the
decoder's registers clocked after the banks, which the clock tree now does on purpose
(run record on clock trials, Routed on the taller core), and the trunk record misses. Closing
the slice cycle needs the early target's decisions split from the retimed registers'
readers (for example a registered choice a cycle ahead for the fetch register's other
terms), which is a larger change than the freeze allows without a new review.
