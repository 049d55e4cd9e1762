Weywot-FTC releases
===================

Weywot-FTC hands over the FRL-to-TMDS rate converter of the HDMI 2.1
splitter as one flat routed block in ASAP7, at two levels whose cell is
``weywot_ftc``: weywot_ftc itself, with nine register-file macros, and from
release 3.0 the smaller derivative weywot_ftc_rf, with eleven. It takes four
12 Gbps FRL lanes on a 1.0 GHz link clock and sends 4K60 8-bit video as
three TMDS lanes on the pixel clock of an external PLL. Ports, registers and
the rules for the top are given in the interface specification (Weywot-FTC
interface), whose section Integration is written for the chip team. The two
levels' views describe different outlines under one cell name and cannot
stand in one library (interface specification, Hand-off views).

Release 3.0.1
-------------

Release 3.0.1 is commit 90180c5. It changes no RTL, constraint, flow
setting or layout, so both levels hand over the layouts and views of their
releases: weywot_ftc release 2.1's (final DEF MD5
6d894654b83566d19ed86357a115b0cb) and weywot_ftc_rf release 3.0's
(4405d60817167dc3c3e526182bb6564f), with every figure of the table below.

- The derivative's die is bounded at its frozen outline, 17,497 um2 for
  162.00 by 108.00 um (17,496 um2), in place of 18,500 um2, so that an
  added row or site column fails. The limits file's MD5 was
  475492499b468218c4441ab8167a7a25 at release 3.0 and is
  d16efd728d3e1ff2ffea891ff66eeae3; nothing else in it changed.
- The size check's cell setting stays twice each level's estimate, 59,000
  and 100,000. The check fails above 1.5 times the setting, 88,500 and
  150,000 cells; the setting is not a ceiling.
- The derivative's two survivor mutants have proofs that its sign-off
  target runs: mutant 19, the lower block-buffer register file's
  write-clock gate enable held at 1, changes no output of the register-file
  wrapper with both clocks free, and a control with the enable held at 0 is
  reported as not equivalent; mutant 28 is weywot_ftc's mutant 28, and its
  proof is run. That proof had been stale since release 1.1: its pix-side
  miter left the video mute input undriven, and it failed when run again.
  It was repaired and passes (record Survivor mutants).
- Earlier releases are reproduced from this checkout by their final DEF
  digests, release 3.0's by the new ``make check_release30``. An earlier
  commit signs off only against the locked files of its own time (README,
  Earlier releases).

Both release runs were made on one fresh clone of 90180c5 beside the lock
folder, with an empty build folder and an empty ``HOME`` (record Sign-off
from a clean checkout, Release 3.0.1): ``make signoff_rf
SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS`` with 29 checks, record
16 of 16, release 3.0's final DEF and every own check passing, the survivor
proofs among them (exit status 0, 33 minutes); ``make signoff
SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS`` with 31 checks, record
16 of 16, releases 1.0 and 2.0 rebuilt to their digests, release 2.1's
final DEF and every own check passing (exit status 0, 35 minutes). CI
passed from a fresh clone of 90180c5 in 18 minutes.

Open: the sign-off's mutant check still counts the derivative's mutants 19
and 28 as survivors, as its own proofs of them stay undecided; the
project's proofs are made on the register-file wrapper and on the parser
and pix side, not on the whole block. Every other open item of release 3.0
is carried over (README, open items).

Release 3.0
-----------

Release 3.0 is the first release of the derivative weywot_ftc_rf. Its block
buffer, 240 rows of 64 bits in the corrector, is held in two
fakeregfile_128x64 register files in place of 15,360 flip-flops, which
halves the block (specification, Derivative weywot_ftc_rf). Function,
ports, pins and their order, clocks, modes, registers and budgets are those
of weywot_ftc, and both levels pass the same locked testbench. The read
latency of the block buffer stays two cycles, and an enabled read never
meets a write of the same row, with a margin of 5 rows.

.. list-table::
   :header-rows: 1

   * - figure
     - weywot_ftc (release 2.1)
     - weywot_ftc_rf (release 3.0)
   * - die
     - 214.65 x 143.10 um, 30,716 um2
     - 162.00 x 108.00 um, 17,496 um2
   * - cells after synthesis, flip-flops
     - 53,969, 23,022
     - 29,272, 6,635
   * - standard-cell and macro area
     - 13,336 and 2,481 um2
     - 5,100 and 3,043 um2
   * - power at the workload
     - 50.79 mW
     - 49.67 mW
   * - worst setup and hold
     - +6.6 and +6.6 ps
     - +65.6 and +8.9 ps
   * - hold cells
     - 4.88%
     - 2.08%
   * - west and east pin pitch
     - 2.16 and 1.44 um
     - 1.872 and 1.152 um

``runs/level_table.rst`` gives every figure of both levels, with the runs
that made them, and the README the derivative's targets. Release 3.0 is
commit 2a451bc.

The release runs were made on one fresh clone of 2a451bc beside the lock
folder, with an empty build folder and an empty ``HOME`` (record Sign-off
from a clean checkout, Release 3.0). ``make signoff_rf
SIGNOFF_FLAGS=--release`` built the derivative from synthesis to its views
and ended in ``SIGNOFF PASS`` with 29 checks under the release bars, the
lock and all 16 items of the record among them, and every own check passed
(exit status 0, 34 minutes). Its final DEF is that of the freeze build. In
the same checkout, weywot_ftc's parts were built beside the derivative's
sign-off (``make synth release10 release20 gds views``: releases 1.0 and
2.0 rebuilt to their digests, the metal-only change, GDS and views), and
``make signoff SIGNOFF_FLAGS=--release`` then found them up to date, gave
release 2.1's final DEF (MD5 6d894654b83566d19ed86357a115b0cb), and ended
in ``SIGNOFF PASS`` with 31 checks, its equivalence check proving release
2.1's patched netlist equal to this checkout's RTL, and every own check
passed (exit status 0, 42 minutes).

weywot_ftc stays at release 2.1: this checkout builds it to release 2.1's
final DEF (``make check_release21``), and ``make signoff`` signs it off as
before. Its flip-flop block buffer gained the unused read enable, which the
equivalence check of its whole sign-off proves harmless. The derivative is
built with ``make signoff_rf`` or ``make LEVEL=weywot_ftc_rf`` and any
target.

Release 2.1
-----------

Release 2.1 adds the PLL lock-loss interrupt. pll_lock is synchronized into
cfg_clk as well, read directly as STATUS bit 10, and its fall sets
IRQ_STATUS bit 11, which IRQ_ENABLE bit 11 puts onto cfg_irq (interface
specification, PLL lock). Firmware so learns of a loss of lock within four
cfg_clk periods whether or not pix_clk, the PLL's own clock, still runs. A
low time of 4 ns or more is always recorded. Ports, pins and every other
register are those of release 2.0.

The change is metal alone on release 2.0's routed and filled layout, rebuilt
from c576678 with its released final DEF (record Release 2.1 metal-only
change). 19 spare cells of release 2.0 are used: five SDFHx1 flip-flops (the
two synchronizer stages, the previous value, IRQ_STATUS bit 11 and
IRQ_ENABLE bit 11) and fourteen gates, from groups 39, 40, 48, 49 and 50
(specification, Spare cells; ``doc/spare_cells.rst`` marks each spare used
or free). No cell was added, removed, moved or resized, fillers included.
The new flip-flops are on cfg_clk leaves and on the cfg scan chain, which
holds 672 registers (``doc/scan_chains.rst``).

.. list-table::
   :header-rows: 1

   * - masks against release 2.0
     - layers
   * - changed
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   * - unchanged
     - every front-end layer, V0 and M1 (whose shapes differ in form only,
       with the same geometry), V7, M8, V8 and M9

Release 2.1 is commit 1c0b0d8. 54 nets carry new wires: 19 new, 31 whose
pins changed and 4 neighbours that the router moved, none of them a clock
trunk. Timing, power and the other figures of release 2.0 hold (README,
target table).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 1c0b0d8 with the lock beside it, rebuilt releases 1.0 and 2.0
from their commits to their released digests, ran the metal-only change and
ended in ``SIGNOFF PASS`` with 31 checks passed under the release bars, all
16 items of the record within their bars, and every own check passed, the
mask comparison among them (exit status 0, 48 minutes; record Sign-off from a
clean checkout, Release 2.1).

Release 2.0 stays buildable from its commit: ``make release20`` in this
checkout rebuilds it in ``build/release20`` and checks its final DEF against
the released digest, and ``make signoff`` in a clean checkout of c576678
signs it off. Releases 1.1 and 1.0 build from theirs as below.

Release 2.0
-----------

Release 2.0 is commit c576678. It gates the clocks of the nine register
files, each wclk and rclk through a clock gate of its own that the cycle's
write or read enable opens, with scan_en as test enable (specification,
Register-file clocks). Function, ports and registers are those of release
1.1, and the locked testbench's twelve runs pass unchanged. Power at the
workload falls from 81.60 to 50.79 mW, against the specification's 60.0 mW
(record Power by group, release 1.1 and release 2.0):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.1
     - release 2.0
   * - register files, 27.00 of it the fixed 3 mW each
     - 59.57
     - 28.71
   * - clock tree
     - 4.16
     - 4.30
   * - registers
     - 12.54
     - 12.55
   * - combinational logic
     - 5.33
     - 5.23
   * - total
     - 81.60
     - 50.79

The saving is as the kit's typical register-file view prices a clock edge.
A real register file that gates its own clock by its enables would save
less, and every register-file figure is an estimate. The project's estimate
for the 4K60 raster, scaled from the instance table, is 51.4 mW.

The base layers are new: the flow ran again from the floorplan (record
Release 2.0 layout). Outline, pins, pin order and shapes, macro places and
power grid are those of releases 1.0 and 1.1, so the block drops into the
splitter top where they stood. The sign-off keeps ports, pins, pin order
and outline against release 1.0's final DEF, and the LEF view's pins equal
release 1.0's. In the layout:

* placement and clock trees are new; the tree stage hangs each register-file
  gate one buffer level above its nearest register leaf, sizes it to an
  ICGx2, and drives each macro clock pin alone from a BUFx12f beside it,
  which brings the pins inside their domains' register spread;
* the scan clock trunk meets where the longest way from the scan_clk pin is
  shortest, which took scan_clk's insertion at SS from 359.3 to 342.0 ps;
* 561 spare cells in 51 groups of NAND2, NOR2, AND2, OR2, two inverters,
  BUFx2, AOI22, OAI22, AO22 (as multiplexer) and SDFHx1, each group tied
  low by its own TIELOx1, lie on a 7 by 6 grid with three more groups at
  each of the parser, the timing generator and the register file
  (specification, Spare cells; ``doc/spare_cells.rst``);
* the timing views are written with the inputs of a gate that carry one
  signal timed one by one, as the sign-off timer does.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of c576678 with the lock beside it, ended in ``SIGNOFF PASS`` with
30 checks passed under the release bars, all 16 items of the record within
their bars, and every own check passed (exit status 0, 38 minutes; record
Sign-off from a clean checkout, Release 2.0). Its 30 checks include the lock
comparison; release 1.1's release run had no lock beside it and counted 29.

Release 1.1 and 1.0 stay buildable from their commits. In a clean checkout
of c89e769, ``make signoff`` rebuilds release 1.0 from its commit, runs the
video mute ECO and signs release 1.1 off; in a clean checkout of e814921 it
rebuilds and signs off release 1.0. In a checkout of release 2.0, ``make
release10`` rebuilds release 1.0's layout and views in ``build/release10``
and checks its final DEF against the released digest.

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

From a clean checkout, ``make signoff`` synthesizes the RTL, rebuilds
release 1.0 as the reference of the frozen pins and outline, runs the flow
and the GDS merge, writes the views, runs the whole sign-off and then the own
checks, among them ``make check_views``. In a build folder that already
holds the routed database, ``make views`` writes the views alone and ``make
check_views`` reads every view but the GDS back and compares it with the
final DEF. Stages follow the content of their sources, so only what changed
is built again.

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

Release 2.0 is a new layout, and its whole sign-off with ``--record`` ran
the deck on 66 of the 330 windows and found 51,400 markers in the same 16
rules, with no marker in a judged rule: V7.M8.AUX.2 18,128, V4.M5.AUX.2
8,603, M1.S.2 6,016, LIG.S.4-5 5,960, V5.M6.AUX.2 4,855, V2.M3.AUX.2 3,730,
V6.M7.AUX.2 2,699, M4.S.5 830, LIG.LISD.S.7 244, M5.S.5 161, V0.S.1 101,
V1.S.4 22, M4.S.3 22, GATE.S.1 11, LIG.SDT.S.8 10 and M4.S.4 8.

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
     - setup +6.6 ps at frl_lane_lock[1] (func, SS), hold +6.6 ps on scan
       paths of the block buffer and +6.9 ps at a register-file write pin
       (FF), in releases 2.0 and 2.1
     - Timing margins of the signed-off layout
   * - power counted by the typical view
     - the saving of the register-file gates is as the kit's typical view
       prices a clock edge; a register file that gates its own clock would
       save less
     - Power by group, release 1.1 and release 2.0
   * - typical-only register-file view
     - timing through the register files, and the power and static drop
       that take their typical power, are estimates at every corner
     - Power grid and register-file abstracts
   * - own register-file abstracts
     - the pins and obstructions of the real macros must be checked against
       the project's copies of the kit's fake macros
     - Power grid and register-file abstracts
   * - mutant 28
     - counts as a survivor in the sign-off's score (29 of 30), because the
       sign-off's own proof stays undecided; a proof under
       ``tests/mutants`` shows that it changes no output. Mutant 21 of
       release 2.0's draw is caught by the capture-mode part of lock_loss
       in release 2.1
     - Survivor mutants, Tests
   * - DRC coverage
     - the deck ran on 66 of the die's 330 windows, and 51,400 markers in
       16 rules that stock blocks break too are not judged; no run has
       covered every window
     - DRC (above)
   * - lane-lock window check
     - the clock tree check's timer clocks the lane-lock registers 3.2 to
       3.3 ps earlier than sign-off; the check keeps 4 ps at the late edge,
       which a larger difference on another layout would exceed
     - Timing margins of the signed-off layout
   * - mute copy reset
     - a lost reset of the timing generator's mute copy is caught by no
       run; a proof shows that it changes no output
       (``tests/mutants/mute_reset.sh``)
     - Tests
   * - new scan hops without hold buffers
     - only two cfg hops of release 2.0 carry hold buffers; the
       synchronizer stages and IRQ_ENABLE bit 11 entered plain hops on
       their neighbours' leaves (hold +29.1 ps at FF at worst), with a
       spare buffer or inverter pair named in reserve for each
     - Release 2.1 metal-only change
   * - lock-loss latency in silicon
     - the bench and gate-level simulation see the bit and cfg_irq at the
       third cfg_clk edge; the fourth edge that a metastable first stage
       can take is stated but not simulated, and a lost cfg reset of the
       new synchronizer would be seen by no run
     - Tests
   * - twelve bench runs
     - the sign-off takes twelve runs at most, so the pacing checks run
       inside the steering run to make room for lock_loss
     - Tests
   * - register files in the GDS
     - the merge leaves the register files as empty cells, as in every
       release, because their LEF views are found relative to the DEF's
       folder; the mask comparison judges merged geometry and lists, but
       does not judge, layers from V1 up
     - Release 2.1 metal-only change
   * - view check margin
     - the timing views are compared with the block without driving cells,
       as they were written; with a driver on both, one AXI input differed
       by 20.4 ps at FF in release 1.0
     - interface specification, Hand-off views

The test-mode hold of the lane-lock outputs depends on where the link
tree's mean falls, so any change to the link tree must time them again
(record FRL lane-lock outputs in shift and capture).
