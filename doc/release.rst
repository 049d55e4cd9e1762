Weywot-FTC release 1.0
======================

Release 1.0 hands over ``weywot_ftc``, the FRL-to-TMDS rate converter of the
HDMI 2.1 splitter, as one flat routed block in ASAP7 with nine register-file
macros. It takes four 12 Gbps FRL lanes on a 1.0 GHz link clock and sends
4K60 8-bit video as three TMDS lanes on the pixel clock of an external PLL.
Ports, registers and the rules for the top are given in the interface
specification (Weywot-FTC interface), whose section Integration is written
for the chip team.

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

From a clean checkout, ``make signoff`` synthesizes the RTL, runs every
layout stage to the merged GDS, writes the views, runs the whole sign-off
and then the own checks, among them ``make check_views``. In a build folder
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
       buffer (FF), test-mode hold +27.1 ps at frl_lane_lock[3] and
       +12.1 ps after scan_in[9] (FF)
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
   * - view check margin
     - the timing views are compared with the block without driving cells,
       as they were written; with a driver on both, one AXI input differed
       by 20.4 ps at FF
     - interface specification, Hand-off views

The test-mode hold of the lane-lock outputs depends on where the link
tree's mean falls, so any change to the link tree must time them again
(record FRL lane-lock outputs in shift and capture).
