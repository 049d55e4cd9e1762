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

Since release 3.0.2
-------------------

Five function faults of the released RTL are repaired at both levels, and
both are laid out anew from the repaired RTL. No release has been made of
this state. The behaviour that changes at the ports:

- A line whose video words are missing goes out black and counts in
  UNDERRUN when the next line's record is held or at the queue head before
  the reads reach its first word, and the next line is shown whole. A
  line's reads start with its video preamble, after its islands. Before, the
  missing line could show the next line's video and the next line go black.
- Wait gives up its held record once the packet queue is full and goes on
  to the next active line record, so the output comes back once the stream
  is clean. Before, a held short line ahead of a long vertical blanking
  stopped the output until a reset.
- The AXI readies, responses and cfg_irq are 0 from the assertion of
  cfg_rst_n. Before, a transfer offered as the reset fell could be taken at
  its first cfg_clk edge and never answered.
- The black pair that leaves in the cycle in which a link reset is seen
  counts in UNDERRUN.
- A super block that delivers no complete block, or loses its alignment in
  its first block, makes the parser resynchronize, so the rest of the line
  goes out black. Before, the parser spliced the line's video across it.

weywot_ftc keeps release 1.0's outline and pins (``make check_outline``,
``make check_lef_pins``), and the derivative its outline. Every other view
is new. The final DEF digests of this checkout's builds are d4f2536828b20d1d0787c7063fc54c92
(weywot_ftc) and 47564fc7b3ac28a730952a935ab2cd1f (weywot_ftc_rf), from the whole sign-offs with
``--record`` of record Function repair, both ``SIGNOFF PASS``.

Release 3.0.2
-------------

Release 3.0.2 changes no RTL, constraint, flow setting or layout, so both
levels keep their released final DEFs, weywot_ftc release 2.1's
(6d894654b83566d19ed86357a115b0cb) and weywot_ftc_rf release 3.0's
(4405d60817167dc3c3e526182bb6564f), and every figure of release 3.0.1
stands. The locked limits are unchanged (MD5
d16efd728d3e1ff2ffea891ff66eeae3). The release closes three findings of a
reading of release 3.0.1's documents and scripts. They are not design
findings, so the design review table is unchanged.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - fix
     - covered by
   * - R1, the README
     - The README had 666 lines, and its release narratives (3.0.1 from line
       56, 3.0 from line 127, 2.1 from line 272) came before its first
       targets table. Its own checks were listed in two long paragraphs of
       running text.
     - The README is the hand-off page, with the design, one picture, one
       targets table of both levels, the status and the own checks in a
       table with their fault targets. The release narratives and the
       section Earlier releases moved to this page, and each open item
       stands in full in section Known limits.
     - the README and this page, read beside the README of release 3.0.1
   * - R2, the tool notes
     - The survivor and mute proofs run on Yosys and ABC, but the tool notes
       listed neither the step nor the tools' versions, and the pictures'
       ImageMagick was missing.
     - The tool notes list Yosys, ABC and ImageMagick with their versions,
       a step row for the proofs with their scripts and make targets, and
       the reason the proofs use the open tools. The equivalence tool
       proves a netlist equal to its RTL, not one RTL copy against another
       over a sequence of cycles.
     - the tool notes (Versions, Steps)
   * - R3, the mute proof
     - ``tests/mutants/mute_reset.sh`` had no guard against a signal left
       undriven inside a miter copy, the fault that had left mutant 28's
       proof stale, and it ran only by hand, as did its two fault patches.
     - The script stops on a signal left undriven inside a copy and on a
       port of a copy that the miter leaves unconnected, with the exit
       convention of the other proofs (0 proved, 1 not equivalent, 2
       anything else). ``make signoff`` and ``make signoff_rf`` run
       ``mute_reset_proof`` and its faults ``mute_reset_status_fault``
       (frame 11), ``mute_reset_midline_fault`` (frame 15),
       ``mute_reset_undriven_fault`` and ``mute_reset_port_fault``.
     - record Survivor mutants, section Mute proof guarded and run by
       make, and both release runs of this release

Release 3.0.2 is commit 6c57090, and its records are in the commit that
follows it. Both release runs were made on one fresh clone of 6c57090
beside the lock folder, with an empty build folder and an empty ``HOME``
(record Sign-off from a clean checkout, Release 3.0.2). ``make signoff_rf
SIGNOFF_FLAGS=--release`` ended in ``SIGNOFF PASS`` with 29 checks under
the release bars, the lock (3 of 3) and all 16 items of the record among
them. It gave release 3.0's final DEF, and every own check passed, the
survivor proofs and the mute proof with its four faults among them (exit
status 0 after 32 minutes). Beside it, ``make synth release10 release20 gds
views`` built weywot_ftc's parts with releases 1.0 and 2.0 rebuilt to their
digests. ``make signoff SIGNOFF_FLAGS=--release`` then gave release 2.1's
final DEF and ended in ``SIGNOFF PASS`` with 31 checks and record 16 of 16,
and every own check passed, the mute proof and its faults among them (exit
status 0 after 37 minutes). The figures equal those of release 3.0.1. CI
(``.ci/run``) passed from a fresh clone of 6c57090 with an empty ``HOME`` in
18 minutes.

Release 3.0.1
-------------

Release 3.0.1 is commit 90180c5, and its records and release notes are in
the commits that follow it. It changes no RTL, constraint, flow setting or
layout, so both levels hand over the layouts and views of their releases:
weywot_ftc release 2.1's (final DEF MD5 6d894654b83566d19ed86357a115b0cb)
and weywot_ftc_rf release 3.0's (4405d60817167dc3c3e526182bb6564f). Every
figure of release 3.0 stands (README, Targets and results). The release
changes the following:

- Outline in the limits. The derivative's locked limits now bound
  die_area_um2 at 17,497 um2, its frozen outline of 162.00 by 108.00 um
  (17,496 um2), so that an added row or site column fails. They bounded it
  at 18,500 um2 before the outline was computed. Nothing else in the limits
  changed. The limits file's MD5 was 475492499b468218c4441ab8167a7a25 at
  release 3.0 and is d16efd728d3e1ff2ffea891ff66eeae3. The specification's
  outline paragraph (Derivative weywot_ftc_rf, Outline) and the README's
  outline row follow.
- Cells. The size check's setting stays twice each level's estimate, 59,000
  for the derivative and 100,000 for weywot_ftc. It is a setting, not a
  ceiling, and the check fails a synthesized netlist above 1.5 times it,
  88,500 and 150,000 cells (specification, Derivative weywot_ftc_rf, Sizes).
- Survivor proofs. The derivative's mutant 19, the lower block-buffer
  register file's write-clock gate enable held at 1, is proved to change no
  output at the register-file wrapper's boundary, with both clocks and
  test_enable free and the gate modelled as the kit's ICG. The same script
  (``tests/mutants/wclk_gate.sh``) reports a control that holds the enable
  at 0 as not equivalent. Mutant 28 of the derivative's list is checked to
  be weywot_ftc's mutant 28 (``rtl/frl_parser.sv`` line 215, the
  TYPE_ISLAND compare), and the proof that both levels use is run. ``make
  signoff_rf`` runs all of them to their end, and ``make signoff`` runs
  mutant 28's place check and proof for weywot_ftc (record Survivor
  mutants).
- A stale proof found. Run again, mutant 28's proof failed. Its pix-side
  miter predates the video mute of release 1.1 and left the timing
  generator's new ``mute_en`` undriven in each copy, so the two copies had
  unrelated mute inputs. The claims of releases 1.1 to 3.0 that it proves
  mutant 28 rested on a run made before that change. The miter now joins
  ``mute_en`` and compares ``muted``, the script stops on any signal left
  undriven inside a copy, and the proof passes again (record Survivor
  mutants, Pix-side miter repaired). The mute copy's proof
  (``tests/mutants/mute_reset.sh``) was run again as well and passed with
  nothing undriven inside its copies, but its script had no guard against
  such a signal, and it was run by hand, not by a sign-off target.
- Earlier releases by their digests. ``make signoff_rf`` checks the
  derivative's final DEF against release 3.0's digest (``make
  check_release30``, seen failing with ``make check_release30_fault`` on a
  copy changed in one character), as ``make signoff`` checks release 1.0's,
  2.0's and 2.1's. An earlier commit signs off only against the locked
  files of its own time (section Earlier releases).

Both release runs were made on one fresh clone of 90180c5 beside the lock
folder, with an empty build folder and an empty ``HOME`` (record Sign-off
from a clean checkout, Release 3.0.1). ``make signoff_rf
SIGNOFF_FLAGS=--release`` built the derivative from synthesis to its views
and ended in ``SIGNOFF PASS`` with 29 checks under the release bars, the
lock (3 of 3) and all 16 items of the record among them. Its final DEF is
release 3.0's, its figures are those of release 3.0 (setup +65.6 ps, hold
+8.9 ps, power 49.67 mW, die 17,496 um2, 29,272 cells, mutants 28 of 30 and
20 of 20), and every own check passed, the survivor proofs among them
(mutant 19 equivalent in 131.5 s, its control not equivalent in frame 2,
mutant 28's parser and pix parts equivalent in 24.8 and 1.9 s). It exited
with status 0 after 33 minutes. In the same checkout, weywot_ftc's parts
were built beside that sign-off (``make synth release10 release20 gds
views``, which rebuilt releases 1.0 and 2.0 to their digests and ran the
metal-only change, the GDS and the views). ``make signoff
SIGNOFF_FLAGS=--release`` then gave release 2.1's final DEF and ended in
``SIGNOFF PASS`` with 31 checks, record 16 of 16, and every own check
passed, mutant 28's place check and proof among them (exit status 0 after
35 minutes). CI (``.ci/run``) passed from a fresh clone of 90180c5 with an
empty ``HOME`` in 18 minutes, beside the release runs. The commits of the
release after 90180c5 change only documents and records.

Closed by this release: the derivative's mutant 19 has a proof, mutant 28's
proof runs for the derivative (and for weywot_ftc, in ``make signoff``), the
outline bound and the cells bound are stated as they are, and the documents
say how each earlier release is reproduced. Still open: the sign-off's
mutant check counts the derivative's mutants 19 and 28 as survivors,
because its own proofs of them stay undecided, and the project's proofs are
made on the register-file wrapper and on the parser and pix side, not on
the whole block. Every other open item of release 3.0 is carried over
(section Known limits).

Release 3.0
-----------

Release 3.0 is commit 2a451bc, and its records and release notes are in the
commits that follow it. It is the first release of the derivative
weywot_ftc_rf. Its block buffer, 240 rows of 64 bits in the corrector, is
held in two fakeregfile_128x64 register files, the macro of the line
buffer, in place of 15,360 flip-flops, which halves the block
(specification, Derivative weywot_ftc_rf). Function, ports, pins and their
order, clocks, modes, registers, budgets and the locked testbench are those
of weywot_ftc, and both levels pass the same twelve runs. The derivative's
design file (``designs/weywot_ftc_rf.json``) lists ``rtl_rf/cb_buffer.sv``
in place of the flip-flop buffer, and the derivative has its own flow
settings (``flow/settings_rf.tcl``), sign-off configuration
(``signoff/weywot_ftc_rf.toml``, which includes the locked limits
``signoff/weywot_ftc_rf.limits.toml``) and build folder
(``build/weywot_ftc_rf``).

Both buffers gained a read enable, driven by the corrector's reading flag,
which the flip-flop buffer leaves unused. The register-file buffer splits
its {bank, row} addresses on bit 7, gates each macro's write and read clocks
by that cycle's enables, and keeps the read latency of two cycles. An
enabled read never addresses the row written in the same cycle, because the
writer is 5 rows behind the reader when a block's read begins. The
corrector's assertion ``buffer_collision`` checks it in every RTL run, and
the register file's model fails any run, at RTL or gate level, that writes
and reads one row at the same edge (``make LEVEL=weywot_ftc_rf
collision_fault`` shows both stopping a faulty copy). The tree stage now
takes each register-file gate's tree from the clock multiplexer that drives
it in the placed netlist, so the four block-buffer clock pins hang on
link_clk, and it stops if a gate would hang on another tree (``make
check_macro_gate_fault``).

The derivative's first synthesis has 29,283 cells, 4,277.1 um2 of standard
cells and 6,604 flip-flops. At 53% starting utilization, counted as for
weywot_ftc, its core is 149.04 by 99.36 um and its die 162.00 by 108.00 um
(17,496 um2, 43% less than weywot_ftc's), which the specification bounds at
17,497 um2 from release 3.0.1 (18,500 um2 before). Its RTL and outline were
frozen at commit d983419 after a first full pass met every target (record
Derivative weywot_ftc_rf: first layout). Hold cells, which the flip-flop
buffer's scan hops had made 4.88% of weywot_ftc's area, are 2.08% here.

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
that made them, and the README (Targets and results) sets the targets of
both levels against their results. The derivative's figures at release 3.0
came from its whole sign-off with ``--record`` on the freeze build
(``runs/signoff.csv``) and its own checks, and the release run gave the
same final DEF and figures.

The release runs were made on one fresh clone of 2a451bc beside the lock
folder, with an empty build folder and an empty ``HOME`` (record Sign-off
from a clean checkout, Release 3.0). ``make signoff_rf
SIGNOFF_FLAGS=--release`` built the derivative from synthesis to its views
and ended in ``SIGNOFF PASS`` with 29 checks under the release bars, the
lock and all 16 items of the record among them, and every own check passed
(exit status 0, 34 minutes). Its final DEF is that of the freeze build. In
the same checkout, weywot_ftc's parts were built beside the derivative's
sign-off (``make synth release10 release20 gds views``, which rebuilt
releases 1.0 and 2.0 to their digests and ran the metal-only change, the
GDS and the views), and ``make signoff SIGNOFF_FLAGS=--release`` then found
them up to date, gave release 2.1's final DEF (MD5
6d894654b83566d19ed86357a115b0cb), and ended in ``SIGNOFF PASS`` with 31
checks, its equivalence check proving release 2.1's patched netlist equal
to this checkout's RTL, and every own check passed (exit status 0, 42
minutes).

weywot_ftc stays at release 2.1. This checkout builds it to release 2.1's
final DEF (``make check_release21``), and ``make signoff`` signs it off as
before. Its flip-flop block buffer gained the unused read enable, which the
equivalence check of its whole sign-off proves harmless. The derivative is
built with ``make signoff_rf`` or ``make LEVEL=weywot_ftc_rf`` and any
target.

Release 2.1
-----------

Release 2.1 is commit 1c0b0d8, and its records and release notes are in
the commits that follow it. It adds the PLL lock-loss interrupt, which
tells firmware when the external PLL loses lock (specification, Registers,
and interface specification, PLL lock). Up to release 2.0, firmware learnt
of it only by polling STATUS bit 6, which comes through the pix snapshot on
pix_clk, the PLL's own clock, and can keep reading 1 when that clock stops.
pll_lock is now also synchronized into cfg_clk and read directly as STATUS
bit 10, and its fall sets IRQ_STATUS bit 11, which IRQ_ENABLE bit 11 puts
onto cfg_irq. The bit and cfg_irq follow a fall within four cfg_clk periods
(8 ns) whether or not pix_clk still runs, and a low time of 4 ns or more is
always recorded. No port or pin changes, and every other bit and register
behaves as in release 2.0.

The change is made in metal alone on release 2.0's routed and filled
layout, which ``make release20`` rebuilds from c576678 and checks against
its released final DEF digest (record Release 2.1 metal-only change). The
stage ``flow/pll_eco.tcl`` cuts the ties of 19 of the 561 spare cells that
release 2.0 placed for such a change and joins them to 19 new and 31
existing nets. They are five SDFHx1 flip-flops (the two synchronizer
stages, the previous value, IRQ_STATUS bit 11 and IRQ_ENABLE bit 11) and
fourteen gates, from groups 39, 40, 48, 49 and 50 beside the AXI registers
(specification, Spare cells, and ``doc/spare_cells.rst``, which marks each
spare used or free). The flip-flops hang on the cfg_clk leaves of their
scan neighbours and join the cfg scan chain, which grows to 672 registers
(``doc/scan_chains.rst``). No cell is added, removed, moved or resized,
fillers included. 54 nets carry new wires, the 50 whose pins changed (19
new and 31 existing) and 4 neighbours that the router moved, none of them
a clock trunk. The sign-off's frozen table holds the base layers, pins, pin
order and outline against release 2.0's final DEF, and its equivalence
check proves the whole patched netlist equal to the resynthesized RTL. The
masks that differ from release 2.0 are V1 to V6 and M2 to M7, and no layer
below V1 differs (``make check_masks``):

.. list-table::
   :header-rows: 1

   * - masks
     - release 2.1 against release 2.0
   * - every front-end layer, V0, M1
     - unchanged (M1's shapes differ in form only, with the same geometry)
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed
   * - V7, M8, V8, M9 (grid)
     - unchanged

Release 2.0 gated the register files' clocks and cut the power at the
workload from 81.60 to 50.79 mW (section Release 2.0, and record Power by
group). Release 2.1 keeps its layout, so that figure, the timing and the
other figures of release 2.0 hold (README, Targets and results).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 1c0b0d8 with the lock beside it and an empty ``HOME``, rebuilt
releases 1.0 and 2.0 from their commits to their released digests, ran the
metal-only change and ended in ``SIGNOFF PASS`` with 31 checks passed under
the release bars and all 16 items of the record within their bars. Its 31
checks include the lock comparison and the rebuilt check of the crossing
entry that the metal-only stage writes. Every own check that followed
passed, the mask comparison among them (exit status 0 after 48 minutes,
record Sign-off from a clean checkout, Release 2.1). The run's final DEF is
byte for byte that of the project's build, on which the whole sign-off with
``--record`` and the own checks behind the README's figures ran.

Release 2.0 stays buildable from its commit. ``make release20`` in this
checkout rebuilds it in ``build/release20`` and checks its final DEF against
the released digest, and ``make signoff`` in a clean checkout of c576678
signs it off beside the lock of its own time (section Earlier releases).
Releases 1.1 and 1.0 build from theirs as below.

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
video mute ECO and signs release 1.1 off, and in a clean checkout of e814921
it rebuilds and signs off release 1.0, each beside the lock of its own time
(section Earlier releases). In a checkout of release 2.0, ``make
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
figures that the README's table gave at release 1.1. The worst setup and
hold slacks are those of release 1.0, and the only listed endpoints that
moved by more than 2 ps are test-mode setup paths with about 5.9 ns to
spare (record Timing margins of the signed-off layout, Release 1.1 against
release 1.0).

Release 1.0 stays buildable from its commit. In a clean checkout of
e814921, ``make signoff`` rebuilds and signs off release 1.0 as its release
run did, beside the lock of its own time (section Earlier releases). In a
checkout of release 1.1, ``make release10`` rebuilds release 1.0's layout
and views in ``build/release10`` from that commit's own files.

Release 1.0
-----------

Release 1.0 is commit e814921. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` on the build of a clean checkout, ended in
``SIGNOFF PASS`` with 28 checks passed, and every own check passed (exit
status 0, 60 minutes; record Sign-off from a clean checkout, Release 1.0).

Earlier releases
----------------

This section stood in the README up to release 3.0.1, and records of that
time cite it there.

Release 1.0 is reproduced from this checkout by its final DEF digest:
``make signoff`` rebuilds it from e814921 in ``build/release10`` (final DEF
MD5 4dd13c369015cf978eab24daf5252360), as the reference of the outline and
the LEF pins. The later releases are not rebuilt from this checkout, whose
layouts are new: each is reproduced at its own commit or at 6c57090
(release 3.0.2), where ``make release20`` rebuilds release 2.0 from c576678
(012536d871fa6a111e5017aea5f08f5e), ``make signoff`` gives release 2.1's
final DEF (``make check_release21``, 6d894654b83566d19ed86357a115b0cb) and
``make signoff_rf`` release 3.0's (``make check_release30``,
4405d60817167dc3c3e526182bb6564f). Release 1.1
(891cbdc), release 1.0's layout with the video mute ECO, is not rebuilt
from this checkout. Its release run on a fresh clone of 891cbdc gave its
final DEF, MD5 6952d6406db69758e5fc70af4b128443 (record Sign-off from a
clean checkout, Release 1.1), and its own checkout builds it (``make
build/flow/final.def``).

An earlier commit builds from its own checkout, but it signs off only
against the locked files of its own time. The lock comparison of every
sign-off wants an equal copy of every file in the lock beside the checkout.
Since release 3.0 that lock holds the derivative's limits, which no commit
before 2a451bc has, and since release 3.0.1 those limits differ from
2a451bc's copy. So ``make signoff`` in a clean checkout of 1c0b0d8,
c576678, c89e769 or e814921, or ``make signoff_rf`` in one of 2a451bc,
fails its lock comparison beside today's lock (by the lock rule, not run).
Beside a copy of the lock of its own time it would run as its release run
did, but none of those runs was repeated for release 3.0.1.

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

Layout pictures
---------------

``make layout_picture`` draws four pictures of a level's routed layout into
``runs/``, here of both levels' new layouts of the repaired RTL.
``runs/layout_spares.png`` shows weywot_ftc's spare cells, none of them in
use, and the 18 register-file clock gates with their pin buffers. The
derivative's (``runs/layout_rf.png``, ``runs/layout_routed_rf.png``,
``runs/layout_link_clk_rf.png`` and ``runs/layout_spares_rf.png``) are in the
same colours. They show the block buffer's two register files across the
middle of the core beside the corrector, and the line buffer and packet
queue in two rows along the north and south edges.

Rebuilding the views
--------------------

From a clean checkout, ``make signoff`` synthesizes the RTL, rebuilds
release 1.0 as the reference of the pins and outline, runs the flow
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

These are the open items and known weaknesses of both levels, unless a
level is named. The README (Status) names each one.

.. list-table::
   :header-rows: 1

   * - limit
     - effect
     - recorded in
   * - survivor mutants
     - The sign-off's mutant check counts the island_char mutant (29 in both
       levels' present draws, 28 up to release 3.0.2) and the derivative's
       mutant 19 as survivors (29 of 30 for weywot_ftc, 28 of 30 for the
       derivative), because its own proofs of them stay undecided. The project's proofs under ``tests/mutants`` show that
       none changes an output. Mutant 19's is made at the register-file
       wrapper's boundary, from one common all-zero start state, which
       reaches every memory content by writes, and mutant 28's in two parts
       cut at the packet queue. Neither is a proof on the whole block.
       The island_char mutant's proof was stale from release 1.1 to release
       3.0 (section Release 3.0.1).
     - Survivor mutants, Tests
   * - mutant 21 and the mute copy reset
     - Mutant 21 of release 2.0's draw (the pix clock multiplexer held on
       the functional clock) is caught by the capture-mode part of
       lock_loss (``make pix_clock_mux_fault``). A lost reset of the timing generator's
       mute copy is caught by no run, and a proof shows that it changes no
       output (``tests/mutants/mute_reset.sh``, which ``make signoff`` and
       ``make signoff_rf`` run from release 3.0.2).
     - Tests
   * - collision check at gate level
     - The corrector's assertion on the block buffer's rows exists at RTL
       only, and at gate level the register file's model stands in for it.
       The model's check starts once both ports have been seen idle, so a
       collision before the first reset would pass unseen, and the scan
       shift test turns it off (``+no_collision_check``), because shifting
       drives the enables from the chains.
     - specification, Collision rule, and Derivative weywot_ftc_rf: first
       layout
   * - the derivative's checks against earlier releases
     - The outline check against release 1.0 and the LEF pin comparison,
       which ``make signoff`` runs on weywot_ftc, do not apply to the
       derivative and are not run by ``make signoff_rf``.
     - section Earlier releases
   * - thin timing margins
     - On weywot_ftc's new layout, setup +15.1 ps at frl_lane_lock[2] and
       +15.4 to +18.0 ps at the other lane-lock outputs (func, SS), hold
       +6.2 ps on scan hops and +8.2 ps at a register-file write pin (FF).
     - Function repair, ``runs/margins.txt``
   * - power counted by the typical view
     - The saving of the register-file gates of release 2.0 is as the
       kit's typical view prices a clock edge. A register file that gates
       its own clock would save less, and every register-file figure is an
       estimate. The grid was sized for release 1.1's ungated power.
     - Power by group, release 1.1 and release 2.0
   * - typical-only register-file view
     - Timing through the register files, and the power and static drop
       that take their typical power, are estimates at every corner. The
       block buffer's new paths through the register files are timed with
       the kit's typical view at every corner, as the other register files
       are.
     - Power grid and register-file abstracts
   * - own register-file abstracts
     - The register-file abstracts are the project's own copies of the
       kit's fake macros. The pins and obstructions of the real macros must
       be checked against them again at integration.
     - Power grid and register-file abstracts
   * - DRC coverage
     - The sign-off's deck ran on 66 of weywot_ftc's 330 windows of 10 um,
       the fifth that the sign-off draws, and no run has covered every
       window. In those windows the markers lie in rules that stock blocks
       break too, which the sign-off counts but does not judge (51,238 in
       weywot_ftc's whole sign-off of the new layout). The derivative's has
       31,308 such markers on 38 of its 187 windows.
     - DRC (above)
   * - lane-lock window check
     - The clock tree check's timer gives the lane-lock outputs 2.1 to
       2.6 ps more setup slack than sign-off on weywot_ftc's new layout. The
       check keeps 4 ps at the window's late edge, which covers that
       difference on this layout but not a larger one on another.
     - Function repair
   * - lock-loss latency in silicon
     - The bench checks that IRQ_STATUS bit 11 and cfg_irq rise at the
       third cfg_clk edge after pll_lock falls, as the RTL and gate-level
       simulation do. The fourth edge that a metastable first stage can
       take in silicon is stated in the specification but not simulated. A
       lost cfg reset of the new synchronizer itself would be seen only by
       a read in the first cycles after a cfg reset, which no run makes.
     - Tests
   * - twelve bench runs
     - The sign-off takes twelve runs at most, so the pacing checks run
       inside the steering run after a reset of all three domains, to make
       room for lock_loss, and the checks of the five function repairs join
       five existing runs. ``+test=pacing`` still runs the pacing checks
       alone. The twelve runs took 32.3 s of the design file's 40 s in
       weywot_ftc's sign-off.
     - Tests
   * - line bound of the reads
     - A line's reads are bounded by the next line record only once it is
       held or at the queue head. Late or stray island records (islands
       past the allowed positions) that hold it back until the reads have
       passed its first word let a line that lost words read on into the
       next line's words.
     - specification, Timing generator, Run
   * - weak bench checks
     - The uncorrectable run reads REALIGN and UNCORRECTABLE after its lost
       video word before that word has reached the output, because its wait
       for lines returns at once. Black pairs are counted only on
       unscrambled output. Wait holding a short line is run with a small
       format and one position, not with the 4K timing. Four correction
       engines were simulated only in scratch copies, since the bench may
       not override parameters.
     - Function repair
   * - tree stage lift
     - The tree stage's fixed lift of one level was kept. Two levels were
       tried on placement estimates only.
     - Release 2.0 layout
   * - register files in the GDS
     - The GDS merge finds the register files' LEF views by a path that
       counts from the DEF's folder, so they stay empty cells in the GDS, as
       the sign-off's black boxes expect.
     - Release 2.1 metal-only change
   * - view check margin
     - The timing views are compared with the block without driving cells,
       as they were written. With a driver on both, one AXI input differed
       by 20.4 ps at FF in release 1.0.
     - interface specification, Hand-off views

The test-mode hold of the lane-lock outputs depends on where the link
tree's mean falls, so any change to the link tree must time them again
(record FRL lane-lock outputs in shift and capture).
