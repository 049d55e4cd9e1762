Weywot-FTC interface
====================

This is what the splitter top, software and a testbench see of
``weywot_ftc``: its ports, their timing and reset behaviour, the register
map, and the outcome wherever two requests can meet on one address or
resource. The format of the FRL stream and the internal units are in the
specification (Weywot-FTC specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - link_clk
     - in
     - 1
     -
     - 1.0 GHz from the FRL PHY
   * - link_rst_n
     - in
     - 1
     - async
     - link domain reset, active low
   * - frl_rx_data
     - in
     - 48
     - link_clk
     - lane n in bits 12n+11:12n, earliest bit in the LSB
   * - frl_rx_valid
     - in
     - 1
     - link_clk
     - the bits of this cycle belong to the stream
   * - frl_lane_lock
     - out
     - 4
     - link_clk
     - lane n is aligned
   * - pix_clk
     - in
     - 1
     -
     - up to 300 MHz from the external PLL
   * - pix_rst_n
     - in
     - 1
     - async
     - pix domain reset, active low; the PLL takes pll_freq_word while it is
       low
   * - tmds_data
     - out
     - 60
     - pix_clk
     - channel c in bits 20c+19:20c, first character in the low ten bits,
       bit 0 of a character sent first
   * - tmds_ready
     - in
     - 1
     - pix_clk
     - the TMDS PHY is serializing; the raster starts only while it is high
   * - pll_freq_word
     - out
     - 24
     - pix_clk
     - pix_clk frequency in units of 1/16,384 MHz
   * - pll_freq_load
     - out
     - 1
     - pix_clk
     - one-cycle pulse: take pll_freq_word
   * - pll_lock
     - in
     - 1
     - async
     - the PLL is locked
   * - cfg_clk
     - in
     - 1
     -
     - 500 MHz from the control fabric
   * - cfg_rst_n
     - in
     - 1
     - async
     - cfg domain reset, active low
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - write address channel
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - cfg_clk
     - write data channel
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - cfg_clk
     - write response channel
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - read address channel
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - cfg_clk
     - read data channel
   * - cfg_irq
     - out
     - 1
     - cfg_clk
     - level, high while IRQ_STATUS and IRQ_ENABLE share a set bit
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz tester clock, replaces the three functional clocks in scan
   * - scan_mode
     - in
     - 1
     - static
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 in shift
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - chain inputs and outputs; scan_out is low in the RTL

Port timing
~~~~~~~~~~~

Each port is timed against the clock of its row above. The budgets that the
constraints of each mode assume, with the driving cell and the load, are
given in Port budgets, and the pins of each edge in Placement and pins, both
under Integration. pll_lock and the three resets are asynchronous and are
synchronized inside.

Ports in reset
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset low
     - ports
     - behaviour
   * - link_rst_n
     - frl_rx_data, frl_rx_valid
     - ignored; no bits are taken until the reset has ended
   * - link_rst_n
     - frl_lane_lock
     - 0 from the first link_clk edge after the reset is asserted
   * - pix_rst_n
     - tmds_data
     - the control character for C1 = C0 = 0 on every channel
       (1101010100, bit 0 first sent on the right), from the first pix_clk
       edge after the reset is asserted
   * - pix_rst_n
     - pll_freq_word, pll_freq_load
     - 0x4A4000 and 0, asynchronously
   * - cfg_rst_n
     - s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
       s_axi_rvalid, cfg_irq
     - 0 from the assertion on, before the next cfg_clk edge, so that a
       transfer offered as the reset falls is not taken; a transfer offered
       during reset waits and is accepted within four cycles after the reset
       ends

Each reset must last at least 64 cycles of the slowest functional clock.
A transfer in the first cycle after a reset ends is legal. On AXI it is
accepted once the internal reset has been released, at most four cfg_clk
cycles later. FRL bits after link_rst_n rises are taken from the first
cycle in which the internal reset has been released (two link cycles).
In scan_mode the reset ports drive the domain resets directly, so an AXI
transfer waiting on cfg_rst_n is accepted at most two scan_clk cycles after
it rises.

AXI4-Lite slave
---------------

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
The slave takes one write and one read at a time. A write needs both its
address and its data, which may arrive in either order or together.
s_axi_bresp and s_axi_rresp are OKAY (2'b00) for a mapped address and DECERR
(2'b11) for an unmapped one, whose reads return zero and whose writes change
nothing. Writes to read-only registers change nothing and answer OKAY.
s_axi_wstrb selects the bytes written. A response is offered at most four
cycles after its request was accepted, and is held until taken.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x57465443
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x0000000D
     - 0 video_en, 1 scramble_en, 2 steer_en, 3 island_en, 4 mute_en
   * - 0x008
     - STATUS
     - RO
     -
     - 3:0 lane locked, 4 aligned, 5 raster running, 6 pll_lock, 7
       tmds_ready, 8 configuration delivered (no resend pending, handshake
       idle, pix side out of reset), 9 muted (mute state of the raster's
       current line, in Wait the delivered mute_en), 10 pll_lock
       synchronized in the cfg domain
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - 10:0 one bit a counter, bit k for the counter at 0x080 + 4k; set when
       the counter's snapshot changes. 11 PLL lock lost, set when bit 10 of
       STATUS falls
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 11:0, bit k enables IRQ_STATUS bit k onto cfg_irq
   * - 0x020
     - H_ACTIVE
     - RW
     - 3840
     - 12:0, even
   * - 0x024
     - H_FRONT
     - RW
     - 176
     - 11:0, even
   * - 0x028
     - H_SYNC
     - RW
     - 88
     - 11:0, even
   * - 0x02C
     - H_BACK
     - RW
     - 296
     - 11:0, even
   * - 0x030
     - V_ACTIVE
     - RW
     - 2160
     - 11:0
   * - 0x034
     - V_FRONT
     - RW
     - 8
     - 11:0
   * - 0x038
     - V_SYNC
     - RW
     - 10
     - 11:0
   * - 0x03C
     - V_BACK
     - RW
     - 72
     - 11:0
   * - 0x040
     - NOMINAL_WORD
     - RW
     - 0x4A4000
     - 23:0, the steering loop's centre
   * - 0x044
     - SET_POINT
     - RW
     - 4096
     - 12:0, line-buffer fill in bytes
   * - 0x048
     - STEER_GAIN
     - RW
     - 0x00000804
     - 3:0 p_shift, 11:8 i_shift
   * - 0x050
     - PLL_WORD
     - RO
     -
     - 23:0, the word now at pll_freq_word
   * - 0x054
     - FILL
     - RO
     -
     - 12:0, the last fill sample in bytes
   * - 0x058
     - LINE_LENGTH
     - RO
     -
     - 15:0, video bytes of the last line that carried video and lost none,
       saturating at 65,535
   * - 0x05C
     - FRAME_LINES
     - RO
     -
     - 11:0, line records from one frame start to the next, of the last
       frame in which nothing was lost, saturating at 4,095
   * - 0x080
     - CORRECTED
     - RO
     -
     - 15:0, symbols corrected. The corrections of every codeword count,
       those of the other codewords of a block flagged uncorrectable included
   * - 0x084
     - UNCORRECTABLE
     - RO
     -
     - 15:0, codewords flagged uncorrectable
   * - 0x088
     - ALIGN_LOSS
     - RO
     -
     - 15:0, losses of deskew alignment
   * - 0x08C
     - PKT_ERROR
     - RO
     -
     - 15:0, one per packet error and one per discarded block. Every block
       flagged uncorrectable counts, also one inside a super block already
       being discarded, but not a block that a super block ending early
       drops as incomplete
   * - 0x090
     - ISLAND_DROP
     - RO
     -
     - 15:0, islands dropped with the queue full
   * - 0x094
     - OVERFLOW
     - RO
     -
     - 15:0, lines cut by a full line buffer or queue
   * - 0x098
     - UNDERRUN
     - RO
     -
     - 15:0, pixels sent black for want of data
   * - 0x09C
     - REALIGN
     - RO
     -
     - 15:0, returns to Wait from Run
   * - 0x0A0
     - SKIPPED
     - RO
     -
     - 15:0, line-buffer words skipped. The words that the pointer passes
       in Wait count too
   * - 0x0A4
     - LATE_ISLAND
     - RO
     -
     - 15:0, islands discarded as late. Islands discarded in Wait do not
       count, and an island cut to fewer than four subpacket records counts
       once
   * - 0x0A8
     - HDR_ERROR
     - RO
     -
     - 15:0, header errors of all lanes

Bits outside the fields read 0, and writes to them are ignored. Bit 0 of
the horizontal timing registers is not stored and reads 0.
UNDERRUN counts in steps of two, because an underrun sends a whole pixel
pair black. Any accepted write to CONTROL or to 0x020 to 0x048 sends the
configuration again, even when the value is unchanged.

Setting mute_en blanks the active video of one output from the next line on
while the input keeps running. Every active pixel pair of a muted line
leaves black on all three channels, and everything else in the stream
(raster, syncs, preambles, guard bands, islands, scrambling) stays as
unmuted, so the sink keeps its timing. Mute does not hold the raster when
the input stream stops, changes phase or loses its configuration. The
generator returns to Wait as it does unmuted, and the output sends control
characters until the stream returns. STATUS bit 9 shows when the mute has
taken effect. UNDERRUN, FILL and PLL_WORD read the same whether muted or
not.

PLL lock
~~~~~~~~

pll_lock is synchronized twice. The pix-side copy steers the PLL and reaches
STATUS bit 6 through the pix snapshot, which stops with pix_clk. The cfg-side
copy is read directly as STATUS bit 10, and its fall from 1 to 0 sets
IRQ_STATUS bit 11, so firmware learns of a loss of lock even when the PLL's
own clock has stopped. A rise sets nothing, and neither does a cfg reset or
its end, because both synchronizer stages and the previous value reset to 0.
Taking E1, E2 and E3 as the first three cfg_clk rising edges after pll_lock
falls, STATUS bit 10 reads 0 from E2, and IRQ_STATUS bit 11 and cfg_irq
(with IRQ_ENABLE bit 11 set) are 1 from E3. A fall sampled inside the first
stage's setup window can take one edge more, so the bit and cfg_irq follow
within four cfg_clk periods (8 ns) whether pix_clk runs, stops or runs fast.
A low time of two cfg_clk periods (4 ns) or more is always recorded; a
shorter one may fall between two edges and be missed.

Counters are 16 bits, count up and wrap, and are cleared only by the reset of
the domain that counts (link for 0x080 to 0x094 and 0x0A8, pix for 0x098 to
0x0A4). STATUS, PLL_WORD, FILL and the counters read the latest snapshot from
their domain, which is at most 40 cycles of the slower clock old. The cfg
copies of status and counters are cleared by the reset of the domain that
they mirror, not by cfg_rst_n, so a read just after a cfg reset returns the
running count.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write to the same register accepted in the same cycle
     - the read is performed first and returns the old value
   * - write to IRQ_STATUS while a counter snapshot changes
     - the set from the snapshot wins, and the bit reads 1 afterwards
   * - write of 1 to IRQ_STATUS bit 11 in the cycle that a lock loss sets it
     - the set wins, and the bit reads 1 afterwards
   * - write to IRQ_STATUS or IRQ_ENABLE with s_axi_wstrb[1] low
     - bits 8 to 11 keep their value
   * - pll_lock low for less than 4 ns
     - may be missed by STATUS bit 10 and IRQ_STATUS bit 11
   * - STATUS read held by s_axi_rready low while pll_lock changes
     - the response holds the value sampled when the read was taken
   * - counter read while it counts
     - returns the latest snapshot, which lies between the value at the
       request minus 40 cycles of its domain and the value at the response
   * - configuration write while video runs
     - the pix side takes the new vector at its next pixel 0, or at once in
       Wait; timing changes in Run give one disturbed frame
   * - two configuration writes faster than the handshake
     - the later value is sent after the earlier transfer completes; the pix
       side ends with the last value written
   * - island for a full packet queue
     - dropped whole, counted in ISLAND_DROP; video and line records are
       unaffected
   * - line record for a full packet queue
     - dropped, counted in OVERFLOW, and that line's video is discarded
   * - video for a full line buffer
     - the rest of the line is discarded, counted in OVERFLOW
   * - line buffer empty during active video
     - pixels go out black and are counted in UNDERRUN
   * - a reset while a configuration or status transfer is in flight
     - the transfer is abandoned; the configuration is sent again after the
       reset ends
   * - link or pix reset while the other side reads or writes a queue
     - both queues are emptied; the link side writes no video until a line
       record, the pix side returns to Wait

Integration
-----------

The splitter top holds two instances of ``weywot_ftc`` as hard blocks, one
for each legacy TMDS output, and they share nothing but their input stream.
A source must pace its video as the specification's section on
source pacing gives. The figures in this section come from the run
Sign-off from a clean checkout, fifth run (the release run of release 1.0),
on the routed layout of commit f9b1914, unless another run is named.

Placement and pins
~~~~~~~~~~~~~~~~~~

The block is 214.65 by 143.10 um, with its origin at the lower left corner,
and is blocked on every layer from M1 to M9. Data enters at the west edge
and leaves at the east edge. Each signal pin is a shape of 84 by 24 nm on M4
or 24 by 84 nm on M5 at the die edge. The table gives the pins of each edge
from its south or west end, with the span of the pin centres along the edge,
read from the LEF view. The table in Pin placement, at the end of this
section, lists the pins one by one.

.. list-table::
   :header-rows: 1

   * - edge
     - layer, pitch
     - pins, from the south or west end
     - centres (um)
   * - west
     - M4, 2.16 um
     - frl_rx_data[0] to [11], frl_lane_lock[0], frl_rx_data[12] to [23],
       frl_lane_lock[1], link_rst_n, link_clk, frl_rx_valid,
       frl_rx_data[24] to [35], frl_lane_lock[2], frl_rx_data[36] to [47],
       frl_lane_lock[3] (55 pins)
     - y 13.212 to 129.852
   * - east
     - M4, 1.44 um
     - tmds_data[0] to [29], pix_clk, pix_rst_n, tmds_ready,
       tmds_data[30] to [59], pll_lock, pll_freq_load, pll_freq_word[0] to
       [23] (89 pins)
     - y 8.172 to 134.892
   * - north
     - M5, 1.44 um
     - cfg_clk, cfg_rst_n, the write address, write data, write response,
       read address and read data channels, each channel's ports in
       alphabetical order, cfg_irq (109 pins)
     - x 29.580 to 185.100
   * - south
     - M5, 4.32 um
     - scan_in[0], scan_out[0] and so on to scan_out[7], scan_mode,
       scan_clk, scan_en, scan_in[8], scan_out[8] and so on to scan_out[15]
       (35 pins)
     - x 33.900 to 180.780

VDD and VSS have no edge pins. Each is a set of M9 straps, 1.6 um wide and
spanning the core from y 4.311 to 138.789 um, one strap of each rail every
6.4 um (32 for VDD and 33 for VSS).

Clocks
~~~~~~

Each functional clock reaches its tree through the clock multiplexer placed
beside its pin, and scan_clk reaches the three multiplexers through one
trunk. The functional clocks are asynchronous to each other, and scan_clk
replaces all three in shift and capture (specification, Clocks and modes). The mean arrival is the sign-off's mean clock latency of
the registers of each tree, from the pin, midway between early and late.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - pin
     - period in the constraints
     - mean arrival at SS, TT, FF (ps)
   * - link_clk
     - FRL PHY
     - west, M4, y 71.532
     - 1.000 ns
     - 236.5, 186.1, 160.4
   * - pix_clk
     - external fractional PLL
     - east, M4, y 51.372
     - 3.333 ns (297 MHz nominal, up to 300 MHz)
     - 159.6, 121.8, 101.4
   * - cfg_clk
     - control fabric
     - north, M5, x 29.580
     - 2.000 ns
     - 148.0, 116.3, 99.5
   * - scan_clk
     - tester
     - south, M5, x 107.340
     - 10.000 ns
     - 321.1, 253.9, 219.6 (shift and capture)

Port budgets
~~~~~~~~~~~~

The constraints of each mode assume the budgets below, in ps. An input delay
is the earliest (min) and latest (max) time after the clock edge at which the
port changes. A max output delay is the time before the next edge by which
the port must be valid, and a min output delay of 0 asks the port to hold
its value up to the edge.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay, min and max
     - output delay, min and max
     - counted from
   * - func
     - frl_rx_data, frl_rx_valid
     - 40, 650
     -
     - link_clk at its pin
   * - func
     - frl_lane_lock
     -
     - 0, 650
     - link_clk at its pin
   * - func
     - tmds_ready
     - 1,500, 1,500
     -
     - pix_clk at its mean arrival
   * - func
     - tmds_data, pll_freq_word, pll_freq_load
     -
     - 0, 1,500
     - pix_clk at its mean arrival
   * - func
     - s_axi_* inputs
     - 1,000, 1,000
     -
     - cfg_clk at its mean arrival
   * - func
     - s_axi_* outputs, cfg_irq
     -
     - 0, 1,000
     - cfg_clk at its mean arrival
   * - func
     - link_rst_n, pix_rst_n, cfg_rst_n, pll_lock
     - at most 1,000 to the synchronizer, no hold check
     -
     - the port
   * - func
     - scan_in
     - 0 to 1,000 to the first chain stage
     -
     - the port
   * - func
     - scan_out
     -
     - 0 to 1,000 from the last chain stage
     - the port
   * - shift, capture
     - every input but scan_clk
     - 0, 2,500
     -
     - scan_clk at its mean arrival
   * - shift, capture
     - every output
     -
     - 0, 2,500
     - scan_clk at its mean arrival

scan_mode and scan_en are held by the constraints (0 and 0 in func, 1 and 1
in shift, 1 and 0 in capture). A budget counted from the mean arrival is set
on the register of that tree which lies nearest the tree's mean arrival
(``-reference_pin``), which the constraints pick as they are read on the
routed database. Seen at the block's clock pin, such a budget therefore
starts the mean arrival of Clocks after the edge. At SS, for example,
tmds_data is valid at the pin by 3,333 + 159.6 - 1,500 = 1,992.6 ps after
the pix_clk edge there. The FRL budgets count from the pin, so they hold the
block's own clock latency. Every input is driven by BUFx4_ASAP7_75t_R and
every output loads 4 fF, in every mode. A weaker driver or a larger load in
the top must be timed again with the netlist.

Resets and PLL start-up
~~~~~~~~~~~~~~~~~~~~~~~

The resets are asserted asynchronously and released inside through the
synchronizer of each domain, so the top adds no reset synchronizer. They may
be asserted and released in any order, together or apart (specification,
Resets). Each must stay low for the minimum length of Ports in reset,
counted while the clocks run, because that length covers the synchronizers
and the configuration handshake. The PLL must take pll_freq_word while
pix_rst_n is low, without a strobe or a clock, and afterwards only on a
pll_freq_load pulse, and must accept every word from 0x480000 to 0x4B0000.
While pix_rst_n is low the word is 0x4A4000 (297 MHz). At power-up the top
therefore follows this order:

#. Hold link_rst_n, pix_rst_n and cfg_rst_n low.
#. Start link_clk and cfg_clk, and let the PLL start at the word on
   pll_freq_word.
#. Once pix_clk runs, keep each reset low for its minimum length, then
   release the three in any order.

The steering loop moves the word only once the synchronized pll_lock is high
and steer_en is set. In shift and capture the reset ports drive the domain
resets directly, so the tester drives them under the test-mode budgets.

Power
~~~~~

The splitter's bumps feed the block from above: 16 um pads on a 50 um pitch
for each rail, the VSS array 25 um from the VDD array, each pad over M9
straps of its rail. Sign-off and ``make drop`` model each pad as feed points
every 2 um along those straps (``power.sources`` in
``signoff/weywot_ftc.toml``). The pads lie at these centres, in um from the
block's origin:

.. list-table::
   :header-rows: 1

   * - rail
     - x
     - y
     - pads
   * - VDD
     - 33.48, 83.48, 133.48, 183.48
     - 31.32, 81.32, 131.32
     - 12
   * - VSS
     - 8.48, 58.48, 108.48, 158.48, 208.48
     - 6.32, 56.32, 106.32
     - 15

With this feed the static drop at TT is 0.94% on each rail in release 2.0,
within the 3% of 0.7 V that the specification gives each rail (whole
sign-off with ``--record`` on the release 2.0 layout; release 1.1, whose
register-file clocks were not gated, read 1.26% on VDD and 1.35% on VSS).
The figure takes each register file at the power of its typical view plus
3 mW (``macro_mw`` in ``signoff/weywot_ftc.limits.toml``), 28.7 mW of the
block's 50.8 mW at the workload. A top whose bump array
lands elsewhere on the block must run the drop again with its own pad
positions (``bump_vdd`` and ``bump_vss`` in ``flow/settings.tcl``, then
``make drop``). The 3% belongs to the block alone, and the top's own drop
adds to it.

Register files
~~~~~~~~~~~~~~

The nine register files (eight fakeregfile_128x64 and one
fakeregfile_64x64) are the kit's fake macros. The layout uses the project's
own copies of their abstracts (specification, Floorplan), which keep size,
pin names and pitch but draw longer pins and move the supply stripes. The
GDS holds them as empty cells, and their only timing view is the kit's
typical one, which the constraints use at every corner with twice the
cells' derate (0.90 early, 1.10 late). The chip must therefore check the
pins, obstructions and timing of the real macros against these abstracts.
Every timing figure through a register file, and every power and drop
figure that uses their typical power, is an estimate.

Scan
~~~~

The block has 16 scan chains, each with its own scan_in and scan_out pin on
the south edge and each within one domain (specification, Test). In shift
the tester holds scan_mode and scan_en at 1 and clocks scan_clk at 100 MHz,
which reaches all three trees through the clock multiplexers. In capture
scan_en is 0. The test-mode budgets of Port budgets apply to every port but
scan_clk. The chains are listed in Scan chains, at the end of this section.
``make scan_shift`` shifts through every chain of the stitched netlist, and
passed for all 16 in the fifth clean-checkout run.

Timing margins
~~~~~~~~~~~~~~

Every mode meets setup and hold at SS, TT and FF with 5% OCV, but some
endpoints near the boundary have little margin. The record Timing margins
of the signed-off layout gives the cause of each and what would give more.

.. list-table::
   :header-rows: 1

   * - endpoint
     - mode, corner, check
     - slack (ps)
   * - frl_lane_lock[0], [1] to [3]
     - func, SS, setup
     - +5.9, +11.9 to +14.2
   * - FRL input registers, worst from frl_rx_data[27]
     - func, SS, setup
     - +14.7
   * - frl_lane_lock[3]
     - shift and capture, FF, hold
     - +27.1
   * - first chain stages from scan_in, worst from scan_in[9]
     - shift and capture, FF, hold
     - +12.1
   * - scan paths inside the block buffer
     - every mode, FF, hold
     - +5.9

The figures are from the record Sign-off from a clean checkout, fifth run.
The FRL PHY must need no more than the 650 ps output budget at frl_lane_lock
and must drive frl_rx_data within its 650 ps input budget, since the block
leaves only 5.9 ps and 14.7 ps of them at SS.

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
       VDD and VSS as their M9 straps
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
     - flat Verilog of the routed database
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

The budgets that count from a tree's mean arrival (Port budgets) apply with
the netlist and not with the Liberty views, whose arcs start at the clock
pins. Times are in ps and capacitance in fF in the SDC and Liberty files, and in ns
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
     - at SS, TT and FF every timed port shows the flat netlist's slack
       within 5 ps, once the clock arrival at the reference pin of a budget
       that counts from one is taken off, and every timed output launches
       earlier at TT than at SS and at FF than at TT

Both sides of the slack comparison read the functional constraints without
the driving cells, as the Liberty views were written. With a driver on the
ports of both, one AXI input differed by 20.4 ps at FF, from the slew that
the driver gives into the view's pin capacitance, so a top that drives the
block's ports times them on the netlist rather than on the Liberty views
where a few picoseconds matter.

OpenSTA 3.1.0 stops with a segmentation fault in ``report_lib_cell`` on these
views, while timing through them works.

The derivative weywot_ftc_rf (specification, Derivative weywot_ftc_rf) has
the same ports, registers and behaviour, and its views carry the same cell
name, weywot_ftc. Its outline is 162.00 by 108.00 um against 214.65 by
143.10 um, and its west and east pins stand at 1.872 and 1.152 um against
2.16 and 1.44 um. The abstracts and timing views of the two levels
therefore describe different cells of one name and cannot stand in one
library, so a top uses one level or the other. The view files are named
after the level, and each level writes them into its own folder.

.. list-table::
   :header-rows: 1

   * - level
     - folder
     - files
     - Liberty libraries, each with the cell weywot_ftc
   * - weywot_ftc
     - ``build/views``
     - ``weywot_ftc.*``
     - weywot_ftc_ss, weywot_ftc_tt, weywot_ftc_ff
   * - weywot_ftc_rf
     - ``build/weywot_ftc_rf/views``
     - ``weywot_ftc_rf.*``
     - weywot_ftc_rf_ss, weywot_ftc_rf_tt, weywot_ftc_rf_ff

Every figure of Integration is weywot_ftc's. The derivative's pins keep
the edges and order of Placement and pins at their own pitches.

Own layout checks
~~~~~~~~~~~~~~~~~

``make check_hold`` reports the two figures that the hand-off must give from
the routed database and that sign-off does not judge: the share of
standard-cell area taken by hold buffers and delay cells, and the hold
slack at TT. ``scripts/hold_report.tcl`` runs in the router on the routed
database ``build/flow/12_finish.odb`` (``CHECK_STAGE`` names another stage).
It reads the kit's TT libraries, the register files' typical views and the
constraints of func, capture and shift, one scene a mode at TT. It extracts
the routed wires with the platform's RC rules into
``build/flow/check_12_finish.spef``, reads that file back, propagates the
clocks and reads the constraints again, so that the test-mode budgets count
from the mean arrival of the extracted trees.

The hold share counts every cell of the database whose master is a standard
cell (taps, fillers and register files are not). A cell is a hold cell when
the hold repair named it (``holdN``), when its master is a delay cell
(``HB*`` or ``DLY*``), wherever it stands, or when it is a spare buffer that
the spare list (Weywot-FTC specification, section Spare cells) gives the
role hold. The other spare cells are counted apart, and the check fails
when the list and the layout disagree. The check passes when the share
is under 8% and the worst TT hold slack of every mode is not negative. On a
miss it prints a ``MISS`` line for each target, the three worst hold
endpoints of a failing mode and ``check_hold: N misses``, and make stops with
an error and the last 20 lines of the log. On a pass make shows the verdict
line alone. The whole output stays in ``build/flow/check_hold.log``, which
held these lines in the fifth clean-checkout run:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``hold cells 10469, 836.5 um2 of 13450.7 um2 standard-cell area: 6.22%``
     - hold cells, their area, the standard-cell area and the share
   * - ``hold slack func     typical     13.7 ps``
     - worst TT hold slack of func on the extracted wires
   * - ``hold slack capture  typical     10.1 ps``
     - the same in capture
   * - ``hold slack shift    typical     10.1 ps``
     - the same in shift
   * - ``check_hold: hold cells under 8.0% of the area and typical hold met in every mode``
     - verdict, all targets met

.. include:: pins.rst

.. include:: scan_chains.rst
