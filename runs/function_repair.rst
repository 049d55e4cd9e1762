Function repair: five faults at the ports
=========================================

Five faults of the RTL were found at the block's ports against the
specification and the interface specification, each seen at both levels.
All five were mended in the RTL, each with a check in the top-level bench
that fails on the RTL as it stood and passes after the mend, and both levels
were laid out again from the repaired RTL in one pass. The format of the
cases below is a small one: h_active 512, h_blank 112, four active lines,
set point 1,024 bytes unless given, islands and scrambling on, 12 Gbps
lanes.

Faults, causes and repairs
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
     - bench check, fault run
   * - A line with no video words showed the next line's video, and the next
       line went black (set point 2,560 bytes, the next line's record in the
       queue before the empty line's pixel 0).
     - The reads were bounded only by a record taken ahead. At pixel 0 the
       due record is taken and the next one is taken ahead a cycle later, so
       a read in between took the next line's first word, and the bound
       never held again. With islands in the empty line, their records kept
       the next line record from the queue head until they were staged,
       after the reads had started.
     - The bound also holds for a line record waiting at the queue head,
       and a line's reads start with its video preamble, five cycles before
       its first active pair. Islands of an active line start at least 28
       pairs before that, so by then the next line record is at the head.
     - pointer run, five lines without video (two with two islands);
       ``make repair_fault_empty_line``
   * - Wait holding the record of a short line ahead of a long vertical
       blanking stopped the output for good (held line of 96 bytes, 16
       blanking lines with six islands each).
     - Nothing gave up a held record. The records behind it filled the
       queue, the parser dropped every later line record and wrote no
       video, so the fill never reached the set point (design review row
       W2).
     - The packet queue flags a full queue on its pix side (rd_full), and
       Wait then discards the held record and goes on to the next active
       line record.
     - islands run, held short line; ``make repair_fault_wait_dead_end``
   * - An AXI request offered as cfg_rst_n fell was taken at the first
       cfg_clk edge of the reset and never answered.
     - The readies, bvalid, rvalid and cfg_irq came from registers with a
       synchronous reset, which clear only at the next cfg_clk edge.
     - Each of the six outputs is its register ANDed with the output of the
       cfg reset synchronizer, which falls with cfg_rst_n.
     - lock_loss run, AXI across cfg resets, and a monitor of the six
       outputs in every cfg reset; ``make repair_fault_axi_reset``
   * - The black pair sent in the cycle in which a link reset ends Run was not
       counted in UNDERRUN (266 where 268 was due, at each of twelve
       resets).
     - The underrun pulse was gated by the enable, which falls as soon as
       the link reset is seen, while that cycle's pair still leaves.
     - The pulse is no longer gated by the enable, so every black pair that
       leaves is counted.
     - resets run, twelve link resets in runs of black pairs;
       ``make repair_fault_reset_underrun``
   * - A super block that delivered no complete block was not seen by the
       parser, which spliced the line's video across it.
     - The corrector dropped the incomplete block by rewinding its write
       row and told the parser nothing. The parser resynchronized only when
       out_first came before group 499, which a super block that delivered
       nothing never causes, nor a loss of alignment in the first block.
     - The corrector holds a flag from any drop (a start group before 508
       groups, groups past 508, a loss of alignment, a reset) to the next
       super block and raises out_dropped with its out_first; the parser
       resynchronizes on it.
     - uncorrectable run, super blocks cut after 2 to 121 groups and
       deskew losses in the first block;
       ``make repair_fault_dropped_super_block``

The synthesis script now also excludes paths from the reset ports to the
outputs, because synthesis does not carry the case analysis of scan_mode
through the reset synchronizers' scan bypass and otherwise timed cfg_rst_n
against the AXI output budget, which relaxed the whole link clock (worst
slack -265 ps at synthesis, +1.1 ps with the exclusion). Sign-off times the
gated outputs from the synchronizer in func and from the ports in capture.

Each check was seen failing on the RTL as it stood, in the simulator:

.. code-block:: text

   BENCH FAIL at 65657.020 ns: line 5 sent without video, with 2 islands (serial 62): 0 of 256 pixels black, expected all
   BENCH FAIL at 62997.020 ns: output not back two frames (19609 ns) after the stream became clean: STATUS bit 5 0, ISLAND_DROP rose by 118, OVERFLOW by 30
   BENCH FAIL at 8979.030 ns: 0.010 ns after cfg_rst_n fell: awready 1 wready 1 arready 1 bvalid 0 rvalid 0 cfg_irq 0, expected all 0
   BENCH FAIL at 49575.020 ns: link reset 0 pix cycles into a run of black pairs: UNDERRUN rose by 12, expected 14 for 7 black pairs, 6 of them after the fall
   BENCH FAIL at 67077.020 ns: super block of 2 groups in line 3 (serial 92): expected 558 to 568 bytes of the line and then black, seen 756 bytes and 4 pixels black

These lines are those of ``make repair_faults``, which applies each repair
undone (``tests/faults``) to a copy of the repaired RTL. The pointer check
also failed on a repair that bounded the reads only from pixel 0, for the
two empty lines that carry islands. Each repair alone made its own check
pass and left the others failing.

The bench's model of the AXI master drove a transfer at the instant of a
cfg_clk edge when it was called 10 ps before one. The slave took it at that
edge and the model counted from the next, so the handshake run failed in the
simulator (46,069 errors from 153,543 ns) while it passed in Verilator. The
model now drives such a transfer 10 ps after the edge.

Layouts
-------

weywot_ftc is no longer release 2.0's layout with a metal-only change. Its
final stage is ``12_finish`` of the flow, as the derivative's is, with the
settings, floorplan, pins and spare groups of release 2.0 and no spare in
use. Release 2.0's rebuild, the metal-only stage and the frozen, mask and
DEF-change checks left the build, and run at commit 6c57090. On the RTL as
it stood, before the repairs, the new flow reached the finished layout with
setup +12.5 ps and hold +7.6 ps in the sign-off's timing group (9 of 9
checks passed, with crossings), which showed that the flow closes from
scratch. Both levels were then built from the repaired RTL in one pass each,
at the flow's pinned eight threads:

.. list-table::
   :header-rows: 1

   * - level and stage
     - setup, func SS (ps)
     - hold, every mode at FF (ps)
     - note
   * - weywot_ftc, synthesis
     - -0.13
     - -
     - ideal clocks, wires by fan-out
   * - weywot_ftc, route
     - +7.2 (+17.7 after the routed repair)
     - +3.2 in shift (+6.9 after it)
     - 3 gcell edges over the adjusted capacity, within free tracks; 0
       router markers
   * - weywot_ftc, sign-off
     - +15.1
     - +6.2
     - SIGNOFF PASS, 28 checks
   * - weywot_ftc_rf, route
     - +72.9 (+82.2 after the routed repair)
     - +7.6 in shift (+8.5 after it)
     - 10 gcell edges over the adjusted capacity, within free tracks; 0
       router markers
   * - weywot_ftc_rf, sign-off
     - +80.6
     - +10.0
     - SIGNOFF PASS, 28 checks

Figures against the released layouts (release run 3.0.2):

.. list-table::
   :header-rows: 1

   * - figure
     - weywot_ftc 2.1
     - weywot_ftc now
     - weywot_ftc_rf 3.0
     - weywot_ftc_rf now
   * - cells after synthesis
     - 53,969
     - 53,998
     - 29,272
     - 29,322
   * - setup (ps)
     - +6.6
     - +15.1
     - +65.6
     - +80.6
   * - hold (ps)
     - +6.6
     - +6.2
     - +8.9
     - +10.0
   * - power (mW)
     - 50.79
     - 50.47
     - 49.67
     - 49.68
   * - hold cells
     - 4.88%
     - 5.20%
     - 2.08%
     - 2.36%
   * - mutants, control
     - 29/30, 20/20
     - 29/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
   * - coverage, lines and branches
     - 99.18%, 98.21%
     - 99.19%, 98.22%
     - 99.2%, 98.2%
     - 99.19%, 98.22%
   * - DRC stock markers
     - 51,423
     - 51,238
     - 30,260
     - 31,308

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff_rf
SIGNOFF_FLAGS=--record`` ran one after the other in the project's build
folder, which began empty in this work. Both ended in ``SIGNOFF PASS`` with
28 checks (verdict lines in ``runs/signoff_full.txt``), and both renewed
their rows of ``runs/signoff.csv``. The bench's twelve runs took 32.3 s in
weywot_ftc's sign-off and 17.0 s in the derivative's, against the 40 s of
the design file.

Every own check of ``make signoff_rf`` passed. Of ``make signoff``'s, all
passed but ``check_mutant28_place``: the island_char survivor is now number
29 of the draw and lies at line 222 of the parser, since the repair moved
it seven lines and changed the draw around it::

   mutant_place: mutant 28 differs:

The reference row is now found by its change (``make mutant28_reference``),
the proof's patches name line 222, and ``mutant_place_fault`` moves the
row's own line. ``make check_mutant28_place mutant_place_fault
mutant28_proof`` then passed and failed as they should on weywot_ftc's list,
and the derivative's sign-off, whose list has the mutant at 29 as well, ran
them with its other own checks and passed.

The clock tree check's lane-lock window keeps 4 ps at its late edge for the
difference between its timer and sign-off. On the new layout its setup
figures for the four lane-lock outputs (20.6, 18.3, 17.7 and 17.9 ps) lie
2.1 to 2.6 ps above sign-off's (18.0, 16.2, 15.1 and 15.4 ps).

CI (``.ci/run``) passed from a fresh clone of 0ac360a with an empty
``HOME``, with no lock beside it (lock N/A), in 34 min 48 s. The sign-off's
bench check took 1,263 s of it and the mutant check ended at 1,473 s, against
18 minutes for the whole of CI at release 3.0.2, because the testbench with
the five new checks takes longer to build in Verilator and to run for each
mutant. CI is therefore over the 20 minutes that it aims at, and under its
limit of 180.

Not run: release runs from a fresh clone beside the lock, and a second
whole sign-off that compares the new record. Verilator's run of the bench
on the RTL as it stood, with the new checks, was built by neither sign-off;
the failing lines above are the simulator's.

Start latency of Wait
---------------------

The specification's bound of 11 pix cycles from the last start condition of
Wait to pixel 0 at tmds_data was measured before the repairs, with a copy of
the testbench that printed the timing generator's arm and go and the first
raster pixel at tmds_data, in the run test=islands (scratch copy, not kept):

.. code-block:: text

   PROBE start 1: arm edge 847, fetches 5, go after 6, raster pixel 0 after 7, tmds_data pixel 0 after 11 (pipeline 4), kind 4 at pixel 0

The same probe gave at most 7 cycles to the raster's pixel 0 in all twelve
runs, and 11 at tmds_data in rate6 and uncorrectable as well. The repairs
change neither the staging of the held line's first island nor the output
pipeline, and the probe was not run again on the repaired RTL.
