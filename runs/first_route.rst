First route to GDS
==================

The placed design was taken through the clock tree, hold repair, routing,
fill and the GDS merge for the first time. Detailed routing stopped twice on
the register files before the layout routed clean.

Pin access of the register files
--------------------------------

The floorplan placed the nine register files exactly on the row grid. Their
signal pins are 24 nm squares on M4 at the west edge, and on the row grid
they fall between the M4 tracks, so the router found no access to any of
them::

    [ERROR DRT-0073] No access point for u_pq.u_ram.u_macro/rdata_out[0] (fakeregfile_64x64).
    1884 pins have none ... 1884 pins of blocks lie on no track of their layer

The macros are now placed without ``-exact``, which moves each one by less
than one M4 pitch so that its pins lie on their tracks.

Track phase of the macro columns
--------------------------------

With the pins on track, the next route left 923 markers after five rounds,
all of them at the third column (x about 183 um). The M4 pins end 76 nm
short of the macro's M4 obstruction, and at that column a via track fell
just east of the pin column, so the router's landing pads broke spacing to
the obstruction::

    violation type: Metal Spacing
        srcs: net:u_lbuf._0584_ inst:u_lbuf.u_ram\[7\].u_macro
        bbox = (183.2510, 15.7920) - (183.3220, 15.8160) on Layer M4

The first column, which routed clean, stood at 0.126 um within the 0.144 um
pattern of the M3, M4 and M5 tracks. Every column is now placed at that
phase, on a 0.432 um step that also keeps the site grid.

.. list-table::
   :header-rows: 1

   * - run
     - macro placement
     - router markers
     - detailed route
   * - 1
     - exact, row grid
     - stopped (no access to 1884 pins)
     - none
   * - 2
     - pins on track
     - 923, all at the third column
     - 20 s
   * - 3
     - pins on track, one track phase
     - 0
     - 15 s

Extraction in the timer
-----------------------

The first repair on the routed database changed nothing, and the final
report still showed a hold miss of 8.5 ps at FF. The router's extraction
does not reach the timer until the parasitics are written and read back
(``LPN-0014``), so both reports had timed the routed design on estimated
wires. The ECO, the finish stage and the checks now extract, write a SPEF
and read it. On the same routed database the ECO then added 1,204 hold
buffers and ended at 9.9 ps of hold slack at FF and 6.0 ps of setup slack
at SS.

Not checked here
----------------

Timing in these records is the router's own extraction. The sign-off
figures are in the record of the layout sign-off.
