Power grid and register-file abstracts
======================================

The whole sign-off of 2026-12-23 left two layout items open: the static IR
drop (9.2% on VDD, 14.1% on VSS, 3% allowed) and 126 DRC markers at the
register files.

IR drop
-------

Sign-off prices each register file at 6.6 mW (3.6 mW from its typical view
at the workload's activity and the 3 mW of the specification), which makes
them three quarters of the block's 81.6 mW, and it reads M5 to M9 at about
0.4 ohm a square. With 1.6 um M8 and M9 straps on a 50 um pitch, every strap
carried a whole 50 um column, and the register files reached the grid only
through the few M5 straps that crossed their M4 stripes.

``flow/drop.tcl`` models the drop as sign-off does (same sheet and cut
resistance, feed points under the 16 um bump pads) with the register files at
6.6 mW and 22 mW of logic spread by cell area. It ran on the routed database
of that sign-off with the grid rebuilt in place, a few seconds a grid:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as signed off (M8/M9 1.6 um every 50 um, no register-file grid)
     - 12.4%
     - 17.2%
   * - M8/M9 2.0 um, a strap of each rail every 6.4 um
     - 6.6%
     - 7.7%
   * - and M6 every 5.4 um, M7 every 10.8 um
     - 3.4%
     - 3.7%
   * - M8/M9 2.0 um every 6.4 um, core M6/M7 as before, register-file grid
     - 1.0%
     - 1.2%
   * - the same with 1.6 um M8/M9 straps (kept)
     - 1.2%
     - 1.3%

The estimate runs above sign-off on the old grid (12.4% against 9.2%), so it
errs on the safe side there. The kept grid leaves the core's M5, M6 and M7
straps as they were, so the signal layers lose tracks only over the register
files, where each has M5 straps every 1.08 um across its stripes and M6 and
M7 straps every 5.4 um up to M8. Sign-off's ``ir`` on the routed layout with
this grid read::

    drop/VDD pass 1.2554 % (at most 3), 8.79 mV at u_pq.u_ram.u_macro (158.676, 111.936)
    drop/VSS pass 1.3364 % (at most 3), 9.36 mV at u_lbuf.u_ram[6].u_macro (188.076, 71.664)
    note: static, with ideal supplies: VDD at the 253 points of power.sources; VSS at the 210 points of power.sources

DRC
---

All 126 markers lay at the west edge of the register files. The kit's
fakeregfile abstracts draw each signal pin as a 24 x 24 nm square and start
the M4 supply stripes 24 nm east of it, which breaks the deck's 44 nm least
length of an M4 shape (M4.W.5, at the four unconnected pins) and its 40 nm
end-to-end spacing (M4.S.2, at every connected pin). ``flow/macro_lef.py``
writes the block's copy of each abstract into ``build/macros`` with 48 nm pins
and the stripes starting at the M4 obstruction (100 nm), size, names and
pitch unchanged. The flow, the checks, the GDS merge and sign-off's
``[[macro]]`` entries read the copies. On the rebuilt layout sign-off's
``drc``, ``lvs``, ``grid`` and ``macros`` passed every item but the pending
rows, which no longer had a miss under them and were removed.

Not checked
-----------

The estimate of ``flow/drop.tcl`` spreads the logic's power by cell area
and is not a sign-off figure. The register files' abstracts are the
project's, so a real macro's pin geometry must be checked again at
integration.
