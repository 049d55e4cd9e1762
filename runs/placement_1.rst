First placement
===============

The outline was computed from the first synthesis. Standard cells of 10,194.9
um2, the scan swap of 22,980 flip-flops (1,675.2 um2) and the nine register
files (2,481.3 um2) give 14,351 um2, so the core at 53% is 27,078 um2. With
an even number of rows it is 201.69 by 134.46 um (52.9% at the start), and
the die with margins of 6.48 um east and west and 4.32 um north and south is
214.65 by 143.10 um, exactly 3:2.

Placement, scan stitching (16 chains: 14 link, 1 cfg, 1 pix) and repair met
timing at SS with 5% derates and the specification's uncertainty, on ideal
clocks and wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup (ps)
     - hold (ps)
   * - func
     - link_clk
     - +44.2
     - +37.7
   * - func
     - pix_clk
     - +682
     - +59.6
   * - func
     - cfg_clk
     - +689
     - +57.6
   * - capture and shift
     - scan_clk
     - +6361
     - +7.7
   * - capture and shift
     - asynchronous (reset removal)
     - +6889
     - -10.9

The worst link paths were the parser's next-packet-boundary pointer (23
cells, +44 ps), the parser's line length count (+60 ps) and, on earlier RTL,
a ripple chain in the link status counters, the deskew read pointer and the
engines' power terms. The removal miss in the test modes comes from the 0 ps
minimum delay of the reset ports on ideal clocks and is left to hold repair
after the clock tree. Utilization after repair was 55.1%.

The synthesis built the scan bypass of each reset synchronizer as a
glitch-free multiplexer whose reset arc survived the scan_mode case
analysis, so the raw reset ports timed into synchronously reset flops in
func mode (link_rst_n reached u_rs.reading at 834 ps). The bypass is now an
instantiated AND-OR cell, which the case analysis cuts.
