Weywot-FTC releases
===================

Weywot-FTC hands over ``weywot_ftc``, the FRL-to-TMDS rate converter of the
HDMI 2.1 splitter, as one flat routed block in ASAP7 with nine register-file
macros. It takes four 12 Gbps FRL lanes on a 1.0 GHz link clock and sends
4K60 8-bit video as three TMDS lanes on the pixel clock of an external PLL.
Ports, registers and the rules for the top are given in the interface
specification (Weywot-FTC interface), whose section Integration is written
for the chip team.

Release 1.1
-----------

Release 1.1 is commit 891cbdc. It adds the video mute to release 1.0.
CONTROL bit 4 (mute_en) blanks the active video of every line that starts
while it is set, on all three channels, while the raster, syncs, preambles,
guard bands, islands and scrambling go on as unmuted, and STATUS bit 9
(muted) shows the state that the raster applies (specification, Timing
generator). No port changed. The change was made as a functional ECO on
the routed database of release 1.0 (record Video mute ECO on release 1.0).

``make signoff`` rebuilds release 1.0 from its commit (``make release10``,
which fails unless the final DEF matches the released one byte for byte),
resynthesizes the RTL of release 1.1 as the equivalence check's reference,
patches the routed database (``make mute``) and signs the result off. The
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
891cbdc, ended in ``SIGNOFF PASS`` with 29 checks passed under the
release bars, the record within 2% in all 16 figures, and every own check passed (exit status
0, 86 minutes; record Sign-off from a clean checkout, Release 1.1).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
   * - cells added
     - 27: six scan flip-flops, 14 copies of their templates' next-state
       gates, one AND2 on the black-pair select, two gates for each of read
       data bits 4 and 9, one hold and one slew buffer
   * - cells removed, resized, moved
     - none (1,418 fillers taken out around the patch, 1,278 laid again)
   * - nets rerouted
     - 88: 27 new, 40 of release 1.0 whose pins changed, and 21
       neighbours whose wires the router moved
   * - kept by the frozen comparison
     - ports, pins, pin order, outline, placement and clock tree, with the
       six new flip-flops listed as new tree sinks
   * - LEF view
     - pins equal to release 1.0's (290 pins, 351 port shapes)
   * - equivalence
     - the patched netlist proved against the resynthesized RTL

Every target of release 1.0 still holds on the ECO layout, with the
figures of the README's table. The worst setup and hold slacks are those of
release 1.0, and the only listed endpoints that moved by more than 2 ps
are test-mode setup paths with about 5.9 ns to spare (record Timing margins
of the signed-off layout, Release 1.1 against release 1.0).

Release 1.0 stays buildable from its commit. In a clean checkout of
e814921, ``make signoff`` rebuilds and signs off release 1.0 as its release
run did. In a checkout of release 1.1, ``make release10`` rebuilds release
1.0's layout and views in ``build/release10`` from that commit's own files.

Release 1.0
-----------

Release 1.0 is commit e814921. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` on the build of a clean checkout, ended in
``SIGNOFF PASS`` with 28 checks passed, and every own check passed (exit
status 0, 60 minutes; record Sign-off from a clean checkout, Release 1.0).

Views
-----

``make views`` writes the views of the final routed database into
``build/views``. The interface specification (Integration, Hand-off views)
gives how each is made and what it leaves out.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``weywot_ftc.gds``
   * - abstract
     - ``weywot_ftc.lef``
   * - timing at SS, TT and FF
     - ``weywot_ftc_ss.lib``, ``weywot_ftc_tt.lib``, ``weywot_ftc_ff.lib``
   * - netlist
     - ``weywot_ftc.v``
   * - parasitics
     - ``weywot_ftc.spef``
   * - constraints of func, shift and capture
     - ``weywot_ftc_func.sdc``, ``weywot_ftc_shift.sdc``,
       ``weywot_ftc_capture.sdc``

Rebuilding the views
--------------------

From a clean checkout, ``make signoff`` rebuilds release 1.0, synthesizes
the RTL, runs the ECO and the GDS merge, writes the views, runs the whole
sign-off and then the own checks, among them ``make check_views``. In a build folder
that already holds the routed database, ``make views`` writes the views
alone and ``make check_views`` reads every view but the GDS back and
compares it with the final DEF. Stages follow the content of their sources,
so only what changed is built again.

DRC
---

The release run of release 1.0 (``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout at e814921) ran the ASAP7 platform's KLayout deck of 258
rules on 66 of the die's 330 windows of 10 um. On a die of this size the
sign-off checks a fifth of the windows and draws them itself, so 264
windows were not run through the deck. In the windows that were run, no
rule that the sign-off judges has a marker. The 53,392 markers of the run
lie in 16 rules that stock ASAP7 blocks break too, which the sign-off
counts as ``drc_stock_markers`` and does not judge. The counts by rule are those of
the run's ``drc/violations.txt``, whose total and number of rules match the
notes of its ``report.json``.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V7.M8.AUX.2
     - 18,639
   * - V4.M5.AUX.2
     - 8,715
   * - M1.S.2
     - 6,032
   * - LIG.S.4-5
     - 5,985
   * - V5.M6.AUX.2
     - 5,762
   * - V2.M3.AUX.2
     - 3,766
   * - V6.M7.AUX.2
     - 2,894
   * - M4.S.5
     - 989
   * - LIG.LISD.S.7
     - 208
   * - M5.S.5
     - 208
   * - V0.S.1
     - 114
   * - M4.S.3
     - 24
   * - GATE.S.1
     - 22
   * - V1.S.4
     - 17
   * - M4.S.4
     - 10
   * - LIG.SDT.S.8
     - 7

The release run of release 1.1 (clean checkout of 891cbdc) ran the deck on
66 of the 330 windows again and found 53,392 markers in the same 16 rules,
with no marker in a judged rule. Its counts by rule are those above but for
LIG.S.4-5 (5,986, one more) and V5.M6.AUX.2 (5,761, one fewer), and a few
of its markers lie at other places than in release 1.0's run.

The five via-array rules (AUX.2) hold 39,776 of the markers, the M1, LIG,
GATE, V0 and V1 rules 12,385 and the M4 and M5 spacing rules 1,231.

Tools
-----

.. list-table::
   :header-rows: 1

   * - tool
     - used for
     - version
   * - ``signoff``
     - the sign-off command, configured in ``signoff/``
     - 1.6d
   * - OpenROAD
     - view read-backs, layout checks and pictures
     - 26Q2
   * - Verilator
     - testbench and gate-level runs of the sign-off command
     - 5.046
   * - KLayout
     - GDS merge
     - 0.30.8
   * - ASAP7 platform of OpenROAD-flow-scripts
     - cell libraries, LEF, RC rules and the register files' views, in
       ``$FLOW_HOME``
     -

The tools that run synthesis, layout, simulation and equivalence are named
only in ``tools/``, whose README gives their versions and the step that
each runs.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - effect
     - recorded in
   * - thin timing margins
     - setup +5.9 ps at frl_lane_lock[0] and +14.7 ps after
       frl_rx_data[27] (func, SS), hold +5.9 ps on scan paths of the block
       buffer (FF), test-mode hold +26.5 ps at frl_lane_lock[3] and
       +12.6 ps after scan_in[9] (FF), in release 1.1
     - Timing margins of the signed-off layout
   * - typical-only register-file view
     - timing through the register files, and the power and static drop
       that take their typical power, are estimates at every corner
     - Power grid and register-file abstracts
   * - own register-file abstracts
     - the pins and obstructions of the real macros must be checked against
       the project's copies of the kit's fake macros
     - Power grid and register-file abstracts
   * - mutant 28
     - counts as a survivor in the sign-off's score (29 of 30), because
       the sign-off's own proof of it stays undecided; the project's proof
       shows that it changes no output
     - Survivors 9 and 28
   * - DRC coverage
     - the deck ran on 66 of the die's 330 windows, and 53,392 markers in
       16 rules that stock blocks break too are not judged; no run has
       covered every window
     - DRC (above)
   * - neighbour nets rerouted by the ECO
     - the router moved wires of 21 nets whose pins did not change, one of
       them a cfg_clk trunk net; every slack of release 1.0's worst
       endpoints held
     - Video mute ECO on release 1.0
   * - lane-0 output stage
     - not resized in the ECO; about 7 ps of setup left unused at
       frl_lane_lock[0]
     - Timing margins of the signed-off layout
   * - mute bench gaps
     - a lost reset of the mute copy is caught by no run; a muted late
       line's UNDERRUN is checked against SKIPPED only; a missing line
       record while muted is not run apart from a mismatched one
     - Tests, Mute run
   * - equivalence of the ECO netlist
     - proved by the sign-off alone; the project's own equivalence run had
       no answer after 36 minutes
     - Video mute ECO on release 1.0
   * - view check margin
     - the timing views are compared with the block without driving cells,
       as they were written; with a driver on both, one AXI input differed
       by 20.4 ps at FF
     - interface specification, Hand-off views

The test-mode hold of the lane-lock outputs depends on where the link
tree's mean falls, so any change to the link tree must time them again
(record FRL lane-lock outputs in shift and capture).
