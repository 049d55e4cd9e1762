Sign-off from a clean checkout
==============================

``make signoff`` ran once from a fresh clone of commit 394b1ae, with an
empty ``build/`` and no lock folder beside the clone. It synthesized the
RTL, ran every layout stage to the merged GDS (the ECO stage through its
routed-repair hook), then the own checks and the whole sign-off. The run
took 27 minutes at eight threads: six to the GDS, then the own checks and
20 minutes of sign-off.

The layout and its figures equal those of the earlier whole sign-off to the
last digit (setup +3.3 ps, hold +4.8 ps), so the flow repeats at a fixed
thread count. Synthesis gave 53,839 cells.

Own checks on its result::

    check_floorplan: all targets met
    check_clock_tree: insertion within 350.0 ps and skew within 80.0 ps in every domain
    check_hold: hold cells under 8.0% of the area and typical hold met in every mode
    check_vt: SLVT 3.30% of 70148 cells, within 28%
    check_outline: start passed
    check_outline: final passed
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

Verdict of the sign-off command::

    OPEN  drc          3 of 5 items passed, 954 s
    OPEN  mutants      1 of 2 items passed, 1074 s
    OPEN  ir           0 of 2 items passed, 1179 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN weywot_ftc (not signed off): 25 passed; open: mutants, ir, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The 25 passed checks are those of the whole sign-off record (equivalence,
LVS, gate-level simulation, crossings, slack in every mode and corner among
them). The lock check needs the specification's lock folder beside the
checkout, and so ran only in the project's own checkout.

Second run: signed off
----------------------

``make signoff`` ran again from a fresh clone of commit 8dd4146, with an
empty ``build/`` and no lock folder beside the clone. It rebuilt synthesis,
every layout stage, the GDS and the hand-off views, ran the whole sign-off
and then every own check to its end::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found every main figure equal to ``signoff.csv`` of the
second whole run (setup +3.3 ps, hold +2.9 ps, 81.5 mW, 53,839 cells). The
own checks::

    check_floorplan: all targets met
    MISS scan_clk insertion delay 385.9 ps at SS, over 350 ps
    MISS FRL port register u_lane0.bits[11]$_DFF_P_/CLK at 245.0 ps at SS, over 200 ps
    check_clock_tree: 2 misses
    check_hold: hold cells under 8.0% of the area and typical hold met in every mode
    check_vt: SLVT 3.17% of 69674 cells, within 28%
    check_outline: start passed
    check_outline: final passed
    check_view_ports: passed
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

``make signoff`` therefore exits with an error, on the two plan targets that
stand in ``signoff/pending``. The run took 37 minutes at eight threads:
eight to the GDS, 25 in the sign-off command and the rest in the views and
the own checks.

Third run: after the scan trunk change
--------------------------------------

``make signoff`` ran from a fresh clone of commit 1ca5c93, with an empty
``build/`` and no lock folder beside the clone, and took 29 minutes at eight
threads::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found every main figure equal to ``signoff.csv`` of the
third whole run (setup +2.1 ps, hold +4.0 ps, 81.5 mW, 53,839 cells). The
own checks::

    check_floorplan: all targets met
    MISS FRL port register u_lane0.bits[11]$_DFF_P_/CLK at 246.8 ps at SS, over 200 ps
    check_clock_tree: 1 misses
    check_hold: hold cells under 8.0% of the area and typical hold met in every mode
    check_vt: SLVT 3.17% of 69676 cells, within 28%
    check_outline: start passed
    check_outline: final passed
    check_view_block: passed (func, capture, shift)
    check_view_model: passed (func, capture, shift)
    check_view_ports: passed
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

The clock tree check gave link 217.2 to 254.8 ps, pix 150.4 to 160.1 ps,
cfg 132.5 to 134.9 ps and scan_clk 219.9 to 341.3 ps at SS, the same as run
d of the record Clock tree targets. ``make signoff`` exits with an error on
the one plan target that stands in ``signoff/pending``, the FRL port
registers.

Fourth run: a fresh clone of 0da3664 on a replaced machine
----------------------------------------------------------

``make signoff`` ran again from a fresh clone of commit 0da3664, which
changes only documents after 1ca5c93, on a newly laid machine with an empty
``build/``. It took 64 minutes at eight threads, since this machine ran the
sign-off command's steps slower (gate-level simulation alone ended after
1,819 s, against 1,025 s in the third whole run)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks printed the same lines as the third run: the FRL port
register at 246.8 ps at SS is the one miss, and ``make signoff`` exited with
status 2 on it; the clock tree, hold, SLVT, outline, view, scan shift and
four-state reset checks passed.

Fifth run: the rebuilt layout, recorded, then the release run
-------------------------------------------------------------

After the late-island fix (record Rebuild after the late-island fix),
``make signoff SIGNOFF_FLAGS="--release --record"`` ran from a fresh clone of
f9b1914 with an empty ``build/`` and no lock folder beside it. It rebuilt
synthesis, every layout stage, the GDS and the views in about 20 minutes,
but the sign-off command refused the pair of options at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks then ran to their end on that build and printed the lines
below, but for the view port comparison, which failed at one AXI input
(20.4 ps at FF against 20 ps allowed) and was changed to compare the block
and the views without driving cells (commit d937cb4; interface
specification, Hand-off views). The build's final DEF is byte for byte the
one of run c in the rebuild record, built in another folder.

On the same build, ``signoff run signoff/weywot_ftc.toml --record`` took
44 minutes and ended::

    figures: bench_pixels_per_cycle=2 synth_cells=53864 die_area_um2=30716 core_area_um2=27119 cell_area_um2=13477 wire_length_um=5.2036e+05 power_mw=81.594 period_ns=1 setup_slack_ns=0.005943 hold_slack_ns=0.005902 timed_endpoints=1.4135e+05 exceptions=23 excepted_endpoints=982 max_delays_ns=1
    SIGNOFF PASS weywot_ftc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The wire length moved 3.5% from the last record, so ``runs/signoff.csv`` was
renewed from this run (commit e814921). The lock check has nothing to
compare outside the project's own folder. The checkout was then moved to
e814921, which changes only documents, the view check's scripts and the
record, and ``make signoff SIGNOFF_FLAGS=--release`` ran on the same build
(section Release 1.0).

Own checks on that build::

    check_floorplan: all targets met
    check_clock_tree: insertion within 350.0 ps and skew within 80.0 ps in every domain, FRL port registers within 50.0 ps of the link mean and the lane-lock registers inside their window
    check_hold: hold cells under 8.0% of the area and typical hold met in every mode
    check_vt: SLVT 3.30% of 70769 cells, within 28%
    check_outline: start passed
    check_outline: final passed
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` on that build, at commit e814921,
reused every built stage, ran the whole sign-off under the release bars and
then the own checks. It took 3,629 s (60 minutes) at eight threads and
exited with status 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal those of the recorded run. The view port comparison now
passed at every corner (worst 4.7 ps), and every other own check printed
the lines above again. The verdict lines are in ``runs/signoff_release.txt``.
Worst setup is +5.9 ps (func, SS, frl_lane_lock[0]), worst hold +5.9 ps (FF,
a scan hop in the block buffer), test-mode output hold +27.1 ps, static
drop 1.26% on VDD and 1.35% on VSS, DRC without a marker over 258 rules,
mutants 29 of 30 (control 20 of 20), coverage 99.2% of lines and 98.2% of
branches, 81.6 mW at the workload.

Not run: CI (``.ci/run``) since 3adf686, and a build on another machine.

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with the video mute ECO
(record Video mute ECO on release 1.0). Two whole sign-offs ran on the ECO
layout.

The first, a whole sign-off with ``--record`` in the project's own build
folder, ended in ``SIGNOFF PASS`` with 29 checks passed. It renewed
``runs/signoff.csv``, because excepted_endpoints had risen from 982 to 986
with the two new crossings (verdict lines in ``runs/signoff_full.txt``).

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of 891cbdc with an empty build folder and no lock folder beside it.
It rebuilt release 1.0 from e814921, whose final DEF matched the released
digest (the third rebuild to give it), synthesized the release 1.1 RTL, ran
the ECO, the GDS merge and the views, the whole sign-off under the release
bars and then the own checks. It took 85.6 minutes at eight threads and
exited with status 0::

    build/release10/build/flow/final.def: OK
    PASS  frozen       7 of 7 items passed, 523 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_lef_pins: 290 pins and 351 port shapes equal in build/views/weywot_ftc.lef and build/release10/build/views/weywot_ftc.lef
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

The ECO's final DEF of this run is byte for byte that of the project's build
(MD5 6952d6406db69758e5fc70af4b128443), and every recorded figure equals the
record. Every other own check passed with the figures of the README's
table; the verdict lines are in ``runs/signoff_release.txt``. ``make
margins`` on this run gives the same endpoints and slacks as on the record
run.

CI (``.ci/run``) passed from a fresh clone of 7879892 with an empty
``HOME`` in 30 minutes, while the record run took most of the machine.
Commits after 7879892 change only the ECO stage, the own layout checks and
the records, which CI does not run. Not run: a build on another machine.

Release 2.0
-----------

Release 2.0 is a new layout on the RTL with gated register-file clocks
(record Release 2.0 layout). Two whole sign-offs ran on its final layout.

The first, a whole sign-off with ``--record`` in the project's own build
folder, ended in ``SIGNOFF PASS`` with 29 checks passed (the record not
compared) and renewed ``runs/signoff.csv``: power 50.79 mW, setup and hold
+6.6 ps, wire length 487,066 um (verdict lines in ``runs/signoff_full.txt``).

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of 8e00ddc beside the lock folder, with an empty build folder and an
empty ``HOME``. It synthesized the RTL, rebuilt release 1.0 from e814921,
whose final DEF matched the released digest, ran the flow from the
floorplan to GDS and the views, the whole sign-off under the release bars
and then the own checks. It took 41 minutes at eight threads and exited with
status 0. A second release run, on a fresh clone of c576678 in the same way,
followed the clock tree check's new margin of 4 ps at the lane-lock
window's late edge and the settings' comments. It rebuilt the same layout
and passed alike in 38 minutes, with these verdict lines::

    build/release10/build/flow/final.def: OK
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 205 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_view_ports: passed
    check_lef_pins: 290 pins and 351 port shapes equal in build/views/weywot_ftc.lef and build/release10/build/views/weywot_ftc.lef
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset

The final DEF of both runs is byte for byte that of the project's build (MD5
012536d871fa6a111e5017aea5f08f5e), and every figure equals the record. The
second run's clock tree check ended with ``4.0 ps from its late edge``.
Release 2.0 is the second run's commit, c576678. The verdict lines of all
its checks are in ``runs/signoff_release.txt``. Not run: a build on another
machine.

Release 2.1
-----------

Release 2.1 is release 2.0's layout with a metal-only change on its spare
cells (record Release 2.1 metal-only change). A whole sign-off with
``--record`` in the project's own build folder ended in ``SIGNOFF PASS``
with 30 checks passed (the record not compared) and renewed
``runs/signoff.csv``.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of 1c0b0d8 beside the lock folder, with an empty build folder and an
empty ``HOME``. It synthesized the RTL, rebuilt release 1.0 from e814921 and
release 2.0 from c576678, whose final DEFs matched their released digests,
ran the metal-only change on release 2.0's database, wrote the GDS and the
views, ran the whole sign-off under the release bars and then the own
checks. It took 48 minutes at eight threads and exited with status 0::

    build/release10/build/flow/final.def: OK
    build/release20/build/flow/final.def: OK
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 141 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 31 passed; not applicable: antenna, levels, faults
    check_lef_pins: 290 pins and 351 port shapes equal in build/views/weywot_ftc.lef and build/release10/build/views/weywot_ftc.lef
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset
    check_masks: PASS, 12 layers differing, 0 misses, in 10 s

The run counts 31 checks where release 2.0's counted 30, because the
configuration now lists a rebuilt file, the crossing entry that the
metal-only stage writes. The lock holds the limits file alone, so the lock
check has two items where release 2.0's had three. The run's final DEF is
byte for byte that of the project's build (MD5
6d894654b83566d19ed86357a115b0cb), and every figure equals the record.
Release 2.1 is that commit, 1c0b0d8. The verdict lines of all its checks
are in ``runs/signoff_release.txt``. Not run: a build on another machine.

Release 3.0
-----------

Release 3.0 is the first release of the derivative weywot_ftc_rf, and
weywot_ftc stays at release 2.1. Both levels were built and signed off from
one fresh clone of 2a451bc beside the lock folder, with an empty build
folder and an empty ``HOME``, at the flow's pinned eight threads:

1. ``make signoff_rf SIGNOFF_FLAGS=--release`` synthesized the derivative,
   ran its flow from the floorplan to the GDS and views, its whole sign-off
   under the release bars and its own checks. It exited with status 0 after
   34 minutes.
2. Once the derivative's views were written, ``make synth release10
   release20 gds views`` built weywot_ftc's parts beside the derivative's
   sign-off: release 1.0 and release 2.0 rebuilt from their commits to their
   released digests, the metal-only change of release 2.1, the GDS and the
   views (20 minutes).
3. When the derivative's run had ended, ``make signoff
   SIGNOFF_FLAGS=--release`` found those parts up to date and ran
   weywot_ftc's whole sign-off under the release bars and its own checks,
   the final DEF against release 2.1's digest among them.

The derivative's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  bench        18 of 18 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: all targets met
    check_clock_tree: insertion within 350.0 ps and skew within 80.0 ps in every domain with the 22 register-file clock pins ...
    check_hold: hold cells under 8.0% of the area and typical hold met in every mode
    check_vt: SLVT 0.72% of 32665 cells with the spares, within 28%
    check_view_ports: passed
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset
    check_macro_gates stopped on u_lbuf.u_ram\[0\].u_wclk_gate.u_icg alone
    ERROR: ... u_rs.u_cbuf.u_ram_upper.u_macro.collision_on_read: row 113 read and written at the same edge

The last two lines are the two fault runs, which pass when the check stops
on the fault. The derivative's final DEF (MD5
4405d60817167dc3c3e526182bb6564f) is that of the project's freeze build,
and every figure of the record equals that build's whole sign-off.

weywot_ftc's run::

    build/release10/build/flow/final.def: OK
    build/release20/build/flow/final.def: OK
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weywot_ftc: 31 passed; not applicable: antenna, levels, faults
    build/flow/final.def: OK
    check_lef_pins: 290 pins and 351 port shapes equal in build/views/weywot_ftc.lef and build/release10/build/views/weywot_ftc.lef
    scan_shift: 16 passed, 0 failed
    RESET_X PASS: no control output unknown after reset
    check_masks: PASS, 12 layers differing, 0 misses, in 10 s

It exited with status 0 after 42 minutes, 76 minutes after the start of the
first step. The final DEF is release 2.1's (``make check_release21``, MD5
6d894654b83566d19ed86357a115b0cb). The equivalence check proved release
2.1's patched netlist equal to this checkout's RTL, in which the flip-flop
block buffer has the unused read enable, and the gate-level runs passed
with the register file's collision check in the line buffer's model. The
figures equal release 2.1's record (synthesized cells 53,969, power 50.79
mW, setup and hold +6.6 ps).

Release 3.0 is 2a451bc. The verdict lines of both runs are in
``runs/signoff_release.txt``. Not run: a build on another machine.

Release 3.0.1
-------------

Release 3.0.1 changes no RTL, constraint, flow setting or layout. Its
commit, 90180c5, carries the lock's new copy of the derivative's limits
(die_area_um2 bounded at 17,497 um2; the limits file's MD5 was
475492499b468218c4441ab8167a7a25 at release 3.0 and is
d16efd728d3e1ff2ffea891ff66eeae3), the survivor proofs in the derivative's
sign-off target, the repaired pix-side miter of mutant 28's proof and the
check of release 3.0's final DEF digest. Both levels were built and signed
off from one fresh clone of 90180c5 beside the lock folder, with an empty
build folder and an empty ``HOME``, in the order of release 3.0:

1. ``make signoff_rf SIGNOFF_FLAGS=--release``: synthesis, the derivative's
   flow to GDS and views, its whole sign-off under the release bars and its
   own checks. Exit status 0 after 1,992 s (33 minutes).
2. Beside it, once the derivative's views were written, ``make synth
   release10 release20 gds views`` built weywot_ftc's parts: releases 1.0
   and 2.0 rebuilt from their commits, both final DEFs matching their
   released digests, the metal-only change, GDS and views (16 minutes).
3. Then ``make signoff SIGNOFF_FLAGS=--release``: weywot_ftc's whole
   sign-off under the release bars and its own checks. Exit status 0 after
   2,124 s (35 minutes).

.. list-table::
   :header-rows: 1

   * - item
     - weywot_ftc_rf
     - weywot_ftc
   * - verdict
     - ``SIGNOFF PASS weywot_ftc_rf: 29 passed``; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - ``SIGNOFF PASS weywot_ftc: 31 passed``; not applicable: antenna,
       levels, faults
   * - lock, record
     - 3 of 3, 16 of 16
     - 3 of 3, 16 of 16
   * - final DEF
     - 4405d60817167dc3c3e526182bb6564f, release 3.0's (``make
       check_release30``); the copy changed in one character failed
       (``make check_release30_fault``)
     - 6d894654b83566d19ed86357a115b0cb, release 2.1's (``make
       check_release21``); releases 1.0 and 2.0 rebuilt to their digests
   * - figures
     - synthesis 29,272 cells, die 17,496 um2, power 49.666 mW, setup
       +65.6 ps, hold +8.9 ps, mutants 28 of 30 and 20 of 20, lines 99.18%,
       branches 98.21%
     - synthesis 53,969 cells, die 30,716 um2, power 50.791 mW, setup
       +6.6 ps, hold +6.6 ps
   * - survivor proofs
     - mutant 28's place check passed and its fault failed as it must;
       mutant 28's proof: parser equivalent in 24.78 s, pix side in
       1.91 s, and with line records varied the pix side fails in frame 2;
       mutant 19: equivalent in 131.51 s, the control not equivalent in
       frame 2
     - mutant 28's place check passed; its proof: parser equivalent in
       24.32 s, pix side in 1.85 s
   * - other own checks
     - floorplan and scan rules, clock tree, hold share and TT hold, SLVT
       share, view read-backs, scan shift, four-state reset, the tree
       stage's gate fault and the collision fault: all passed
     - floorplan and scan rules with the spares in use, clock tree, hold,
       SLVT share, outline, view read-backs, LEF pins, scan shift (16 of
       16), four-state reset, masks (12 layers differing, 0 misses): all
       passed

The figures are those of release 3.0 and release 2.1, whose final DEFs both
runs gave again. The verdict lines and the own checks' result lines are in
``runs/signoff_release.txt``.

CI (``.ci/run``) passed from a fresh clone of 90180c5 with an empty
``HOME`` in 18 minutes (17 min 59 s), beside the release runs; its clone has
no lock beside it, so its lock check is not applicable.

Not run for this release: the earlier release commits' own sign-offs,
which fail their lock comparison beside today's lock by the lock rule
(README, Earlier releases), and a build on another machine.

Release 3.0.2
-------------

Release 3.0.2 changes no RTL, constraint, flow setting or layout, and the
lock is unchanged (limits MD5 d16efd728d3e1ff2ffea891ff66eeae3). Its commit,
6c57090, carries the hand-off README, the tool notes' rows for the proofs
and the mute proof with its guards and fault targets in both sign-off
targets. Both levels were built and signed off from one fresh clone of
6c57090 beside the lock folder, with an empty build folder and an empty
``HOME``, in the order of release 3.0.1:

1. ``make signoff_rf SIGNOFF_FLAGS=--release``: exit status 0 after 1,924 s
   (32 minutes).
2. Beside it, once the derivative's views were written, ``make synth
   release10 release20 gds views`` built weywot_ftc's parts, with releases
   1.0 and 2.0 rebuilt to their released digests, the metal-only change, GDS and views (14 minutes).
3. Then ``make signoff SIGNOFF_FLAGS=--release``: exit status 0 after
   2,195 s (37 minutes).

.. list-table::
   :header-rows: 1

   * - item
     - weywot_ftc_rf
     - weywot_ftc
   * - verdict
     - ``SIGNOFF PASS weywot_ftc_rf: 29 passed``; not applicable: frozen,
       antenna, rebuilt, levels, faults
     - ``SIGNOFF PASS weywot_ftc: 31 passed``; not applicable: antenna,
       levels, faults
   * - lock, record
     - 3 of 3, 16 of 16
     - 3 of 3, 16 of 16
   * - final DEF
     - 4405d60817167dc3c3e526182bb6564f, release 3.0's (``make
       check_release30``); the copy changed in one character failed
     - 6d894654b83566d19ed86357a115b0cb, release 2.1's (``make
       check_release21``); releases 1.0 and 2.0 rebuilt to their digests
   * - figures
     - synthesis 29,272 cells, die 17,496 um2, power 49.666 mW, setup
       +65.6 ps, hold +8.9 ps, mutants 28 of 30 and 20 of 20, lines 99.18%,
       branches 98.21%, 30,260 DRC markers in rules not judged
     - synthesis 53,969 cells, die 30,716 um2, power 50.791 mW, setup
       +6.6 ps, hold +6.6 ps
   * - survivor proofs
     - mutant 28's place check passed and its fault failed; mutant 28's
       proof: parser equivalent in 25.22 s, pix side in 1.86 s, and with
       line records varied the pix side fails in frame 2; mutant 19
       equivalent in 110.25 s, the control not equivalent in frame 2
     - mutant 28's place check passed; its proof: parser equivalent in
       25.06 s, pix side in 1.84 s
   * - mute proof
     - equivalent in 24.63 s; mute_status not equivalent in frame 11,
       mute_midline in frame 15; the open mute_en stopped by the undriven
       guard, the new output by the port check
     - equivalent in 26.09 s; the same four faults failed as they must
   * - other own checks
     - floorplan and scan rules, clock tree, hold share and TT hold, SLVT
       share, view read-backs, scan shift (16 of 16), four-state reset, the
       tree stage's gate fault and the collision fault: all passed
     - floorplan and scan rules with the spares in use, clock tree, hold,
       SLVT share, outline, view read-backs, LEF pins, scan shift (16 of
       16), four-state reset, masks (12 layers differing, 0 misses): all
       passed

The figures equal those of release 3.0.1's release runs, as both runs gave
the same final DEFs again. The verdict lines and the own checks' result
lines are in ``runs/signoff_release.txt``.

CI (``.ci/run``) passed from a fresh clone of 6c57090 with an empty
``HOME`` in 18 minutes (1,058 s), beside the derivative's release run. Its
clone has no lock beside it, so its lock check is not applicable.

Not run for this release: the earlier release commits' own sign-offs,
which fail their lock comparison beside today's lock by the lock rule
(release page, Earlier releases), and a build on another machine.

