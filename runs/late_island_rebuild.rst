Rebuild after the late-island fix
=================================

The pointer run, given a link period of 1.002 ns, failed on the frozen RTL
(LATE_ISLAND rose by 9, expected 10; design review W5, record Survivors 9
and 28). The timing generator now fetches no island record in a line's last
cycle unless the next line's record is held. All twelve runs of the run
list passed with the change (bench built by Verilator outside the sign-off
command, then ``signoff run --only design,bench,coverage,gatesim``: 4
passed, gate-level simulation 24 of 24). The change reopens the RTL freeze
at commit 3d0172d. Synthesis and every layout stage were rebuilt from the
same settings, with the outline unchanged.

Timing below is the router's own at the finish stage, worst over func,
shift and capture; the clock and hold figures are those of
``make check_clock_tree`` and ``make check_hold``.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold at FF (ps)
     - link_clk at SS (ps)
     - scan_clk insertion (ps)
     - hold cells
     - TT hold (ps)
   * - kept layout, frozen RTL
     - +2.5
     - +5.1
     - 217.2 to 254.8
     - 341.3
     - 5.58%
     - +12.3
   * - a: RTL change only
     - +8.7
     - +10.1
     - 212.3 to 261.5
     - 350.7 (miss)
     - not run
     - not run
   * - b: root buffer on macro feeds
     - +8.0
     - +8.2
     - 212.5 to 250.4
     - 341.0
     - 8.18% (miss)
     - +16.7
   * - c: as b, hold margin 5 ps (kept)
     - +7.7
     - +7.6
     - 212.8 to 250.6
     - 341.7
     - 6.22%
     - +10.1

Run a missed scan_clk insertion by 0.7 ps. The latest register,
u_lbuf.wr_ptr[9], hung on clkbuf_4_10__f, a BUFx8 that the tree builder
had sized for its 17 leaves. The tree stage then fed seven line-buffer
write clocks from the same net, so the buffer drove 42.8 fF with a 69.5 ps
slew and took 63 ps at SS::

    clkbuf_leaf_5__2070_/Y    BUFx24   40 loads   41.3 ps
    clkbuf_4_10__f__2070_/Y   BUFx8    17 loads   63.1 ps
    clkbuf_leaf_98__2070_/Y   BUFx8    50 loads   51.3 ps

In the tree stage a net that feeds two or more macro clock buffers now
takes the root buffer (BUFx24) as its driver. Three nets were changed
(one of link_clk with seven write clocks, two of pix_clk with four and
three read clocks). The latest link_clk register moved 11 ps earlier.

Run b then took 14,427 hold cells, 8.18% of the cell area against 8%.
Most of them stand on the scan hops from QN to SI, which carry no logic
and are timed in every mode. The hold stage and the repair after global
routing worked to a 10 ps margin on estimated wires, and the routed repair
to 3 ps on extracted ones. Run c takes 5 ps ahead of routing and keeps the
routed 3 ps, and ends with 10,469 hold cells (6.22%), every hold slack
positive at every corner in the router's timing and +10.1 ps at TT.

Run c is kept. Its sign-off is the record Sign-off from a clean checkout,
fifth run. The FRL port registers' window and the margins were measured
again on it (specification, Clock trees; record Timing margins).
