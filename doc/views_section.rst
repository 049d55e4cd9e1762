Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the routed block into ``build/views``,
all of them from the final routed database. The netlist, the SPEF and the SDC
files time the block flat inside the top. The LEF abstract and the Liberty
views stand in for it where the top treats the block as one cell. Flat timing
also needs the kit's cell libraries and the register files' own views, which
have one typical Liberty view only.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - what it leaves out
   * - layout
     - ``weywot_ftc.gds``
     - copy of the merged GDS of the routed block
     - the register files, which the kit supplies without a layout and which
       stand as empty cells
   * - abstract
     - ``weywot_ftc.lef``
     - abstract of the routed database, 214.65 by 143.1 um, with the 288
       signal pins on the edges (M4 east and west, M5 north and south) and
       VDD and VSS as their four M9 straps each
     - everything inside the outline, which is blocked on every layer from M1
       to M9, and the technology LEF
   * - timing, SS, TT and FF
     - ``weywot_ftc_ss.lib``, ``weywot_ftc_tt.lib``, ``weywot_ftc_ff.lib``
     - timing model of the routed block in functional mode with the extracted
       parasitics, written in one session a corner
     - the test modes, power, and the path exceptions given with ``-to``
       (the bounds on scan_out and between the clocks)
   * - netlist
     - ``weywot_ftc.v``
     - flat Verilog of the routed database (70,754 cells)
     - taps, fillers and supply connections
   * - parasitics
     - ``weywot_ftc.spef``
     - extraction of the routed database with the platform's RC rules,
       coupling capacitance included
     - corners, because the rules have one RC model and the one file serves
       SS, TT and FF
   * - constraints
     - ``weywot_ftc_func.sdc``, ``weywot_ftc_shift.sdc``,
       ``weywot_ftc_capture.sdc``
     - the block's own constraints for each mode, read on the routed
       database and written out whole, with propagated clocks
     - nothing they hold, except the library name of the driving cell

Each Liberty view is written in a session of its own with only its corner's
libraries loaded, so that no arc can take another corner's delays. The views
are written from the functional constraints without ``set_driving_cell``, so
that no arc can include the driver of the clock port. A slow view written with
the driving cells came out identical, and so did a fast view written with the
slow and fast libraries loaded together. The corners are SS at 0.63 V and 100
C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. Every delay arc is given
twice, late and early, and the early one stands in a group with an
``sdf_cond`` of ``1'b1``. Internal paths through the register files are timed
with their typical view at every corner.

In the timing views scan_clk, scan_en and scan_mode have no arcs. scan_in and
scan_out have plain setup, hold and clock-to-output arcs against the
functional clocks, without the functional-mode bounds of the SDC. The unread
inputs (s_axi_araddr[1:0], s_axi_awaddr[1:0], s_axi_wdata[31:24] and
s_axi_wstrb[3]) and the constant outputs (s_axi_rdata[27], [29] and [31]) have
no arcs either.

In the functional SDC the FRL port budgets count from the clock pin. Every
other port budget, and every one in shift and capture, counts from a register
clock pin inside the block (``-reference_pin``) at the mean arrival of its
tree, so these budgets apply with the netlist and not with the Liberty views.
Times are in ps and capacitance in fF in the SDC and Liberty files, and in ns
and pF in the SPEF.

``make check_views`` reads every view but the GDS back in OpenROAD. It fails
on any warning or error in reading, and on the following checks. The GDS is a
copy of the file that sign-off checks.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - abstract
     - the outline equals the die of the final DEF, and the pins equal its
       pins in name, direction and use, each signal pin with a shape on the
       edge
   * - netlist
     - links against the kit's libraries and has the final DEF's signal ports
   * - parasitics
     - every net with a load is annotated
   * - constraints
     - each mode reads on the netlist with the parasitics
   * - timing
     - links with the abstract in a wrapper of the block's ports, its clock
       pins are the functional clocks, and under the functional constraints
       (counted from the clock pins) each view times exactly the ports that
       the flat netlist times
   * - timing
     - the FRL ports show the flat slack within 5 ps at SS, and every timed
       output launches earlier at TT than at SS and at FF than at TT

OpenSTA 3.1.0 stops with a segmentation fault in ``report_lib_cell`` on these
views, while timing through them works.
