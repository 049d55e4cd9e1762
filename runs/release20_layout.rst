Release 2.0 layout
==================

Release 2.0 gates the clocks of the nine register files (specification,
Register-file clocks) and runs the flow again from the floorplan on that RTL,
with release 1.0's outline, pins, macro places and grid and 561 spare cells.
Three layouts were routed. Each run was made from the committed files at 8
threads, in the order below, and each changed only the tree stage.

RTL
---

The sign-off command's function groups on the new RTL (``make
bench_check``) passed: the 12 bench runs, gate-level simulation in the
whole runs below, 28 of 30 mutants caught (93.3%) and 20 of 20 in control,
99.2% of lines and 98.2% of branches. The two survivors are mutant 21
(``u_pix_clk_mux.func_select`` stuck at 1) and mutant 28, whose proof stays
undecided as in release 1.1. The synthesized netlist has 53,929 standard cells, 18 of
them the new ICGx1 gates, and the placed netlist is equal to the RTL by
the project's own equivalence run (``make equiv``, 20 seconds).

Run a: gates one level above the leaf
-------------------------------------

The tree stage took the 18 gates off the tree before it was built, hung each
on the net above the register leaf nearest to it, and put a buffer of that
leaf's cell beside the macro pin. Placement's repair had left an inverter
pair on the scan_clk branch to the cfg_clk multiplexer, which the trunk code
did not follow; the stage now takes such pairs out. The layout routed with
no router marker, and the whole sign-off failed only on the pending row of
the power goal, which it met, and on the record:

::

    FAIL  goals        3 of 4 items passed
            fail pending/power_mw: nothing fails under the pending row
    FAIL  record       14 of 16 items passed
            fail power_mw: 50.752, recorded as 81.597 (within 1.63)
    figures: ... power_mw=50.752 setup_slack_ns=0.00899 hold_slack_ns=0.005042

``make check_clock_tree`` failed on scan_clk's insertion at SS, 351.4 ps
to a register of the block buffer. With the register-file pins counted, as
the check now does, the wclk pins were the last sinks of link_clk at up to
270.5 ps and scan_clk's insertion reached 366.9 ps.

Run b: scan trunk from the pin
------------------------------

The trunk's meeting point had been the point whose branches to the three
multiplexers were equal. It lay 93 um north of the scan_clk pin, so every
way from the pin ran about 60 um of wire further than it needed. The point
is now the one that makes the longest way from the pin to a multiplexer
shortest (214.7 um, branches within 22.7 um). The registers' insertion fell
to 340.5 ps, but the wclk pins still came 10 to 19 ps after the latest
register, and scan_clk's insertion to them was 359.3 ps.

Two cures were tried on run b's tree database with placement estimates.
Hanging each gate two levels above its leaf moved the wclk pins by 5 to
42 ps, because the tree's levels are uneven near the macro columns. Sizing
the gate and its pin buffer moved them evenly:

.. list-table::
   :header-rows: 1

   * - gate, pin buffer
     - wclk of u_lbuf.u_ram[1] (ps)
     - rclk of u_lbuf.u_ram[1] (ps)
   * - ICGx1, BUFx4 (run b)
     - 291.5
     - 202.5
   * - ICGx1, BUFx12f
     - 276.1
     - 202.5
   * - ICGx2, BUFx12f
     - 270.5
     - 195.9
   * - ICGx3, BUFx12f
     - 270.3
     - 195.8

Run c: ICGx2 and BUFx12f (final)
--------------------------------

The tree stage sizes each gate to an ICGx2 and its pin buffer to a BUFx12f
in SLVT. The macro pins now lie inside their domains' register spread, and
``make check_clock_tree`` passes:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run a
     - run b
     - run c
   * - link_clk, macro pins included (ps)
     - 211.3 to 270.5
     - 207.3 to 268.0
     - 208.0 to 251.2
   * - pix_clk (ps)
     - 147.1 to 184.1
     - 150.7 to 188.7
     - 145.2 to 176.6
   * - scan_clk insertion (ps)
     - 366.9
     - 359.3
     - 342.0
   * - lane-lock setup / test-mode hold margin, worst (ps)
     - 11.2 / 4.1
     - 10.9 / 5.7
     - 10.2 / 5.4
   * - hold cells (share of standard-cell area)
     - 5.36%
     - -
     - 4.88%

The whole sign-off with ``--record`` on run c ended in ``SIGNOFF PASS``
with 29 checks:

::

    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=50.787 setup_slack_ns=0.006637 hold_slack_ns=0.006604
    SIGNOFF PASS weywot_ftc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup is frl_lane_lock[1] (+6.6 ps) and its worst hold a scan
path into u_deskew (+6.6 ps). Static drop is 0.94% on each rail, and the
power by group is in the record Power by group, release 1.1 and release 2.0.

Timing views
------------

The first views of run c failed ``make check_views``: tmds_ready's hold in
the SS view was 16.1 ps more than the block's own path, and 11.3 ps at TT.
The router's timer, which writes the views, takes the inputs of a gate that
carry one signal as switching together and so shortened the early delay of
an AO32x1 on that path by 15.2 ps, where OpenROAD's timer, which sign-off
and the check use, times them one by one. With the views written under the
second rule (``tools/view_timing.tcl``) every port reads back within 1.6 ps.

Not run or open
---------------

Lane 0's lane-lock output stage was not resized: in run c its register sits
16.3 ps inside the setup edge of its window and 5.4 ps inside the test-mode
hold edge, so a faster stage would take from the thinner side. The lift of
two levels was judged on placement estimates only and not routed.
