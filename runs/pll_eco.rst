Release 2.1 metal-only change
=============================

Release 2.1 adds the PLL lock-loss interrupt (specification, Registers) to
release 2.0's routed and filled layout in metal alone, with the spare cells
that release 2.0 placed for it (specification, Spare cells). The stage is
``flow/pll_eco.tcl`` (``make pll_eco``, stage 13_pll_eco), which ``make
signoff`` runs after ``make release20`` has rebuilt its start.

Start and reference
-------------------

``make release20`` unpacks commit c576678 into ``build/release20`` and runs
that commit's make file for its final DEF and GDS at the release's pinned
eight threads. The recipe fails unless the final DEF has the MD5
012536d871fa6a111e5017aea5f08f5e, that of the release run. The stage reads
its ``12_finish.odb``, the parasitics of its finish stage and its scan chain
list. The reference of the equivalence check is the resynthesized RTL of
release 2.1 (53,969 cells against 53,929 for release 2.0).

Patch
-----

The stage cuts the tie of 52 pins on 19 spares of groups 39, 40, 48, 49 and
50 and joins them to 19 new nets and 31 existing ones. The spares and their
functions are in the specification (Spare cells, Release 2.1), and the stage
writes them with each pin's net into ``build/flow/spares_used.tsv``, which
the sign-off configuration's crossing entry (``signoff/pll_eco.toml``,
compared with the build's copy by the sign-off's rebuilt check), the chain
list, the scan table, the clock tree check and the hold-cell share read.
Every existing net that the patch uses is checked by the stage against the
cell that drives it and a load that it feeds in release 2.0, so a start with
other names stops the stage.

.. list-table::
   :header-rows: 1

   * - flip-flop
     - register
     - cfg_clk leaf
     - enters the cfg chain between
   * - spare_39_flop
     - synchronizer stage 1
     - clknet_leaf_8
     - v_active_q[5] and spare_50_flop
   * - spare_50_flop
     - synchronizer stage 2
     - clknet_leaf_8
     - spare_39_flop and v_sync_q[4]
   * - spare_40_flop
     - previous value
     - clknet_leaf_14
     - r_id_q (three hold buffers) and src_hold[133]
   * - spare_48_flop
     - IRQ_STATUS bit 11
     - clknet_leaf_12
     - r_decerr_q (two hold buffers) and h_active_q[5]
   * - spare_49_flop
     - IRQ_ENABLE bit 11
     - clknet_leaf_7
     - nominal_q[8] and r_data_q[10]

Each flip-flop takes the leaf, and the scan_en net on SE, of its chain
neighbour, whose SI it takes over. The two hops of the cfg chain that carry
hold buffers (design review M3) lie on leaves 14 and 12, where the previous
value and IRQ_STATUS bit 11 enter. No hop with hold buffers lies beside
groups 39, 49 and 50, so the synchronizer stages and IRQ_ENABLE bit 11 enter
plain hops of their own leaves. The stage names the nearest free spare
buffer, or an inverter pair of one group, for each of the nine new hops
(spare_39_buf2, spare_50_buf2, spare_40_buf2, spare_48_buf2, spare_49_buf2,
and the inverter pairs of groups 39, 40, 48 and 50). None was needed.

Only the nets whose pins changed lost their wires: 19 new nets, the five
groups' tie nets and 26 existing signal, clock and scan nets. Global routing
ran incrementally and detailed routing ended with 0 violations after three
passes (11, 3 and 1 markers). The stage takes about a minute at eight
threads, and two build folders gave the same DEF (MD5
6d894654b83566d19ed86357a115b0cb).

Changes against release 2.0
---------------------------

``scripts/def_changes.py`` compares the final DEF with release 2.0's: all
439,569 components, fillers included, are equal in name, cell, place and
orientation. 54 nets have other wires, which is sign-off's nets_rerouted
figure: 19 new, 31 whose pins changed and 4 neighbours that the router moved
while it cleared its markers (``_0027_``, ``_0361_``,
``u_pix_snapshot_xfer._0543_``, ``u_regs._0097_``). No clock trunk net
moved. The nets whose pins changed are the four cfg_clk leaves 7, 8, 12 and
14, four scan_en nets (net885, net897, net2029, net7933), the four scan hop
nets that the flip-flops took over (_0339_, _0407_, net5686, net5688), the
five tie nets, the buffered pll_lock
(net687), two cfg reset buffers (net2837, net2838), the IRQ_STATUS clear
decode (net6398), the write strobe and data of bit 11 (u_regs._0473_,
u_regs._0037_), the IRQ_ENABLE lane 1 write and its inverse (u_regs._0712_,
u_regs._0713_), the three read decodes (u_regs._0100_, _0111_, _0113_), the
read multiplexer's bits 10 and 11 (u_regs._0332_, _0345_) and the cfg_irq
next state (u_regs._0911_).

``make check_masks`` compares the two GDS files layer by layer. It lists 12
layers that differ, M2 to M7 and V1 to V6, and none below V1. M1's drawing
differs in the form of its shapes only, with the same geometry, because every
new via's M1 enclosure lies inside a cell pin.

Results
-------

Sign-off's logic group on the ECO layout passed first: equivalence of the
whole patched netlist with the resynthesized RTL (scan held off), the RTL
check, crossings with the new synchronizer entry, and the frozen table (base
layers, pins, pin order and outline against release 2.0's final DEF, with
cells added, removed, resized and moved all 0). Its timing, layout and deck
groups passed next (``--only timing,layout,decks``), and the whole sign-off
with ``--record`` then ended in SIGNOFF PASS with 30 checks, the lock among
them. It renewed ``runs/signoff.csv``: against release 2.0's record, the
synthesized cells rose from 53,929 to 53,969, the excepted endpoints from 986
to 988 (the new synchronizer's crossing), the timed endpoints from 141,441 to
141,471 and the wire length from 487,066 to 487,469 um; power stayed at
50.79 mW and setup and hold at +6.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, worst (func, SS)
     - +6.6 ps
     - +6.6 ps
   * - hold, worst (FF)
     - +6.6 ps
     - +6.6 ps
   * - hold on the new flip-flops' hops, worst (FF)
     - -
     - +29.1 ps (spare_39_flop to spare_50_flop, scan)
   * - pll_lock into the first stage, against the 1 ns bound (SS)
     - -
     - +839.9 ps
   * - power at the workload
     - 50.79 mW
     - 50.79 mW
   * - wire length
     - 487,066 um
     - 487,470 um
   * - SLVT share
     - 3.25%
     - 3.25%
   * - final utilization
     - 58.84%
     - 58.84%
   * - scan registers on the cfg chain
     - 667
     - 672

The own checks on the ECO layout all passed. ``make scan_shift`` shifted
all 16 chains of the patched netlist, the cfg chain with 672 flip-flops and
1,712 bits compared. The clock tree check took the five flip-flops as
cfg_clk sinks on leaf nets (cfg_clk 136.4 to 140.0 ps at SS against 136.4 to
139.2, the new sinks at 138.5 to 139.8 ps); link, pix and scan_clk kept
release 2.0's figures (scan_clk insertion 342.0 ps at SS), and the lane-lock
registers their window. The hold share stayed at 4.88% (8,260 cells, no
spare used as a hold cell) with typical hold +16.1 ps in shift and capture
and +16.9 ps in func, SLVT at 3.25%, and the floorplan and scan check found
each used spare flip-flop on cfg chain 12 and every other spare tied. The
views read back within 1.6 ps (``make check_views``), and the LEF view's
pins equal release 1.0's (290 pins and 351 port shapes).

Not done
--------

- No cfg hop with hold buffers lies beside groups 39, 49 and 50, so three
  flip-flops entered plain hops. Their hold is +29.1 ps at FF at worst, and
  the reserve buffers were not needed.
- The router moved 4 neighbouring nets that the change did not touch.
- The GDS keeps the register files as empty cells, as release 2.0's does,
  and the mask comparison judges merged geometry.
