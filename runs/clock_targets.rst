Clock tree targets: scan trunk and FRL port registers
=====================================================

Two targets of the specification's clock trees stood open after the second
whole sign-off: scan_clk reached its registers at up to 385.9 ps at SS
(350 ps allowed), and the FRL port registers were clocked at up to 245.0 ps
(200 ps allowed). Each run below rebuilt the clock tree and every later
stage from the same placed database (``6_repair``). Latencies are those of
``make check_clock_tree`` on the routed database at SS; setup and hold are
the flow's own at the finish stage (router extraction), worst over func,
shift and capture; TT hold and the hold-cell share are those of
``make check_hold``.

scan_clk trunk
--------------

The path report of the latest register in shift mode at SS showed where the
trunk's 133 ps went before the link multiplexer::

    scan_clk port                                2.1 ps
    port buffer BUFx2 (RVT), 71 ps slew         52.8 ps
    repeater BUFx12f, left by placement repair  28.9 ps
    trunk buffer BUFx12f                        27.7 ps
    branch buffer BUFx12f                       30.1 ps
    link multiplexer AO22x2                     29.5 ps

The placement's repair had buffered the long wire from the weak port buffer
to the trunk's centre. In the tree stage the port buffer now becomes a
BUFx12f in SLVT, which drives that wire alone, and the repeater is taken
out. The trunk to the multiplexer input fell from 146 ps to 55 ps at SS in
run d, and the branches stay balanced, since the change lies ahead of the
meeting point.

FRL port registers
------------------

The conflict is the one that the record FRL lane-lock outputs in shift and
capture describes: the registers behind frl_lane_lock must be early for the
functional output budget, and in shift and capture every output counts from
the mean scan_clk arrival, so early registers lose test-mode hold on the
same four outputs. This time the port registers were moved well ahead of
the tree's mean, with sign-off told of it by a ``[[timing.offset]]`` entry
(registers clocked apart for pin timing), which lifts the 50 ps limit around
the mean. The runs:

a
  Each group of port registers on one leaf moved to a buffer of its own,
  fed from the lowest ancestor net whose arrival, plus 30 ps for the
  buffer, came within 185 ps at the placement's estimate. The buffer stage
  took 45 to 66 ps instead, most of it on the long, heavily loaded feed
  nets from the tree's middle to the west edge.
b
  All 56 registers on four buffers along the west edge, one for each
  stretch, driven by one tap buffer beside the driver of a net of the tree.
  Every ancestor net and buffer size was tried on the placement's estimate,
  and the choice kept the latest register within 195 ps and the earliest as
  late as it could (BUFx4 stretches, BUFx12f tap, on the net below the
  root's second level). The routed figure came 7% under the estimate
  (194.0 estimated, 180.4 routed).
c
  As b, the estimate scaled by 0.93 for the routed figure; the choice became
  BUFx2 stretches and a BUFx8 tap on the same net, and this time the routed
  figure came only 4% under the estimate.
d
  Only the scan trunk change; the FRL port registers as in the signed-off
  layout, the four lane-lock registers on a buffer of their own at the
  depth of their leaf (kept).

.. list-table::
   :header-rows: 1

   * - run
     - FRL port registers (ps)
     - link tree (ps), skew
     - scan_clk insertion (ps)
     - setup (ps)
     - hold at FF (ps)
     - TT hold (ps)
     - hold cells
   * - second whole sign-off
     - up to 245.0
     - 214.0 to 253.3, 39.3
     - 385.9
     - +4.7
     - +3.7
     - +14.9
     - 5.59%
   * - a
     - up to 207.3
     - 187.5 to 256.7, 69.2
     - 343.1
     - +10.2
     - +3.4
     - not run
     - not run
   * - b
     - 176.0 to 180.4
     - 176.0 to 255.2, 79.2
     - 341.8
     - +9.2
     - -2.8
     - +3.3
     - 6.24%
   * - c
     - 196.0 to 200.6
     - 196.0 to 257.7, 61.7
     - 344.2
     - +24.7
     - -6.7
     - -1.4
     - 6.16%
   * - d (kept)
     - up to 246.8
     - 217.2 to 254.8, 37.6
     - 341.3
     - +2.5
     - +5.1
     - +12.3
     - 5.58%

In run c the hold misses are the four frl_lane_lock outputs in shift and
capture (path report on the finish database). The hold repair found them in
the hold, route and ECO stages and gave up (RSZ-0064): its smallest delay
cell costs about 35 ps at SS, and the same outputs had 24.7 ps of func
setup there. Run b read -2.8 ps in shift and capture at FF; its log was
overwritten by run c before the endpoints were read, so they are not known.
Both runs put the link domain's skew at 62 to 79 ps, near the 80 ps that the
specification allows, since the rest of the tree stayed where it was.

Outcome
-------

Run d is kept: scan_clk's insertion delay is met (341.3 ps at SS), and the
rest of the layout is as signed off. The FRL port registers stay at up to
246.8 ps, open in ``signoff/pending``. Runs a to c, with the earlier runs a
to l of the lane-lock record, show what limits it. By run c's slacks, the
registers behind frl_lane_lock have a window of about 208 to 222 ps at SS:
later, the functional output budget fails; earlier, test-mode output hold
does, and the window is narrower than the hold repair's smallest step. The
specification's 200 ps lies below it. The input registers alone could move
to 200 ps; that was not taken, since the target covers all 56 registers and
the lane-lock registers would still miss it.
