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
