Timing margins of the signed-off layout
=======================================

The layout of the latest whole sign-off (the release 1.1 ECO layout, whole
sign-off with ``--record``; release 1.0's layout with the video mute patch,
record Video mute ECO on release 1.0) meets setup and hold in every mode
and corner, but with little to spare in a few places. Apart from the
endpoints of the section Release 1.1 against release 1.0 below, every
slack of ``runs/margins.txt`` is that of release 1.0's layout (record
Sign-off from a clean checkout, fifth run, a fresh clone of f9b1914). ``make margins`` runs
``scripts/worst_endpoints.py`` on the sign-off's timing folders and writes
``runs/margins.txt``: the ten worst setup and hold endpoints of func, shift
and capture at SS and FF, and the five worst paths from input ports and to
output ports, each with its slack, start point and path group. The slacks
are the sign-off's own (extracted wires, 5% OCV). The classes below cover
every thin endpoint of that file.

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
     - +5.9
     - clock latency of the register under the 650 ps output budget
     - a shorter clock path to the four lane-lock registers
   * - FRL input registers
     - func, SS, setup
     - u_lane2.bits[3] from frl_rx_data[27]
     - +14.7
     - hold cells for the 40 ps minimum input delay
     - fewer hold cells
   * - scan paths in the block buffer
     - every mode, FF, hold
     - u_rs.u_cbuf.g_bank[6].g_row[5].data[1] (SI)
     - +5.9
     - skew between two gated branches, no cell on the path
     - a larger hold margin on the routed wires
   * - test-mode outputs
     - shift and capture, FF, hold
     - frl_lane_lock[3]
     - +27.1
     - lane-lock register against the register at the mean scan_clk
       arrival (path not read)
     - a later lane-lock clock at FF
   * - test-mode scan inputs
     - shift and capture, FF, hold
     - u_rs.u_cbuf.g_bank[14].g_row[8].data[46] from scan_in[9]
     - +12.1
     - path not read
     - more hold cells on the scan inputs

Everything else has room. Func setup at FF is at least +105.3 ps (the same
lane-lock outputs) and hold at SS at least +20.3 ps (a block buffer scan path
into u_rs.u_cbuf.g_bank[4].g_row[1].data[63]). In func mode scan_in[15]
keeps +27.3 ps of hold at FF into u_timing.word[1][23] under its 0 ps
minimum delay, with one BUFx2 hold cell after the input buffer. Setup in
shift and capture is at least +5,907.0 ps (pix_rst_n to u_timing.word[1][43]
under the 2.5 ns input delay of the 10 ns scan_clk period).

Compared with the fourth run, the layout before the fix, the thinnest setup
rose from +2.1 to +5.9 ps and the thinnest hold from +4.0 to +5.9 ps. The FRL
inputs lost 18.2 ps of setup (+32.9 before), test-mode output hold gained
2.8 ps and the scan inputs lost 2.5 ps.

Lane-lock outputs
-----------------

The FRL output budget counts from the clock at the pin, so the whole latency
of the lane-lock register adds to the data path. At SS the data must leave by
320 ps (the 1,000 ps period less 30 ps of uncertainty and the 650 ps output
delay)::

    u_lane0.locked/CLK              235.2 ps
    clock to QN (SDFHx4, SLVT)       46.7
    inverter (INVx6)                  8.6
    port buffer (BUFx12f)            21.5
    port wire                         2.1
    arrival 314.1, required 320.0, slack +5.9

Each lane-lock register now has its own BUFx8 clock buffer (clkbuf_port_0 to
clkbuf_port_3) below clkbuf_4_1__f (lanes 0 and 1) or clkbuf_4_2__f (lanes 2
and 3), and the four are clocked within 1.3 ps of each other (233.9 to 235.2
ps at SS). These are late arrivals of the launching clock, as the setup path
reports give them: OpenROAD's timer with the SS libraries alone, sign-off's
own extraction, propagated clocks without source latency and the
constraints' 5% late derate on cells and nets. Lane 0 is the worst because
of its output stage. Its QN drives 3.5 fF against 2.4 fF for the other
lanes, and its inverter drives two loads (5.7 fF), so it takes 78.9 ps from
clock to pin where lane 3 takes 71.9 ps. An output stage like lane 3's would
give lane 0 about 7 ps (estimate from these delays, not run). More than that
needs an earlier clock for all four registers, which costs test-mode output
hold at FF (below).

Lane-lock clock in the clock tree check
---------------------------------------

The specification's window table, from ``make check_clock_tree``, gave these
registers 212.8 to 214.0 ps at SS in release 1.0. That figure was the
midpoint of the early and late arrival in the router's timer, with the SS,
TT and FF libraries in one session and the router's own extraction, in which
the 5% derates about cancel. The check now takes the late arrival at SS, as
the setup check launches from it, and the early arrival of scan_clk at FF,
as test-mode hold does. It was run on a copy of release 1.0's routed
database and compared with the release run's timing folders:

.. list-table::
   :header-rows: 1

   * - output
     - late arrival at SS, check / sign-off (ps)
     - setup, check / sign-off (ps)
     - test-mode hold at FF, check / sign-off (ps)
   * - frl_lane_lock[0]
     - 233.4 / 235.2
     - +7.7 / +5.9
     - +19.0 / +32.3
   * - frl_lane_lock[1]
     - 232.4 / 234.2
     - +13.8 / +11.9
     - +15.4 / +28.8
   * - frl_lane_lock[2]
     - 232.1 / 234.0
     - +14.5 / +12.7
     - +14.7 / +28.0
   * - frl_lane_lock[3]
     - 232.1 / 233.9
     - +16.0 / +14.2
     - +13.8 / +27.1

The data path from the register to the pin takes 78.9 ps in both timers, so
the 1.7 to 1.9 ps of setup lie in the clock path. Sessions were set up by
hand to split it, on the same database and constraints. Two sessions of the
router's timer with sign-off's SS parasitics, one with the three corners
and one with SS alone, still put the registers at 232.2 to 233.5 ps. A
session of OpenROAD with SS alone and func mode, on the release DEF and the
same parasitics, gave 235.2 ps and +5.9 ps for lane 0, as sign-off does.
The timers differ at the link clock multiplexer, whose output slew is
20.0 ps in the router's timer and 26.9 ps in OpenROAD's (router / OpenROAD,
in ps)::

    u_link_clk_mux.u_mux/Y (AO22x2)   slew 20.0 / 26.9   at 28.6 / 28.6
    clkbuf_0__2070_/Y (BUFx24)        slew 16.2 / 16.8   at 54.1 / 55.7

The check therefore requires 2 ps of setup margin at the late edge. The
test-mode hold margins of the check are 13.3 ps smaller than sign-off's.
Its session picks u_rs.u_cbuf.g_bank[10].g_row[13].data[35] as the register
nearest the mean scan_clk arrival over the three corners, where sign-off at
FF alone picks u_rs.u_cbuf.g_bank[14].g_row[3].data[28]. How much of the
13.3 ps that choice accounts for was not split out. The check errs on the
safe side there. The midpoint figure remains the one that sign-off's clock
check lists for the registers (213.7 to 214.9 ps at SS in the release run),
and the check still judges the 56 FRL port registers against the link mean
on it.

FRL input registers
-------------------

frl_rx_data[27] arrives at 650 ps and passes eight BUFx4 hold cells, the
input buffer (BUFx2) and four more hold cells (two BUFx4, two BUFx2), 498.2 ps
at SS, to reach u_lane2.bits[3] at 1,148.2 ps. The register is clocked at
207.9 ps on the early capture edge (clkbuf_leaf_14, a BUFx8 with 51 loads),
so with 30 ps of uncertainty and 15 ps of setup time the data is required by
1,162.9 ps. The hold cells serve FF, where the minimum input delay is 40 ps.
Every FRL input keeps at least +40.9 ps of hold at FF (frl_rx_data[2] into
u_lane0.bits[2]). A BUFx4 hold cell takes 41 ps at SS, so one fewer on each
input would give about 41 ps of setup (estimate, not run). What it would
take from hold at FF was not read from this run.

Scan paths in the block buffer
------------------------------

The worst hold of the block, +5.9 ps at FF, lies on scan paths of the block
buffer, QN of one row's register straight into SI of the next stage. The SI
check of a scan flip-flop stays timed in func mode with scan_en low, so func,
shift and capture share these figures. The two rows hang on their own clock
gates below clkbuf_leaf_6__2070_::

    launch  u_rs.u_cbuf.g_bank[6].g_row[4].data[1]/CLK     144.6 ps
    clock to QN, wire to SI                                 42.0     arrival 186.6
    capture u_rs.u_cbuf.g_bank[6].g_row[5].data[1]/CLK     180.9
    uncertainty +8.0, CRPR -15.1, hold time +6.8                     required 180.7

Below the common buffer the capture branch takes 86.7 ps and the launch
branch 65.4 ps, and the 21.3 ps of skew is the limit. The routed repair works
to a 3 ps hold margin, and the ten worst of these paths stop between 5.9 and
6.6 ps. A larger routed margin would lift them. Their setup was not read.
The router's hold cells take 6.22% of the standard-cell area against 8%
allowed (record Rebuild after the late-island fix).

Test-mode outputs and scan inputs
---------------------------------

In shift and capture every port budget counts from the register nearest the
mean scan_clk arrival. frl_lane_lock[3] has +27.1 ps of hold at FF (lanes 2,
1 and 0 +28.0, +28.8 and +32.3 ps), and +41.9 ps at SS. A lane-lock register
clocked earlier at FF loses the same time here, so the two lane-lock classes
pull against each other. scan_in[9] reaches the first stage of its chain,
u_rs.u_cbuf.g_bank[14].g_row[8].data[46], with +12.1 ps of hold at FF, and
scan_in[11], [7], [1] and [13] follow within 1.1 ps. Neither path is among
the reports' paths, so their clock arrivals and cells were not read.

How the figures were read
-------------------------

The sign-off keeps five path reports for each path group. They hold the four
lane-lock outputs and the FRL input setup path at SS, the block buffer's scan
path and scan_in[15] at FF. The test-mode paths and the FRL input hold were
not among them. No timing session was run for this record, TT was not
listed, and the estimates above were not tried in a layout.

The record run's slacks in ``runs/margins.txt`` were taken from its own
folders. A release sign-off (``signoff run --release``) of the same clone and
the same routed database then wrote over those folders before the path
reports had been read in full, so the path lines above are from the release
run's reports. ``scripts/worst_endpoints.py`` gives the same file on both
runs but for the first line, so the two agree on every listed endpoint.

The script reads every record of ``sta.tsv`` and every line of
``setup.rpt`` and ``hold.rpt``. It stops on a missing file, an unknown
record or line, a file without its last record or slack line, a report
path that ``sta.tsv`` lacks or puts in another path group, and a worst
slack that differs from ``report.json``. It was run on copies of the fourth
run's folders with one file cut short, and stopped::

    worst_endpoints: build/margins/bad_report/timing/func/FF/hold.rpt: last path has no slack line, the file is cut short
    worst_endpoints: build/margins/bad_tsv/timing/shift/SS/sta.tsv: no end record, the file is cut short

``make margins`` then ended with an error and left ``runs/margins.txt`` as
it was. A report line replaced by other text, a removed ``hold.rpt`` and a
report whose link_clk paths were renamed to pix_clk were refused as well.
On the release run's folder, read while ``report.json`` was not yet
written, it stopped with ``report.json: missing``.

Release 1.1 against release 1.0
-------------------------------

The worst endpoints of the ECO layout (``make margins`` on the whole
sign-off with ``--record``) were compared entry by entry with those of
release 1.0's release run. Every listed endpoint of func mode, and every
hold endpoint, keeps its slack within 2 ps. The endpoints that moved by
more than 2 ps are all setup endpoints of shift and capture at SS, timed
from pix_rst_n under the 2.5 ns input delay of the 10 ns scan_clk period:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.0
     - release 1.1
   * - u_timing.word[1][43] D
     - +5,907.0 ps
     - +5,901.7 ps
   * - u_timing.word[1][58] D
     - +5,907.6 ps
     - +5,902.3 ps
   * - u_lbuf.rd_ptr[9] D
     - +5,911.4 ps
     - +5,907.4 ps
   * - u_timing.phantom[1] D
     - +5,919.3 ps
     - +5,914.0 ps
   * - u_lbuf.rd_ptr[10] D
     - +5,921.4 ps
     - +5,917.3 ps
   * - u_timing.word[1][27], [40], [48], [56] and [59] D
     - +5,927.0 to +5,930.7 ps
     - +5,921.7 to +5,925.4 ps

Each of these paths runs through net4076, a rebuffered control net of the
timing generator that enters the next-state logic of scramble_on, the word
queue and the line-buffer read pointer (found by tracing the fan-in of the
listed endpoints in release 1.0's netlist for the nets that the ECO routed
again). The copy of scramble_on's next-state logic for the line's mute
register is one more load on that net, which was routed again with the
patch, so the paths through it are 4.0 to 5.3 ps later. The same paths in func mode have the pix_clk period and do
not appear among the listed endpoints. No other listed endpoint moved by
more than 2 ps.
