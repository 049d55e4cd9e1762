Whole sign-off
==============

The first whole run of the sign-off command on the routed layout, after the
layout sign-off runs, took 19 minutes and ended::

    SIGNOFF OPEN weywot_ftc (not signed off): 25 passed; open: mutants, ir, drc

Every failing item stands in the pending file. Gate-level simulation of all
twelve bench runs passed on the synthesized and the final netlist, from
three random starts and from all ones, and equivalence, the RTL check,
crossings, structure, LVS, routing, power, slack in every mode and corner
and the clock checks passed. Power at the workload is 81.6 mW. The run wrote
the main figures to ``signoff.csv`` (``--record``). The verdict lines are in
``signoff_full.txt``.

The three open checks are the ones the earlier records describe: the
register-file abstracts' DRC markers, the static drop at the register files
and the mutant score. The frozen, antenna, rebuilt, levels and faults checks
had nothing to judge. The own scan shift, reset, clock, hold, SLVT and
outline checks were run on the same layout before the sign-off and passed.

Second whole run: signed off
----------------------------

The second whole run, on the layout with the block's own register-file
abstracts, the denser grid, clock nets on M6 and M7 and the bench checks for
the mutant survivors (records: Power grid and register-file abstracts, FRL
lane-lock outputs in shift and capture, Checks for the mutant survivors),
took 26 minutes while the own checks ran beside it, and ended::

    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst (func, SS)
     - +3.3 ps, u_lane0.locked to frl_lane_lock[0]
   * - hold, worst (every mode, FF)
     - +2.9 ps, a scan path in the block buffer
   * - test-mode output hold (shift and capture, FF)
     - +23.8 ps, frl_lane_lock[3]
   * - FRL port registers against the link tree's mean (SS)
     - 23.2 ps at most (50 allowed); the mean is 239.8 ps
   * - static drop
     - 1.25% VDD, 1.34% VSS (3% allowed)
   * - DRC
     - 258 rules, no marker
   * - mutants
     - 28 of 30 (93.3%), control 20 of 20
   * - coverage
     - 98.6% of lines, 97.6% of branches
   * - power at the workload (TT)
     - 81.5 mW

The run renewed ``signoff.csv`` (``--record``), so the record check had
nothing to compare. The own checks ran on the same layout beside it: scan
shift (16 chains), four-state reset, hold share (5.59%) and TT hold
(+14.9 ps), SLVT share (3.17%), outline (start 52.98%, final 58.94%) and the
view read-backs passed. ``check_clock_tree`` failed on two targets of the
plan that sign-off does not judge, the FRL port registers at up to 245.0 ps
(200 ps planned) and scan_clk's insertion of 385.9 ps (350 ps planned), both
in ``signoff/pending``.

Third whole run: after the scan trunk change
--------------------------------------------

The third whole run, on the layout of run d of the record Clock tree
targets (the scan_clk port buffer made strong and its repeater taken out),
took 27 minutes and ended::

    SIGNOFF PASS weywot_ftc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst (func, SS)
     - +2.1 ps, u_lane0.locked to frl_lane_lock[0]
   * - hold, worst (every mode, FF)
     - +4.0 ps, a scan path in the block buffer
   * - test-mode output hold (shift and capture, FF)
     - +24.3 ps, frl_lane_lock[3]
   * - FRL port registers against the link tree's mean (SS)
     - 22.9 ps at most (50 allowed); the mean is 241.3 ps
   * - static drop
     - 1.25% VDD, 1.34% VSS (3% allowed)
   * - DRC
     - 258 rules, no marker
   * - mutants
     - 28 of 30 (93.3%), control 20 of 20
   * - coverage
     - 98.6% of lines, 97.6% of branches
   * - power at the workload (TT)
     - 81.5 mW

The run renewed ``signoff.csv`` (``--record``). The own checks, run on the
same layout just before it, gave: clock trees within 350 ps and 80 ps in
every domain, scan_clk's insertion 341.3 ps at SS, the FRL port registers
at up to 246.8 ps (open, ``signoff/pending``), hold share 5.58%, TT hold
+12.3 ps, SLVT share 3.17%, final utilization 58.95%.
