Timing margins of the signed-off layout
=======================================

Release 2.1 is release 2.0's routed layout with a metal-only change on its
spare cells (record Release 2.1 metal-only change). Its whole sign-off with
``--record`` (SIGNOFF PASS, 30 checks with the lock, called the record run
below) meets setup and hold in every mode and corner, with setup +6.6 ps and
hold +6.6 ps at worst, as release 2.0. Every slack in this record is from
that run unless another run is named. Of the 330 endpoints that release
2.0's list and this one share, none moved by more than 1.1 ps. ``make margins`` runs ``scripts/worst_endpoints.py``
on the sign-off's timing folders and writes ``runs/margins.txt``: the ten
worst setup and hold endpoints of func, shift and capture at SS and FF, the
five worst paths from input ports and to output ports, four classes of the
register files and one of the metal change. These are the five worst
clock-gating setup and hold checks at the ENA pins of the 18 register-file
gates at SS and FF, the five worst hold checks at the macros' write pins and
read pins at FF, and the five worst setup and hold checks into and out of
the five spare flip-flops that the metal change uses, with the synchronizer
hop and the new scan hops among them. Each line gives the slack, start point
and path group. The slacks are the sign-off's own (extracted wires, 5% OCV).
The classes below cover every thin endpoint of that file.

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
     - frl_lane_lock[1]
     - +6.6
     - clock latency of the register (239.4 ps) under the 650 ps output budget
     - an earlier clock for lanes 1 to 3
   * - scan paths in the block buffer
     - every mode, FF, hold
     - u_rs.u_cbuf.g_bank[14].g_row[4].data[10] (SI)
     - +6.6
     - skew between two row gates' branches, no cell on the path
     - a larger hold margin on the routed wires
   * - register-file write pins
     - every mode, FF, hold
     - u_lbuf.u_ram[3].u_macro/waddr_in[1]
     - +6.9
     - the macro view's 50 ps hold time, with wclk 38.5 ps after the write
       register's clock (estimate, typical-only macro view)
     - hold delay on the write nets
   * - test-mode scan inputs
     - shift and capture, FF, hold
     - u_rs.u_cbuf.g_bank[7].g_row[6].data[35] from scan_in[10]
     - +13.9
     - path not read
     - more hold cells on the scan inputs
   * - register-file read pins
     - every mode, FF, hold
     - u_pq.u_ram.u_macro/raddr_in[2]
     - +19.0
     - path not read (estimate, typical-only macro view)
     - hold delay on the read nets
   * - test-mode outputs
     - shift and capture, FF, hold
     - frl_lane_lock[0]
     - +24.2
     - lane-lock register against the register at the mean scan_clk arrival
       (path not read)
     - a later lane 0 clock at FF
   * - link status counters
     - func, SS, setup
     - u_link_status.count[6][15] from u_lane1.hdr_error
     - +28.1
     - 885.5 ps of RVT logic on the counter's carry chain
     - faster cells on that chain
   * - metal-change flip-flops, synchronizer and new scan hops
     - every mode, FF, hold
     - spare_50_flop (SI) from spare_39_flop, the scan hop between the two
       synchronizer stages
     - +29.1
     - clock to QN of an SDFHx1 on the same cfg_clk leaf as its capture, no
       cell on the path
     - spare_50_buf2, held in reserve for this hop
   * - register-file clock gates, hold
     - every mode, FF
     - u_lbuf.u_ram[4].u_rclk_gate.u_icg/ENA from u_lbuf.rd_ptr[0]
     - +87.5
     - path not read
     - none needed
   * - register-file clock gates, setup
     - func, SS
     - u_lbuf.u_ram[5].u_wclk_gate.u_icg/ENA from u_lbuf.ram_we[5]
     - +563.3
     - the write enable register to its gate in one link cycle (path not read)
     - none needed

Everything else has room. pll_lock reaches the new synchronizer's first
stage (spare_39_flop) with +839.9 ps under its 1 ns bound at SS, and the
other paths into the metal change's flip-flops keep at least +1,236.2 ps of
cfg_clk setup at SS. Func setup at FF is at least +109.6 ps (the same
lane-lock outputs), and the other func setup endpoints at SS are at least
+38.0 ps (u_parser.reserved[5] from u_parser.d_gen_island[0]). The FRL inputs
keep +40.6 ps of setup at SS (frl_rx_data[3] into u_lane0.bits[3]) and
+31.9 ps of hold at FF (frl_rx_data[14] into u_lane1.bits[2]). Hold at SS is
at least +23.8 ps, a scan path from u_rs.group_data[62] into the SI pin of
u_deskew.grp_data[57] on one leaf buffer. In func mode scan_in[15] keeps
+25.9 ps of hold at FF into u_timing.word[0][52] under its 0 ps minimum
delay. Setup in shift and capture is at least +5,806.2 ps (pix_rst_n to
u_timing.line[3] under the 2.5 ns input delay of the 10 ns scan_clk period).

Lane-lock outputs
-----------------

The FRL output budget counts from the clock at the pin, so the whole latency
of the lane-lock register adds to the data path. At SS the data must leave by
320 ps (the 1,000 ps period less 30 ps of uncertainty and the 650 ps output
delay). The thinnest lane is now lane 1::

    u_lane1.locked/CLK              239.4 ps
    clock to QN (SDFHx4, SLVT)       44.6
    inverter (INVx4)                  7.7
    port buffer (BUFx12f)            17.9
    port wire                         3.7
    arrival 313.4, required 320.0, slack +6.6

Each lane-lock register has its own BUFx8 clock buffer (clkbuf_port_0 to
clkbuf_port_3). All four hang below clkbuf_leaf_2__2070_, but on two branches.
clkbuf_port_0 is fed from clkbuf_5_3__f__2070_, and clkbuf_port_1 to
clkbuf_port_3 share clkbuf_6_6__f__2070_ one level further down. The setup
reports give the late arrivals and data paths at SS, and ``runs/margins.txt``
the test-mode hold:

.. list-table::
   :header-rows: 1

   * - output
     - clock at the register (ps)
     - clock to pin (ps)
     - setup at SS (ps)
     - test-mode hold at FF (ps)
   * - frl_lane_lock[0]
     - 228.2
     - 78.6
     - +13.2
     - +24.2
   * - frl_lane_lock[1]
     - 239.4
     - 74.0
     - +6.6
     - +31.9
   * - frl_lane_lock[2]
     - 238.9
     - 74.1
     - +7.0
     - +30.6
   * - frl_lane_lock[3]
     - 239.6
     - 70.5
     - +9.9
     - +29.3

No sizing was applied to lane 0's output stage in release 2.0. Its QN still
drives two loads (4.1 fF), and the stage takes 78.6 ps from clock to pin
against 70.5 to 74.1 ps for the other lanes. Lane 0 is no longer the limit,
because its register is clocked 10.7 to 11.4 ps earlier than the other three.
In sign-off lane 0's setup (+13.2 ps) is still below its test-mode hold at FF
(+24.2 ps), which is now the worst of the four. Lanes 1 to 3 can gain setup
from an earlier clock on their branch, as long as their test-mode hold at
FF, 29.3 to 31.9 ps, covers it (estimate from these slacks, not run).

Lane-lock clock in the clock tree check
---------------------------------------

``make check_clock_tree`` on the final layout places each lane-lock register
in a window at SS from its late link_clk arrival and its early scan_clk
arrival at FF, and requires 2 ps of setup margin at the late edge. It uses
the router's timer with the SS, TT and FF libraries in one session and the
router's own extraction, so its figures are not sign-off's. Its "FRL output"
lines against the record run:

.. list-table::
   :header-rows: 1

   * - output
     - late arrival at SS, check / sign-off (ps)
     - setup, check / sign-off (ps)
     - test-mode hold at FF, check / sign-off (ps)
     - window at SS, check (ps)
   * - frl_lane_lock[0]
     - 224.9 / 228.2
     - +16.3 / +13.2
     - +5.4 / +24.2
     - 216.9 to 241.2
   * - frl_lane_lock[1]
     - 236.1 / 239.4
     - +10.2 / +6.6
     - +12.8 / +31.9
     - 217.5 to 246.3
   * - frl_lane_lock[2]
     - 235.7 / 238.9
     - +10.3 / +7.0
     - +11.6 / +30.6
     - 218.8 to 246.0
   * - frl_lane_lock[3]
     - 236.4 / 239.6
     - +13.1 / +9.9
     - +10.4 / +29.3
     - 221.3 to 249.5

The data paths agree within 0.3 ps, so the difference lies in the clock path.
The check puts the registers 3.2 to 3.3 ps earlier than sign-off does, where
release 1.0's layout showed 1.8 ps. That is more than the 2 ps that the check
kept at the late edge, so a register that passed the check by that margin
alone could miss sign-off by about 1.3 ps. The check now keeps 4 ps there
(``scripts/clock_tree.tcl``, after this record's run). On this layout every
lane keeps at least +6.6 ps in sign-off. Where along the clock path the 3.3 ps arise was not read. The check's
test-mode hold margins are 18.8 to 19.1 ps below sign-off's (13.3 ps on
release 1.0), and in the check lane 0's hold (+5.4 ps) is its thinner side.

Scan paths in the block buffer
------------------------------

The worst hold of the block, +6.6 ps at FF, lies on a scan path of the block
buffer, QN of one row's register straight into SI of the next stage. The SI
check of a scan flip-flop stays timed in func mode with scan_en low, so func,
shift and capture share these figures. The two rows hang on their own clock
gates below clkbuf_leaf_0__2070_::

    launch  u_rs.u_cbuf.g_bank[14].g_row[2].data[10]/CLK    149.8 ps
    clock to QN, wire to SI                                  39.2     arrival 189.0
    capture u_rs.u_cbuf.g_bank[14].g_row[4].data[10]/CLK    183.5
    uncertainty +8.0, CRPR -15.9, hold time +6.8                      required 182.4

The capture row's gate takes 39.0 ps from clkbuf_leaf_0__2070_ against
22.9 ps for the launch row's, and the two branches below that buffer differ
by 17.9 ps. The ten worst hold endpoints of func at FF lie between 6.6 and
7.4 ps, all link_clk scan paths but one write pin. The other groups' worst
holds at FF in the hold report are also scan paths without a cell: +7.5 ps in
pix_clk (u_lbuf.rd_data[42] into u_timing.word[2][42]) and +15.1 ps in
cfg_clk (u_config_xfer.src_hold[82] into u_regs.v_back_q[3]). The routed
repair works to a 3 ps hold margin (eco_hold_margin in the flow settings), and
a larger one would lift them. Their setup was not read.

Register-file clock gates and pins
----------------------------------

Each of the 18 gates is an ICGx2 whose clock pin hangs one level above its
registers' leaf, and a BUFx12f beside the macro drives the macro's clock pin
alone from the gate (clkbuf_macro_0 to clkbuf_macro_17). The enables are
timed at the gates' ENA pins in every mode. The write side runs on link_clk
and the read side on pix_clk, both on scan_clk in test modes, and shift and
capture give the same hold slacks as func.

.. list-table::
   :header-rows: 1

   * - class
     - worst endpoint
     - start point
     - slack (ps)
   * - clock-gating setup, func, SS
     - u_lbuf.u_ram[5].u_wclk_gate.u_icg/ENA
     - u_lbuf.ram_we[5]
     - +563.3
   * - clock-gating setup, shift and capture, SS
     - u_pq.u_ram.u_rclk_gate.u_icg/ENA
     - pix_rst_n
     - +5,966.1
   * - clock-gating hold, every mode, FF
     - u_lbuf.u_ram[4].u_rclk_gate.u_icg/ENA
     - u_lbuf.rd_ptr[0]
     - +87.5
   * - clock-gating hold, every mode, SS
     - u_lbuf.u_ram[4].u_rclk_gate.u_icg/ENA
     - u_lbuf.rd_ptr[0]
     - +186.5
   * - write pins, hold, every mode, FF
     - u_lbuf.u_ram[3].u_macro/waddr_in[1]
     - u_lbuf.ram_waddr[1]
     - +6.9
   * - read pins, hold, every mode, FF
     - u_pq.u_ram.u_macro/raddr_in[2]
     - u_pq.pop_ptr[1]
     - +19.0

The worst write gate at FF holds +102.8 ps (u_lbuf.u_ram[4] from
u_lbuf.ram_we[4]). The gate paths are not among the reports' paths. The
write pin path is::

    u_lbuf.ram_waddr[1]/CLK                              142.0 ps
    clock to QN (SDFHx1), INVx5 with six loads, wire      89.9     arrival 231.9
    u_lbuf.u_ram[3].u_macro/wclk                         180.5
      (ICGx2 at 163.2 ps, then clkbuf_macro_6)
    uncertainty +8.0, CRPR -13.4, macro hold time +50.0             required 225.0

The gated wclk comes 38.5 ps after the register that launches the address,
and the macro view asks 50 ps of hold. The next write pins are u_lbuf.u_ram[4].u_macro/wen_in (+8.8 ps, from
u_lbuf.ram_we[4]) and wdata_in[21] of u_lbuf.u_ram[3] (+10.8 ps). On the
read side ren_in of u_lbuf.u_ram[6] follows at +19.5 ps, and these paths were
not read. The macros' timing views are typical only, so every slack at a
macro pin is an estimate, as the sign-off notes.

The first release 2.0 layout, which differs in the tree stage only, had ICGx1
gates and BUFx4 buffers at the wclk pins (BUFx12f at rclk, as now). ``scripts/worst_endpoints.py``
on that layout's whole sign-off gave:

.. list-table::
   :header-rows: 1

   * - class
     - first layout (ps)
     - final layout (ps)
   * - clock-gating setup, func, SS
     - +565.4
     - +563.3
   * - clock-gating hold, FF
     - +89.0
     - +87.5
   * - write pins, hold, FF
     - +5.0 (u_lbuf.u_ram[4] waddr_in[4])
     - +6.9
   * - read pins, hold, FF
     - +17.2 (u_lbuf.u_ram[5] raddr_in[1])
     - +19.0

Test-mode outputs and scan inputs
---------------------------------

In shift and capture every port budget counts from the register nearest the
mean scan_clk arrival, at FF u_rs.u_cbuf.g_bank[15].g_row[7].data[51].
frl_lane_lock[0] has +24.2 ps of hold at FF (lanes 3, 2 and 1 +29.3, +30.6
and +31.9 ps), and +46.2 ps at SS. A lane-lock register clocked earlier at FF
loses the same time here, so the two lane-lock classes pull against each
other. scan_in[10] reaches the first stage of its chain,
u_rs.u_cbuf.g_bank[7].g_row[6].data[35], with +13.9 ps of hold at FF, and
scan_in[1], [8] and [3] follow within 0.8 ps. Neither path is among the
reports' paths, so their clock arrivals and cells were not read.

Link status counters
--------------------

u_link_status.count[6][15] is the top bit of one of the link status
counters. Its
path from u_lane1.hdr_error runs through three full adders and a chain of
OR, NOR, NAND and AND gates, all RVT, 885.5 ps from clock to D. The launching register sits on
a BUFx4 leaf with 26 loads at 260.7 ps, and the capturing one at 207.3 ps on
the early edge, so the path leaves +28.1 ps at SS. The next endpoint,
count[6][14], has +35.6 ps.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are those of its release run (``make signoff`` with
``--release`` on a clean checkout of 891cbdc). The earlier record's table
gave release 1.0's +27.1 ps for the test-mode outputs, and release 1.1's run
listed +26.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ps)
     - release 2.0 (ps)
   * - worst setup (func, SS, lane-lock outputs)
     - +5.9 (frl_lane_lock[0])
     - +6.6 (frl_lane_lock[1])
   * - worst hold (every mode, FF, block buffer scan paths)
     - +5.9
     - +6.6
   * - test-mode outputs (shift and capture, FF, hold)
     - +26.5 (frl_lane_lock[3])
     - +24.2 (frl_lane_lock[0])
   * - FRL input setup (func, SS)
     - +14.7
     - +40.6
   * - FRL input hold (func, FF)
     - +40.9
     - +31.9
   * - test-mode scan inputs (FF, hold)
     - +12.6
     - +13.9

The thinnest setup and hold each rose by 0.7 ps. Lane 0 has changed places
on both sides. Its earlier clock gives it the most setup and the least
test-mode hold of the four lanes, the reverse of release 1.1. The FRL inputs
gained 25.9 ps of setup and lost 9.0 ps of hold. The register-file classes are new in release 2.0.

How the figures were read
-------------------------

The sign-off keeps five path reports for each path group. From the record
run's reports were read the lane-lock outputs and the link status path at SS,
the SS hold scan path, and at FF the block buffer's scan path, the write pin
path and the worst pix_clk and cfg_clk paths. The test-mode paths, the scan
inputs, the clock gates, the read pins and the FRL inputs were not among
them. No timing session was run for this record, TT was not listed, and the
estimates above were not tried in a layout.

The script reads every record of ``sta.tsv`` and every line of ``setup.rpt``
and ``hold.rpt``. It stops on a missing file, an unknown record or line, a
file without its last record or slack line, a report path that ``sta.tsv``
lacks or puts in another path group, and a worst slack that differs from
``report.json``. The macros and gates have no sink record in ``sta.tsv``, so
their path group comes from their side's clock (wclk on link_clk, rclk on
pix_clk, scan_clk in test modes). Report paths that end at them must agree,
and so must the launching clock of every hold path into them, because hold
between clocks is false. The script also stops when one of the 18 gates has
no setup or hold check at ENA, or one of the nine macros has no hold check on
its write or read side at FF. It was run on copies of the first release 2.0
layout's sign-off folder with one fault each, and stopped::

    worst_endpoints: build/margins/no_report/timing/capture/FF/hold.rpt: missing
    worst_endpoints: build/margins/cut_report/timing/func/SS/setup.rpt: last path has no slack line, the file is cut short
    worst_endpoints: build/margins/odd_line/timing/func/FF/hold.rpt:40: unparsed line 'garbage line'
    worst_endpoints: build/margins/no_gate/timing/shift/SS: no setup check at ENA of u_pq.u_ram.u_rclk_gate.u_icg
    worst_endpoints: build/margins/no_read_pins/timing/func/FF: no hold check at the read pins of u_lbuf.u_ram[3]

With the two sides' clocks swapped in a copy of the script, it stopped on a
hold path to u_lbuf.u_ram[7].u_macro/wdata_in[27] launched by link_clk.
``make margins`` on the no_gate copy ended with an error and left
``runs/margins.txt`` as it was.
