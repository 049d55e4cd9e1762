Runs
====

Each row is one run of the flow that decided something. Timing is the
sign-off command's where it ran (extracted, 5% OCV, every mode at SS, TT and
FF), and otherwise the router's own extraction or, before routing, its
estimate. Area is the standard-cell area in um2, without fill and, where
sign-off ran, without taps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area
     - record
   * - first synthesis
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,195
     - First synthesis
   * - first placement, ideal clocks
     - repair after placement
     - 44.2
     - 0
     - -10.9
     - -
     - -
     - 12,440
     - First placement
   * - macros on the row grid
     - global route
     - 0.8
     - 0
     - -13.4
     - 10
     - stopped (DRT-0073)
     - 13,340
     - First route to GDS
   * - pins on track, column phases apart
     - detailed route
     - 0.8
     - 0
     - -13.4
     - 10
     - 923
     - 13,340
     - First route to GDS
   * - one column phase, first sign-off
     - GDS
     - 22.9
     - 0
     - 3.9
     - 19
     - 0
     - 13,374
     - Layout sign-off
   * - scan trunk renamed, ECO on extracted wires
     - GDS
     - 4.0
     - 0
     - 8.8
     - 19
     - 0
     - 13,502
     - Layout sign-off
   * - scan_en repaired with -case_ports
     - GDS
     - 4.4
     - 0
     - 9.1
     - 19
     - 0
     - 13,502
     - Layout sign-off
   * - scan_en tree repaired with its case analysis lifted
     - GDS
     - 3.3
     - 0
     - 4.8
     - 19
     - 0
     - 13,402
     - Layout sign-off
   * - own register-file abstracts, denser grid
     - GDS
     - 2.8
     - 0
     - -12.4
     - 10
     - 0
     - 13,360
     - Power grid and register-file abstracts
   * - clock nets on M6 and M7, all FRL port registers lifted
     - GDS
     - 11.1
     - 0
     - 4.4
     - 10
     - 0
     - 13,360
     - FRL lane-lock outputs in shift and capture
   * - lane-lock registers at their leaf's depth, budgets read on the wires
     - GDS
     - 3.3
     - 0
     - 2.9
     - 10
     - 0
     - 13,364
     - FRL lane-lock outputs in shift and capture, Whole sign-off
   * - FRL port registers moved to 176 to 200 ps on buffers of their own
       (runs a to c)
     - GDS
     - 24.7
     - 0
     - -6.7
     - not kept
     - not kept
     - not kept
     - Clock tree targets
   * - scan_clk port buffer strong, its repeater out (run d)
     - GDS
     - 2.1
     - 0
     - 4.0
     - 17
     - 0
     - 13,366
     - Clock tree targets, Whole sign-off
   * - late-island fix, RTL change only (run a)
     - GDS
     - 8.7
     - 0
     - 10.1
     - not read
     - 0
     - not read
     - Rebuild after the late-island fix
   * - root buffer on macro clock feeds (run b)
     - GDS
     - 8.0
     - 0
     - 8.2
     - not read
     - 0
     - 13,738
     - Rebuild after the late-island fix
   * - hold margin 5 ps ahead of routing (run c, kept)
     - GDS
     - 5.9
     - 0
     - 5.9
     - 43 before rerouting, 0 after
     - 0
     - 13,477
     - Rebuild after the late-island fix, Sign-off from a clean checkout
   * - video mute ECO on release 1.0's routed database (release 1.1)
     - GDS
     - 5.9
     - 0
     - 5.9
     - -
     - 36 after the first pass, 0 at the end
     - 13,481
     - Video mute ECO on release 1.0
   * - release 2.0, run a: gated register files, gates one level above the
       leaf, 561 spare cells
     - GDS
     - 9.0
     - 0
     - 5.0
     - not kept
     - 0
     - 13,427
     - Release 2.0 layout
   * - release 2.0, run b: scan trunk from the pin
     - GDS
     - 10.9 (router)
     - 0
     - 5.7 (router)
     - 9 edges over the adjusted capacity, within free tracks
     - 0
     - -
     - Release 2.0 layout
   * - release 2.0, run c: gates ICGx2, pin buffers BUFx12f (final)
     - GDS
     - 6.6
     - 0
     - 6.6
     - 1 edge over the adjusted capacity, within free tracks
     - 0
     - 13,336
     - Release 2.0 layout
   * - release 2.1: metal-only change on release 2.0's spare cells (19
       spares, 54 nets rerouted)
     - GDS
     - 6.6
     - 0
     - 6.6
     - incremental, on the 50 changed nets
     - 0
     - 13,336
     - Release 2.1 metal-only change
   * - derivative weywot_ftc_rf, first placement, ideal clocks
     - repair after placement
     - 101.0
     - 0
     - -0.3 (scan_clk)
     - -
     - -
     - 4,972
     - Derivative weywot_ftc_rf: first layout
   * - derivative weywot_ftc_rf, first full pass (the freeze build)
     - GDS
     - 65.6
     - 0
     - 8.9
     - none
     - 0
     - 5,100
     - Derivative weywot_ftc_rf: first layout
   * - weywot_ftc, new layout of the repaired RTL, one pass to the final
       stage
     - signed off
     - 15.1
     - 0
     - 6.2
     - 3 edges over the adjusted capacity, within free tracks
     - 0
     - 13,418
     - Function repair
   * - derivative weywot_ftc_rf, new layout of the repaired RTL
     - signed off
     - 80.6
     - 0
     - 10.0
     - 10 edges over the adjusted capacity, within free tracks
     - 0
     - 5,127
     - Function repair

Function runs of the sign-off command, on the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - bench, first
     - 11 of 12 runs pass; 6 Gbps run fails on unknown control payloads
     - First testbench runs
   * - bench, lane descrambler fixed
     - 12 of 12 pass, bench_pixels_per_cycle 2
     - First testbench runs
   * - mutants, run 1 and run 2
     - 25 of 30 caught (83.3%, 85% needed); control mutants pass
     - First testbench runs
   * - bench and mutants, checks for the survivors
     - 12 of 12 pass; 28 of 30 caught (93.3%), 20 of 20 in control
     - Checks for the mutant survivors
   * - coverage
     - 98.6% of lines, 97.6% of branches
     - First testbench runs
   * - bench run pointer, proof of mutant 28
     - 12 of 12 pass; 29 of 30 caught, mutant 28 proved to change no
       output; 99.2% of lines, 98.2% of branches; pointer fails at a
       1.002 ns link period
     - Survivor mutants
   * - late-island fix, bench and gate-level simulation
     - 12 of 12 pass, pointer at 1.002 ns; gate-level 24 of 24
     - Rebuild after the late-island fix
   * - video mute, bench run mute (registers carried into it)
     - 12 of 12 pass; 29 of 30 caught, 20 of 20 in control; 99.2% of
       lines, 98.2% of branches
     - Tests, Mute run (tests/README.rst)
   * - release 2.0 RTL (gated register files), locked testbench
     - 12 of 12 pass; 28 of 30 caught (survivors 21 and 28), 20 of 20 in
       control; 99.2% of lines, 98.2% of branches
     - Release 2.0 layout
   * - release 2.1 RTL, bench with lock_loss (pacing carried inside
       steering)
     - 12 of 12 pass; 29 of 30 caught (survivor 28), 20 of 20 in control;
       99.2% of lines, 98.2% of branches; gate-level 24 of 24
     - Tests (tests/README.rst)
   * - derivative weywot_ftc_rf, locked testbench, its own mutant draw
     - 12 of 12 pass; 28 of 30 caught (survivors 19 and 28), 20 of 20 in
       control; 99.2% of lines, 98.2% of branches; gate-level 24 of 24
     - Derivative weywot_ftc_rf: first layout

Whole sign-off on the routed layout:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - record
   * - whole sign-off, recorded
     - SIGNOFF OPEN, 25 passed; open: mutants, ir, drc
     - Whole sign-off
   * - ``make signoff`` from a clean checkout of 394b1ae
     - SIGNOFF OPEN, 25 passed; open: mutants, ir, drc (same figures)
     - Sign-off from a clean checkout
   * - whole sign-off, second run, recorded
     - SIGNOFF PASS, 28 passed
     - Whole sign-off
   * - ``make signoff`` from a clean checkout of 8dd4146
     - SIGNOFF PASS, 28 passed, figures equal to the record; own checks
       pass but for the two plan targets in ``signoff/pending``
     - Sign-off from a clean checkout
   * - whole sign-off, third run, recorded
     - SIGNOFF PASS, 28 passed
     - Whole sign-off
   * - ``make signoff`` from a clean checkout of 1ca5c93
     - SIGNOFF PASS, 28 passed, figures equal to the record; own checks
       pass but for the FRL port registers in ``signoff/pending``
     - Sign-off from a clean checkout
   * - ``make signoff`` from a clean checkout of 0da3664, replaced machine
     - SIGNOFF PASS, 28 passed, figures equal to the record; own checks
       as in the run before
     - Sign-off from a clean checkout
   * - whole sign-off of the rebuilt layout, recorded, from a clean
       checkout of f9b1914
     - SIGNOFF PASS, 27 passed (lock not applicable outside the project)
     - Sign-off from a clean checkout
   * - release run, ``make signoff SIGNOFF_FLAGS=--release`` on the same
       build
     - SIGNOFF PASS, 28 passed under the release bars, record 16 of 16;
       own checks pass; exit status 0 in 60 minutes
     - Sign-off from a clean checkout
   * - whole sign-off of the release 1.1 ECO layout, recorded
     - SIGNOFF PASS, 29 passed; excepted endpoints 986 recorded
     - Sign-off from a clean checkout
   * - release run of release 1.1, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout of 891cbdc
     - SIGNOFF PASS, 29 passed under the release bars, record 16 of 16;
       own checks pass; exit status 0 in 86 minutes
     - Sign-off from a clean checkout
   * - whole sign-off of release 2.0's run a
     - SIGNOFF FAIL, 28 passed; failed: goals (the power row was still
       pending) and record (power 50.75 mW against 81.60, wire length 4% shorter)
     - Release 2.0 layout
   * - whole sign-off of release 2.0's run c, recorded
     - SIGNOFF PASS, 29 passed; power 50.79 mW recorded
     - Release 2.0 layout
   * - release 2.1 layout, logic group alone, then timing, layout and decks
     - SIGNOFF PARTIAL, 6 and 16 passed, none failed; frozen base layers
       kept, 54 nets rerouted
     - Release 2.1 metal-only change
   * - whole sign-off of the release 2.1 layout, recorded
     - SIGNOFF PASS, 30 passed (the lock among them); synthesis 53,969
       cells, excepted endpoints 988, power 50.791 mW recorded
     - Release 2.1 metal-only change
   * - release run of release 2.0, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout of 8e00ddc beside the lock
     - SIGNOFF PASS, 30 passed under the release bars (the lock among them),
       record 16 of 16; own checks pass; exit status 0 in 41 minutes
     - Sign-off from a clean checkout
   * - second release run of release 2.0, on a clean checkout of c576678
       beside the lock
     - SIGNOFF PASS, 30 passed under the release bars, record 16 of 16;
       own checks pass, the clock tree check with 4 ps at the late edge;
       exit status 0 in 38 minutes
     - Sign-off from a clean checkout
   * - release run of release 2.1, ``make signoff SIGNOFF_FLAGS=--release``
       from a clean checkout of 1c0b0d8 beside the lock
     - SIGNOFF PASS, 31 passed under the release bars (the lock and the
       rebuilt crossing entry among them), record 16 of 16; own checks
       pass, the mask comparison among them; exit status 0 in 48 minutes
     - Sign-off from a clean checkout
   * - derivative weywot_ftc_rf, whole sign-off of the freeze build,
       recorded
     - SIGNOFF PASS, 28 passed; synthesis 29,272 cells, power 49.67 mW,
       setup +65.6 ps, hold +8.9 ps recorded
     - Derivative weywot_ftc_rf: first layout
   * - release runs of release 3.0 from one clean checkout of 2a451bc
       beside the lock, ``make signoff_rf`` and ``make signoff`` with
       ``SIGNOFF_FLAGS=--release``
     - weywot_ftc_rf: SIGNOFF PASS, 29 passed, record 16 of 16, own checks
       pass, exit 0 in 34 minutes; weywot_ftc: SIGNOFF PASS, 31 passed,
       record 16 of 16, release 2.1's final DEF, own checks pass, exit 0
     - Sign-off from a clean checkout
   * - survivor proofs in the project's build folder at 6be7407
       (``make LEVEL=weywot_ftc_rf mutant28_proof wclk_gate_proof
       wclk_gate_control``, and the fault targets)
     - mutant 28's proof failed on its stale pix-side miter, then passed
       once repaired (parser 24.8 s, pix 1.9 s); mutant 19 equivalent in
       113.4 s, its control not equivalent in frame 2
     - Survivor mutants
   * - release runs of release 3.0.1 from one clean checkout of 90180c5
       beside the lock, ``make signoff_rf`` and ``make signoff`` with
       ``SIGNOFF_FLAGS=--release``
     - weywot_ftc_rf: SIGNOFF PASS, 29 passed, record 16 of 16, release
       3.0's final DEF, survivor proofs and every own check pass, exit 0 in
       33 minutes; weywot_ftc: SIGNOFF PASS, 31 passed, record 16 of 16,
       release 2.1's final DEF, own checks pass, exit 0 in 35 minutes; CI
       passed in 18 minutes
     - Sign-off from a clean checkout
   * - mute proof and its faults in the project's build folders at f8344f0
       (``make mute_reset_proof mute_reset_status_fault
       mute_reset_midline_fault mute_reset_undriven_fault
       mute_reset_port_fault``, both levels)
     - proved in 23.65 s; the faults not equivalent in frames 11 and 15,
       the open mute_en stopped by the undriven guard, the new output by the
       port check
     - Survivor mutants
   * - release runs of release 3.0.2 from one clean checkout of 6c57090
       beside the lock, ``make signoff_rf`` and ``make signoff`` with
       ``SIGNOFF_FLAGS=--release``
     - weywot_ftc_rf: SIGNOFF PASS, 29 passed, record 16 of 16, release
       3.0's final DEF, survivor and mute proofs and every own check pass,
       exit 0 in 32 minutes; weywot_ftc: SIGNOFF PASS, 31 passed, record 16
       of 16, release 2.1's final DEF, mute proof and own checks pass, exit
       0 in 37 minutes; CI passed in 18 minutes
     - Sign-off from a clean checkout
   * - whole sign-offs with ``--record`` of both new layouts of the repaired
       RTL, ``make signoff`` and ``make signoff_rf`` with
       ``SIGNOFF_FLAGS=--record``, in the project's build folder
     - weywot_ftc: SIGNOFF PASS, 28 passed, own checks pass but the
       island_char mutant's place check, which then passed on its renewed
       reference; weywot_ftc_rf: SIGNOFF PASS, 28 passed, every own check
       passes, the five repair fault runs among them
     - Function repair
