Video mute ECO on release 1.0
=============================

Release 1.1 adds the video mute (CONTROL bit 4, STATUS bit 9; specification,
Timing generator) to the handed-over layout of release 1.0 as a functional
ECO. The stage is ``flow/mute_eco.tcl`` (``make mute``), which ``make
signoff`` runs after ``make release10`` has rebuilt its start.

Start and reference
-------------------

``make release10`` unpacks commit e814921 into ``build/release10`` and runs
that commit's own make file for its final DEF and LEF view, at the release's
pinned eight threads. The recipe fails unless the final DEF has the MD5
4dd13c369015cf978eab24daf5252360. That digest was written by two rebuilds of
the release layout in separate build folders (record Rebuild after the
late-island fix) and again by this rebuild, so the start is the released
layout byte for byte. The ECO reads its routed and filled database
(``12_finish.odb``), the parasitics that its finish stage extracted and its
scan chain list.

The reference of the equivalence check is the resynthesized RTL of release
1.1 (``files.synth``, 53,850 cells against 53,864 for release 1.0).

Patch
-----

The patch is the smallest cut of design review row E3. Each new register
takes the next-state logic of a template register of release 1.0 that does
the same job for a neighbouring bit. The script copies the gates of the
template's cone that see a substituted net and shares the rest, so the new
logic hangs on the existing enables, resets and decodes.

.. list-table::
   :header-rows: 1

   * - register
     - function
     - template
     - clock leaf
     - chain
   * - eco_mute_control_4
     - CONTROL bit 4, mute_en
     - u_regs.control_q[1] (write data bit 4 for bit 1)
     - clknet_leaf_15__2069_ (cfg)
     - 12
   * - eco_mute_config_source_142
     - configuration bit 142, held word
     - u_config_xfer.src_hold[139]
     - clknet_leaf_23__2069_ (cfg)
     - 12
   * - eco_mute_config_target_142
     - configuration bit 142, pix copy
     - u_config_xfer.dst_data[139]
     - clknet_leaf_4__2071_ (pix)
     - 15
   * - eco_mute_line
     - mute state of the raster's line
     - u_timing.scramble_on
     - clknet_leaf_1__2071_ (pix)
     - 15
   * - eco_mute_snapshot_source_107
     - pix snapshot bit 107, held word
     - u_pix_snapshot_xfer.src_hold[106]
     - clknet_leaf_9__2071_ (pix)
     - 15
   * - eco_mute_snapshot_target_107
     - pix snapshot bit 107, cfg copy
     - u_pix_snapshot_xfer.dst_data[106]
     - clknet_leaf_12__2069_ (cfg)
     - 12

Every new register is an SDFHx1 on the nearest leaf buffer of its template's
tree and enters the template's scan chain just ahead of the template. Besides
the six registers the patch holds 14 copied next-state gates (AO332, AO32,
NOR2 and inverters), one AND2 (``eco_mute_black``) on the black-pair select
``u_timing._0294_``, which gates the pixel multiplexer of all 48 symbol data
registers, and a NOR2 and an OR2 for each of read data bits 4 and 9, which
take the inverted CONTROL and STATUS decodes of the existing read
multiplexer. Hold and slew repair, limited to the patch by dont_touch on
every release 1.0 cell and net, added one hold buffer and one slew buffer.
Every new cell and net is named ``eco_mute_*``.

Fillers were taken out within 4 um and two rows of each new cell (1,418
fillers), every release 1.0 cell was locked, and the new cells were
legalized into those gaps. The largest move was 6.2 um (``eco_mute_line``,
where the timing generator is dense). The 67 nets that reach a new cell lost
their wires and were routed again, and the gaps were filled again after
routing (1,278 fillers). The stage takes about four minutes at eight
threads.

Results
-------

The whole sign-off on the ECO layout (``signoff run signoff/weywot_ftc.toml``,
before the record run) passed every layout, timing and function check. The
frozen check compared the layout with the start database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 27
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 88
   * - frozen items
     - ports, pins, pin order, outline, placement and clock tree kept; the
       six new tree sinks listed under ``except``

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 ECO
   * - setup, worst (func, SS, frl_lane_lock[0])
     - +5.9 ps
     - +5.9 ps
   * - hold, worst (FF, block-buffer scan hop)
     - +5.9 ps
     - +5.9 ps
   * - cell area
     - 13,476.7 um2
     - 13,480.8 um2
   * - final utilization
     - 59.36%
     - 59.37%
   * - wire length
     - 520,362 um
     - 520,652 um
   * - power (workload)
     - 81.59 mW
     - 81.60 mW
   * - IR drop
     - 1.35%
     - 1.35%
   * - scan registers
     - 22,980
     - 22,986 (cfg chain 667, pix chain 1807)

Against release 1.0's record, 15 of the 16 recorded figures stayed within
2%. excepted_endpoints rose from 982 to 986, because the two new crossing
registers and their held words are endpoints of the crossing exceptions, so
the record was renewed by a run with ``--record``. Of the 88 rerouted nets, 27
are new and 40 are release 1.0 nets whose pins changed (the enables and
decodes that the copied gates share, six clock leaves, the scan-in nets and
the select and read value nets). The other 21 are neighbours whose wires the
router moved while clearing its own markers around the new wires (36 markers
after the first pass, none at the end). One of them is a cfg trunk net
(``clknet_3_1__f__2069_``). The router takes no list of nets to hold, and
holding the others by dont_touch changed nothing, so these moves stand. The
worst setup and hold of every mode and corner are those of release 1.0.

The own checks on the ECO layout all passed: the clock trees with the new
sinks (link_clk and scan_clk as in release 1.0, the last pix_clk arrival at
SS 167.1 ps against 166.7, cfg_clk 144.5 against 144.4), hold cells (10,470,
6.22%, the ECO's hold buffer counted under its prefixed name) and TT hold
(+10.1 and +13.7 ps), SLVT (3.30%), the outline against release 1.0's floorplan, the
floorplan and scan rules (``make check_floorplan_final``), the scan chain
table and the shift through all 16 chains, the view read-backs and the LEF
pins against release 1.0's view (290 pins and 351 port shapes equal).

Not done
--------

- The lane-lock output stage of lane 0 was not resized. The margins record
  estimates about 7 ps from an output stage like lane 3's, but the ECO keeps
  every release 1.0 cell as it was.
- An own equivalence check of the ECO netlist with the RTL was tried with
  the project's equivalence tool and had no answer after 36 minutes, with the
  new registers unpaired by name. It was stopped, and the sign-off's
  equivalence check with the resynthesized netlist, which proves the whole
  patched netlist in about three minutes, stands alone.
- The 21 neighbour nets above were rerouted although their pins did not
  change.
