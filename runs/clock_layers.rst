FRL lane-lock outputs in shift and capture
==========================================

The first layout with the new grid and register-file abstracts missed hold
at ``frl_lane_lock[1]``, ``[2]`` and ``[3]`` in shift and capture at FF, by
up to 12.4 ps, while func setup on the same outputs kept 25 to 27 ps at SS.
The figures below are the flow's own at the finish stage (router
extraction), all from the same placed database, the tree and later stages
run again.

Cause
-----

In the test modes every port counts from the mean scan_clk arrival at the
registers, and the lane-lock registers hang one level above the leaves so
that func setup against the FRL budget holds. The path report of lane 2::

    shift_ff: launch 198.7 ps (early), reference 256.5 ps (late), CRPR -17.5, slack -12.4
    func_ss:  launch 222.1 ps (late), clock-to-output and port buffer 70.8 ps, slack +27.1

The link tree's mean ran 35 ps behind the port registers at FF and 36 ps at
SS: most of the tree's latency is wire, which does not speed up at FF. Delay
cells on the data path do not close the gap, since each trades about 2.5 ps
of setup at SS for 1 ps of hold at FF (measured on lane 1 with BUFx2 and
HB1 to HB4 cells of each threshold: 0.39 to 0.42).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change to the tree
     - func setup, worst at SS (ps)
     - shift and capture hold, worst at FF (ps)
   * - first
     - as before (clock nets on M4 to M7, port registers lifted a level)
     - +2.8
     - -12.4
   * - a
     - lane-lock registers left on their leaves
     - -31.1
     - +3.1
   * - b
     - clock gates lifted a level as well
     - -74.0
     - -13.6
   * - d
     - old grid, new abstracts (to see whether the grid moved the tree)
     - +1.8
     - -10.7
   * - e
     - port registers asked 20 ps early of the tree builder, no lift
     - -13.2
     - +0.3
   * - f
     - as e, tree built with every mode loaded and useful skew allowed
     - -4.0
     - -13.3
   * - g
     - port registers asked 10 ps early, no lift
     - -23.0
     - +4.5
   * - i
     - clock nets on M6 and M7
     - +10.8
     - +1.2
   * - j
     - as i, all 56 FRL port registers lifted
     - +13.1
     - +3.7
   * - k
     - as i, only the four lane-lock registers lifted, test-mode budgets
       read again on each stage's wires
     - +8.6
     - +4.1
   * - l
     - as k, the lane-lock registers on a buffer of their own at the depth
       of their leaf (kept)
     - +4.7
     - +3.7

Run d showed that the old grid gives the same miss, so the old layout's pass
(+16.8 ps) came from where its tree happened to fall. Run i routes the
clock nets on M6 and M7, the two signal layers of least resistance, which
shortens the wire-bound part of the tree and brings its mean closer to the
port registers.

Sign-off's own timing then showed two more things. First, every flow stage
that loads all modes read the constraints before its parasitics, so the
tester's reference register was picked from unrouted timing: the flow read
-3.2 ps of test-mode hold where sign-off's slack check passed. The stages and
``check_hold`` now read the constraints again on their wires (run k).
Second, sign-off's clocks check allows a port register 50 ps from the tree's
mean arrival, and on the faster tree the lifted registers came 54 to 55 ps
ahead (run j: nine input registers, run k: lane 3's lock register). In run l
only the four lane-lock registers get a buffer of their own, fed at the
depth of their leaf, and the other port registers stay on their leaves. The
link tree then spans 214.0 to 253.3 ps at SS (39.3 ps of skew, against 70.7
in run j).

Open
----

The FRL port registers stand at up to 245.0 ps at SS (the input registers on
their leaves), over the plan's 200 ps. On this tree the plan's 200 ps and
sign-off's 50 ps around a mean near 240 ps leave a window of about 10 ps,
and one level of lift already overshoots it, so the target stays open in
``signoff/pending``. A tree with a lower mean would be needed.
