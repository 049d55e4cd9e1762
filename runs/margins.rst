Timing margins of the signed-off layout
=======================================

The layout of the latest whole sign-off (record Sign-off from a clean
checkout, fourth run, a fresh clone of 0da3664) meets setup and hold in
every mode and corner, but with little to spare in a few places.
``make margins`` runs ``scripts/worst_endpoints.py`` on the sign-off's
timing folders and writes ``runs/margins.txt``: the ten worst setup and
hold endpoints of func, shift and capture at SS and FF, and the five worst
paths from input ports and to output ports, each with its slack, start
point and path group. The slacks are the sign-off's own (extracted wires,
5% OCV). The classes below cover every thin endpoint of that file.

.. list-table::
   :header-rows: 1

   * - class
     - mode, corner
     - worst endpoint
     - slack (ps)
     - limited by
     - margin from
   * - lane-lock outputs
     - func, SS, setup
     - frl_lane_lock[0]
     - +2.1
     - clock latency of the register under the 650 ps output budget
     - lane 0 on the branch of lanes 1 to 3, a link tree with a lower mean
   * - FRL input registers
     - func, SS, setup
     - u_lane0.bits[4] from frl_rx_data[4]
     - +32.9
     - hold cells for the 40 ps minimum input delay
     - fewer hold cells, a clock nearer the pin
   * - scan paths in the block buffer
     - every mode, FF, hold
     - u_rs.u_cbuf.g_bank[13].g_row[13].data[15] (SI)
     - +4.0
     - skew between two gated branches, no cell on the path
     - a larger hold margin on the routed wires
   * - test-mode outputs
     - shift and capture, FF, hold
     - frl_lane_lock[3]
     - +24.3
     - lane-lock register ahead of the tester's reference register
     - a link tree with a lower mean
   * - test-mode scan inputs
     - shift and capture, FF, hold
     - u_rs.u_cbuf.g_bank[11].g_row[9].data[44] from scan_in[7]
     - +14.6
     - first chain stage 38 ps after the reference register
     - more hold cells

Everything else has room: func setup at FF is at least +109.3 ps (the same
lane-lock outputs), hold at SS at least +30.3 ps, and setup in shift and
capture at least +6,007 ps (pix_rst_n to u_lbuf.rd_ptr[9] under the 2.5 ns
tester budget).

Lane-lock outputs
-----------------

The FRL output budget counts from the clock at the pin, so the whole
latency of the lane-lock register adds to the data path. At SS the data must
leave by 320 ps (the 1,000 ps period less 30 ps of uncertainty and the
650 ps output delay)::

    u_lane0.locked/CLK              248.4 ps
    clock to QN (SDFHx4, SLVT)       43.8
    inverter and port buffer         24.8
    port wire                         0.9
    arrival 317.9, required 320.0, slack +2.1

The cells are SLVT already, so latency is the only large term. Lane 0's
register is clocked about 13 ps later than those of lanes 1 to 3 (235.0 ps
for lane 1 and 236.4 ps for lane 3 at SS, lane 2 alike by its slack). Its
branch passes clkbuf_leaf_0, a 19-load buffer, and the
BUFx8 clkbuf_4_8_0 (39.0 ps), where lane 1's passes clkbuf_3_0_0 and the
BUFx12f clkbuf_4_4_0 (27.6 ps). Feeding lane 0's port buffer from the branch
of lanes 1 to 3 would give it up to 13 ps, an estimate from these delays
that was not run. Any earlier clock for all four registers is bounded by
test-mode output hold, below.

FRL input registers
-------------------

frl_rx_data[4] arrives at 650 ps and passes the input buffer and twelve hold
cells (nine BUFx4, three BUFx2), 494 ps at SS, to reach u_lane0.bits[4] at
1,146.2 ps. The register is clocked at 224.0 ps, so the data is required by
1,179.0 ps. The hold cells serve FF, where the minimum input delay is 40 ps
and the register clocks at 173.0 ps. Every FRL input keeps at least
+40.7 ps of hold at FF (frl_rx_data[31] into u_lane2.bits[7]), 30 ps more
than the flow's 10 ps hold margin. A BUFx4 hold cell costs 41 ps at SS and
16.5 ps at FF, so one fewer on each input would leave about 24 ps of hold
at FF and give about 40 ps of setup at SS (estimate, not run). An earlier
clock at these registers helps as well, since the hold cells that it saves
at SS outweigh the latency that it takes from the setup requirement.

Scan paths in the block buffer
------------------------------

The worst hold of the block, +4.0 ps at FF, lies on scan paths of the block
buffer, QN of one row's register straight into SI of the next stage. The
SI check of a scan flip-flop stays timed in func mode with scan_en low, so
func, shift and capture share these figures. The two registers hang on
clock gates under different branches of the link tree::

    launch  u_rs.u_cbuf.g_bank[13].g_row[9].data[15]/CLK    145.1 ps
    clock to QN, wire to SI                                   40.8     arrival 185.9
    capture u_rs.u_cbuf.g_bank[13].g_row[13].data[15]/CLK   178.2
    uncertainty +8.0, CRPR -9.6, hold time +5.3                        required 181.9

The 33 ps of skew between the two gated branches is the limit. The routed
repair of the ECO stage works to a 3 ps hold margin, and the ten worst of
these paths stopped between 4.0 and 6.1 ps. A larger routed margin would
lift them at no cost to setup, since the same paths keep more than 500 ps
of setup in func at SS. Hold cells take 5.58% of the standard-cell area,
against 8% allowed.

Test-mode outputs and scan inputs
---------------------------------

In shift and capture every port budget counts from the register nearest the
mean scan_clk arrival (218.2 ps at FF), u_rs.u_cbuf.g_bank[15].g_row[14].data[2],
whose early clock arrives at 201.7 ps. frl_lane_lock[3] at FF::

    launch  u_lane3.locked/CLK (early)                       198.2 ps
    clock to QN, inverter, port buffer and wire               35.8     arrival 234.0
    reference 201.7, uncertainty +8.0, output delay 0                  required 209.7
    slack +24.3

A lane-lock register clocked earlier by some time at FF loses the same time
here, so the two lane-lock classes pull against each other: lane 3 could
move about 24 ps earlier at FF, and lane 0 only 2.1 ps later at SS. Only a
link tree whose mean lies nearer the lane-lock registers gives both, as the
records FRL lane-lock outputs in shift and capture and Clock tree targets
found.

scan_in[7] reaches the first stage of its chain, clocked at 239.7 ps, 38 ps
after the reference register, through the input buffer and five BUFx2 hold
cells (69 ps at FF), which leave +14.6 ps. In func mode the same paths keep
more than 770 ps of setup under their 1 ns bound, so more hold cells on the
scan inputs cost nothing.

How the figures were read
-------------------------

The sign-off keeps five path reports for each path group, which hold the
lane 0 output and the FRL input setup paths at SS and the block buffer's
scan path at FF. The other paths above (lanes 1 and 3 at SS, the FRL input
hold and the test-mode paths at FF) were reported in an OpenROAD session on
the run's final database with its parasitics and libraries and the
project's constraints. That session gave the sign-off's slacks to 0.1 ps.
TT was not listed, and the estimates above were not tried in a layout.

The script reads every record of ``sta.tsv`` and every line of
``setup.rpt`` and ``hold.rpt``. It stops on a missing file, an unknown
record or line, a file without its last record or slack line, a report
path that ``sta.tsv`` lacks or puts in another path group, and a worst
slack that differs from ``report.json``. It was run on copies of the run's
folders with one file cut short, and stopped::

    worst_endpoints: build/margins/bad_report/timing/func/FF/hold.rpt: last path has no slack line, the file is cut short
    worst_endpoints: build/margins/bad_tsv/timing/shift/SS/sta.tsv: no end record, the file is cut short

``make margins`` then ended with an error and left ``runs/margins.txt`` as
it was. A report line replaced by other text, a removed ``hold.rpt`` and a
report whose link_clk paths were renamed to pix_clk were refused as well.
