Layout sign-off
===============

The routed design was given to the sign-off command with
``--only timing,layout,decks`` (``make signoff_layout``), on
``build/flow/final.def`` and ``build/flow/final.gds``. Setup and hold pass
in every mode and corner from the first run on. Four runs were made, each
after a fix to the flow.

Parasitics of the scan clock trunk
----------------------------------

The first run failed ``parasitics`` on the four nets of the scan clock
trunk::

    fail SS: 4 of 70893 loaded nets have no or partial parasitics (unrouted or open?):
    scan_clk_cfg, scan_clk_link, scan_clk_pix, scan_clk_trunk

The nets were routed, but each had the name of the buffer that drives it,
and the SPEF reader could not tell them apart. The buffers are now named
``scan_clk_buffer_*``, and the check passes.

Slew on the scan_en tree
------------------------

The second run failed ``electrical`` on 14 pins of the scan_en tree, up to
335 ps against 320 ps at SS::

    fail slew/func/SS: 14 pins over; worst rebuffer7907/A 0.335 ns (at most 0.32)

scan_en is held by case analysis in every mode, so the router's timer sees
a constant and reports no slew on its tree, and no repair touched it after
the hold cells moved its loads. A repair with ``-case_ports`` after global
routing (the third run) still left 8 pins over, at up to 329 ps. With the
case analysis lifted the router's timer read 347 ps on the worst pin. The routing stage and the ECO now repair
the scan_en and scan_mode trees with their case analysis lifted and a 10%
margin, and then read the constraints again. The worst of those pins then
reads 255 ps.

Register file abstracts
-----------------------

``drc`` fails in every run on two rules, all at the west edge of the
register files::

    fail rule/M4.S.2: 118 of 'Min. horizontal spacing between M4 : 40nm' at (183.92, 95.39) ...
    fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm' at (154.52, 103.69) ...

Both come from the kit's fakeregfile abstracts, not from the routing. In
fakeregfile_128x64, 52 signal pins (x 0 to 0.024 um) lie beside the
macro's own M4 supply stripes, which start at x = 0.048 um, so each is
24 nm from a stripe against the 40 nm rule. The M4.W.5 markers are four
unconnected 24 nm pins of fakeregfile_64x64 (``rdata_out[58:61]``), below
the 44 nm minimum width. The deck runs on 66 of 330 windows, so the whole
die holds more of both. No placement or routing setting removes them. They
go away only with register-file abstracts of the project's own.

IR drop
-------

``ir`` fails with the grid fed over all its M9 block pins:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - where
   * - VDD
     - 9.2% (64.5 mV)
     - u_lbuf.u_ram[2] (173.4, 112.3)
   * - VSS
     - 14.1% (98.8 mV)
     - u_lbuf.u_ram[6] (188.1, 71.7)

The power is 81.6 mW, 59.6 mW of it in the register files at the
workload's activity (their typical view and the 3 mW each). A run of
``ir`` alone with the bump feed points of the floorplan as
``power.sources`` (points every 2 um along each M9 strap under a 16 um pad,
pads on a 50 um pitch for each rail, the VSS array 25 um from the VDD
array) gave the same figures to 0.01%, so the drop lies below M9. The worst
drop is at the register files, which reach the grid only through their M4
pins under the M5 straps, and the grid over the macro columns needs more
strapping.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - failed
   * - 1
     - 22.9
     - 3.9
     - parasitics, drc (134), power and ir (no bench yet)
   * - 2
     - 4.0
     - 8.8
     - electrical (14 pins), drc (126), ir
   * - 3
     - 4.4
     - 9.1
     - electrical (8 pins), drc (126), ir
   * - 4
     - 3.3
     - 4.8
     - drc (126), ir

The worst setup slack moved from 22.9 to 4 ps between the first and later
runs with no change to the constraints. The RTL changed between them and
the hold repair on extracted wires added about 1,200 cells. In the fourth
run every mode meets setup and hold at every corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - 3.3 / 67.2 / 99.6
     - 26.5 / 15.9 / 4.8
   * - capture
     - 5772 / 6238 / 6490
     - 26.5 / 15.9 / 4.8
   * - shift
     - 5772 / 6238 / 6490
     - 26.5 / 15.9 / 4.8

TNS is 0 everywhere. The clock slew at TT is at most 40.4 ps and the port
registers lie within 93 ps of their clock's mean arrival (scan_clk, whose
bar is 500 ps), so ``clocks`` passes.

Not run
-------

Only ``timing``, ``layout`` and ``decks`` were run. The logic, function,
equivalence and crossing checks were not run on this layout. Timing of the
paths into and out of the register files rests on their typical-only view
and is an estimate.
