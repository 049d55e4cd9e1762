Weywot-FTC specification
========================

Weywot-FTC converts one HDMI 2.1 FRL stream of four 12 Gbps lanes into one TMDS
stream of 4K60 8-bit video. It is one flat block, ``weywot_ftc``, built in
ASAP7 and handed to the splitter top as GDS, LEF, Liberty, netlist, SPEF and
SDC. The splitter holds two instances, one for each legacy TMDS output. Ports,
registers and the behaviour seen at them are given in the interface
specification (Weywot-FTC interface). This document gives the format that the
block accepts, its units, clocking, resets, modes, floorplan and sizes.

Data flow
---------

The FRL PHY delivers four lanes of 12 bits per link cycle. Each lane front end
gearboxes its bits into 18-bit characters, checks the sync header, descrambles
data characters and marks super-block starts. The deskew unit lines the four
lanes up on the start character and emits one 64-bit group per cycle at most.
The corrector computes Reed-Solomon syndromes as groups stream in, keeps each
character block in the block buffer until its corrections are known, and
passes the 125 data groups of each block to the parser with the corrections
applied. The parser splits the packet stream. Video bytes go into the line
buffer, and line and island records go into the packet queue. On the pixel
side the timing generator runs the programmed raster, takes one line record
per line, reads two pixels per cycle during active video and schedules data
islands. The island encoder, scrambler and three TMDS encoders turn this into
three lanes of two 10-bit characters per pixel cycle. The steering unit
samples the line-buffer fill once per active line and drives the frequency
word of the external PLL that makes pix_clk.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - link_clk
     - 1.000 ns
     - FRL PHY, west edge
     - lane front ends, deskew, corrector, parser, write side of both queues
   * - pix_clk
     - 3.367 ns nominal (297 MHz), timed at 3.333 ns
     - external fractional PLL, east edge
     - read side of both queues, timing generator, encoders, steering
   * - cfg_clk
     - 2.000 ns
     - control fabric, north edge
     - AXI4-Lite slave and register file
   * - scan_clk
     - 10.000 ns
     - tester, south edge
     - every scan register in shift and capture

The three functional clocks are asynchronous to each other. pix_clk is timed
at 3.333 ns (300 MHz) because the steering loop may run the PLL up to 1%
above 297 MHz to follow a source that is up to 0.5% fast. The frequency word
is clamped at 300 MHz. pix_clk may be programmed as low as 25 MHz for other
video formats, and the reset lengths below are given for that slowest clock.

Each functional clock reaches its tree through a clock multiplexer wrapper at
the root, which selects scan_clk while scan_mode is high. Clocks are created
on ports only.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - link_clk, pix_clk, cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - scan_clk, with the paths between the functional domains timed

Setup uncertainty is 3% of each period and hold uncertainty 8 ps in every
mode. Crossings between the functional clocks carry set_max_delay 1.0 ns with
-ignore_clock_latency and set_false_path -hold. No clock groups and no full
false paths are used.

Resets
------

Each domain has its own active-low reset port (link_rst_n, pix_rst_n,
cfg_rst_n). It is asserted asynchronously and released through a reset
synchronizer wrapper of two flip-flops in its domain. The logic behind it
uses synchronous reset from that synchronizer, because no ASAP7 scan flop has
an asynchronous reset. In scan_mode the synchronizer is bypassed and the port
drives the domain reset directly.

The PLL outputs are the exception. pll_freq_word and pll_freq_load come from
non-scan registers that are reset asynchronously by the pix reset
synchronizer to the nominal word (0x4A4000, 297 MHz) and a low strobe,
because pix_clk is made by that PLL and cannot be relied on to clear them.
The PLL must take pll_freq_word while pix_rst_n is low, without a strobe or a
clock, and afterwards only on a pll_freq_load pulse. The PLL therefore starts
at the nominal word before pix_clk exists.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - reset
     - own domain
     - peer domains
   * - link_rst_n
     - lanes unlock, deskew and corrector empty, parser waits for a super
       block, write pointers of both queues held at zero, link counters
       cleared
     - the pix side sees the reset through a synchronizer, empties both
       queues (read pointers to zero) and returns to its start-up wait. The
       register file sends its configuration again once the reset has ended
   * - pix_rst_n
     - raster stops, read pointers held at zero, pix counters and the pix
       copy of the configuration return to their reset values, PLL word to
       nominal
     - the link side sees the reset through a synchronizer, empties both
       queues (write pointers to zero) and writes no video until it has
       written a line record. The register file sends its whole
       configuration again once the reset has ended
   * - cfg_rst_n
     - registers return to their reset values, AXI ports accept nothing
     - once the reset has ended the register file sends its (reset)
       configuration to the pix side, so that what runs always equals what
       reads back. The raster runs on and takes that configuration at its
       next pixel 0, as after a configuration write, or at once in Wait

After its own reset, and after a link reset, the pix side stays in its
start-up wait until it has received a configuration from the register file.
No port accepts a transfer while the logic behind it is in reset. The AXI
readies and responses and cfg_irq are gated by the output of the cfg reset
synchronizer, so they fall with cfg_rst_n. The
behaviour of each port during reset is in the interface specification.

Every reset must be held low for at least 64 cycles of the slowest of the
three functional clocks (2.56 us with pix_clk at 25 MHz, 216 ns at 297 MHz).
This covers the reset synchronizer (two cycles), the peer's synchronizer (two
cycles of the peer), the queue pointer synchronizers (two cycles each way)
and one full request and acknowledge exchange of the configuration handshake
(about eight cycles of each clock), with margin. Resets may be asserted at
any time and in any order, together or apart.

Link-side format
----------------

Characters
~~~~~~~~~~

Lane n occupies frl_rx_data[12n+11:12n], with the earliest bit in the LSB.
The PHY asserts frl_rx_valid on every cycle at 12 Gbps and on every other
cycle at 6 Gbps. Bits of cycles with frl_rx_valid low are not part of the
stream.

A character is 18 bits, numbered in arrival order from bit 0. Bits 1:0 are
the sync header and bits 17:2 the payload, payload bit 0 being character
bit 2. The header value {bit 1, bit 0} is 2'b01 for a data character and
2'b10 for a control character. 2'b00 and 2'b11 are header errors.

Control characters carry one of two payloads.

.. list-table::
   :header-rows: 1

   * - name
     - payload
     - meaning
   * - SR
     - 16'hA55A
     - super-block start with scrambler reset
   * - SSB
     - 16'h5AA5
     - super-block start without scrambler reset

A control character with any other payload counts as a header error and is
passed on as a data character with payload zero, which the corrector can
repair.

Alignment
~~~~~~~~~

A lane searches all 18 bit offsets for the character boundary. It is aligned
when the header has been valid at one offset for 64 characters in a row, and
it loses alignment when 8 headers in a window of 64 characters are invalid
(the window count restarts every 64 characters). While aligned, frl_lane_lock
of the lane is high. On clean input a lane aligns within 2,000 characters.

Descrambling
~~~~~~~~~~~~

Each lane descrambles the payload of its data characters with a Fibonacci
LFSR of x^16 + x^5 + x^4 + x^3 + 1. The state s[15:0] is set to 16'hFFFF minus
the lane number at every SR character. For each payload bit k, from 0 to 15,
the key bit is s[15], the plain bit is the received bit XOR the key bit, and
the state then shifts as s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}. The state
advances 16 steps for every data character, and for every control character
with an unknown payload (most likely a data character with a damaged
header), and holds on SR and SSB.
After it aligns, a lane delivers no characters until its first SR, because
the descrambler state is unknown before it. The four lanes therefore align
first on a super block that starts with SR.

Super blocks and character blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is one character from each lane, in lane order, taken as the 64-bit
word {lane 3 payload, lane 2, lane 1, lane 0}. Byte b of a group is bits
8b+7:8b. A super block is one start group, in which every lane carries SR or
SSB, followed by four character blocks of 127 groups each, 509 groups in all.
The deskew unit tolerates up to six characters of skew between lanes.

A character block holds 1,016 bytes, byte k being byte (k mod 8) of group
(k div 8). The bytes form four interleaved RS(254,250) codewords over GF(256)
with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and generator g(x) = x^4 + 15x^3 +
54x^2 + 120x + 64, whose roots are alpha^0 to alpha^3 with alpha = 2. Byte k
is symbol (k div 4) of codeword (k mod 4). Symbol i of a codeword is the
coefficient of x^(253-i), so the first byte sent is the highest-order
coefficient. Symbols 250 to 253 are the parity, the remainder of m(x)x^4
divided by g(x). The parity therefore fills the last two groups (125 and 126)
of each block. This is the FRL code RS(255,251) shortened by one symbol, so
that a block is a whole number of groups.

The corrector repairs up to two symbol errors in each codeword. A codeword
with more errors is either detected (its block is flagged as uncorrectable,
passed unchanged and counted) or miscorrected. At t = 2 a large share of
patterns with three or more errors lies within two symbols of another
codeword, so miscorrection is not rare for heavy errors.

Packets
~~~~~~~

The 125 data groups of each of the four blocks of a super block, 500 groups
or 2,000 characters, carry packets. A packet is a header character followed
by its payload characters, and is at least four characters long, so at most
one header starts in any group. Packets never cross a super-block boundary.
The first character of each super block is a header, and the last packet
ends exactly on the last character of the super block. Within a character,
the low byte comes first.

The header character holds the type in bits 15:12 and the packet length in
characters, header included, in bits 11:0.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - length
     - payload
   * - 0
     - gap
     - 4 to 2,000
     - ignored
   * - 1
     - video
     - 4 to 2,000
     - RGB bytes of the current line, two per character
   * - 2
     - island
     - 19
     - position and one HDMI data-island packet
   * - 3
     - line
     - 4
     - line number, frame start, active flag and sync polarities

A header with another type, a length under 4, a length past the end of the
super block, an island length other than 19 or a line length other than 4 is
a packet error. The parser then discards the rest of the super block from
the bad header on, together with the video bytes of the group that holds it,
counts the error and resynchronizes at the next super block. An island or
line packet that ends before the bad header is kept.

Video bytes follow each other in pixel order, three bytes a pixel, in the
order blue, green, red. A line's video may be split over any number of video
packets and super blocks, but it must follow its line record, and a line's
video must not be mixed with the next line's.

The island payload is 18 characters: character 1 holds the line number in
bits 11:0, character 2 the pixel position in bits 12:0, and characters 3 to 18
hold the 31 bytes of the data-island packet (the header bytes HB0 to HB2,
then the 28 subpacket bytes, subpacket 0 byte 0 first) followed by one zero
byte. The BCH parity bytes are not sent; the island encoder computes them.

The line payload is three characters. Character 1 holds the line number in
bits 11:0, frame start in bit 12 (set exactly for line 0), active video in
bit 13 (set for lines that carry video), the hsync polarity in bit 14 and the
vsync polarity in bit 15 (1 for active high). Characters 2 and 3 are zero.

Source pacing
~~~~~~~~~~~~~

There is no back-pressure, so the source must pace its video. Let t be the
time since the line record of line n arrived, T_line the line period of the
source, and B(t) the video bytes of line n that have arrived by t. With the
line buffer at its set point of 4,096 bytes when the line starts, the buffer
neither overflows nor runs dry when, at every t within the line,

.. math::

   B_{expected}(t) - 2{,}048 \le B(t) \le B_{expected}(t) + 3{,}072

where B_expected(t) = 11,520 t / T_line for a 4K line. The upper bound leaves
1,024 bytes of the buffer's 8,192 for the pointer synchronizers, the word
packing and the start of the next line. The lower bound keeps 2,048 bytes in
hand against the reads of the pix side. A source that sends a whole line at
full link rate breaks the upper bound after about 1.2 us, and the block then
discards the rest of that line (counted as an overflow). Sources are expected
to spread video packets over the line, as HDMI 2.1 FRL sources do.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - clock
   * - lane front end, x4
     - frl_lane_rx
     - u_lane0 to u_lane3
     - link
   * - deskew
     - frl_deskew
     - u_deskew
     - link
   * - corrector
     - rs_corrector
     - u_rs
     - link
   * - correction engine, x RS_ENGINES
     - rs_engine
     - u_rs.u_engine[i]
     - link
   * - block buffer
     - cb_buffer
     - u_rs.u_cbuf
     - link
   * - parser
     - frl_parser
     - u_parser
     - link
   * - line buffer
     - line_buffer
     - u_lbuf
     - link, pix
   * - packet queue
     - packet_queue
     - u_pq
     - link, pix
   * - timing generator
     - pix_timing
     - u_timing
     - pix
   * - island encoder
     - island_encoder
     - u_island
     - pix
   * - scrambler
     - tmds_scrambler
     - u_scr
     - pix
   * - TMDS encoder, x3
     - tmds_encoder
     - u_tmds0 to u_tmds2
     - pix
   * - steering
     - pll_steering
     - u_steer
     - pix
   * - registers
     - axi_regs
     - u_regs
     - cfg

Every unit uses the synchronous active-low reset ``rst_n`` of its domain.
Wrappers stand for every kit cell or structure that the flow must recognize:

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - use
   * - clock_mux
     - func_clk, scan_clk, scan_mode, clk_out
     - root of each functional tree
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - one row of the block buffer or one register-file clock pin, with
       scan_en as test enable
   * - sync_2ff #(WIDTH)
     - clk, rst_n, d, q
     - every synchronizer, two flip-flops a bit
   * - reset_sync
     - clk, rst_n_in, scan_mode, rst_n_out
     - one a domain, asynchronous assertion, synchronous release
   * - cdc_handshake #(WIDTH)
     - src_clk, src_rst_n, src_data, src_send, src_busy, dst_clk, dst_rst_n,
       dst_data, dst_update
     - configuration and status transfers
   * - pll_out_reg
     - clk, arst_n, word_in, load_in, word_out, load_out
     - the non-scan PLL output registers
   * - lb_ram
     - wclk, we, waddr[6:0], wdata[63:0], rclk, re, raddr[6:0], rdata[63:0],
       test_enable
     - fakeregfile_128x64 with a clock gate on each clock pin, write mask
       tied high
   * - pq_ram
     - wclk, we, waddr[5:0], wdata[63:0], rclk, re, raddr[5:0], rdata[63:0],
       test_enable
     - fakeregfile_64x64 with a clock gate on each clock pin, write mask
       tied high

Both macros read synchronously. The address and read enable are taken at the
rising edge of rclk, and rdata holds that word from 218 ps after the edge
until the next read. A write takes effect at the rising edge of wclk. A read
of a row in the same link-to-pix window as its write is never made, because
the pointers keep at least one word between them.

Lane front end
~~~~~~~~~~~~~~

The gearbox collects 12 bits per valid cycle and emits at most one 18-bit
character per cycle, two every three valid cycles. The alignment search slips
one bit at each bad header while unaligned. The descrambler advances 16 steps
per character by a fixed XOR matrix. A slip takes effect one cycle after its
bad header. Alignment and its loss look at the sync header only, so a control
character with an unknown payload counts a header error but does not count
toward the loss of alignment. Headers 00 and 11 are descrambled as data and
count a header error.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - rx_bits[11:0], rx_valid
     - in
     - the lane's slice of frl_rx_data, frl_rx_valid
   * - char_valid, char_data[15:0], char_start
     - out
     - one character, registered, only while locked
   * - locked
     - out
     - registered alignment flag, drives frl_lane_lock[n] directly
   * - hdr_error
     - out
     - one-cycle pulse per header error while locked

Deskew
~~~~~~

Each lane writes its characters into its own FIFO of eight. While unaligned,
each FIFO drops characters from its head until the head is a start character.
When all four heads are start characters and all lanes are locked, the unit
is aligned and pops one character from every lane whenever all four FIFOs
hold one, emitting a group. It loses alignment, counts the loss and starts
over when a lane unlocks, a FIFO overflows, or a start character appears on
some lanes and not others. A loss empties all four FIFOs. A lane's FIFO is
held empty while that lane is unlocked. The unit does not count groups, and
super-block framing is checked by the corrector.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - lane_valid[3:0], lane_data[63:0], lane_start[3:0], lane_locked[3:0]
     - in
     - the four lane outputs, lane n in bits 16n+15:16n
   * - grp_valid, grp_data[63:0], grp_start
     - out
     - one group a cycle at most, grp_start marks a start group
   * - aligned
     - out
     - level
   * - align_loss
     - out
     - one-cycle pulse per loss of alignment

Corrector
~~~~~~~~~

The corrector counts groups after each start group. Groups 0 to 126 of each
character block stream into the syndrome calculators of the four codewords
and into the block buffer. At the end of a block the four syndrome sets go to
the engines. RS_ENGINES engines (2, chosen within 2 to 4 at the first
synthesis) each find the error locator for t = 2 from the syndromes, run a
Chien search at four positions per cycle with Forney values, and finish a
codeword in at most 80 cycles. Each codeword yields up to two (symbol,
value) corrections or the uncorrectable flag.

At 12 Gbps a group arrives on two link cycles out of three, so a block's four
codewords are due every 190.5 cycles. Two engines at 80 cycles each take 160
of those cycles, and one engine would need 320, which serves 6 Gbps lanes
only. The block buffer holds a group from its arrival until the corrections
of its block are known, one block time plus two engine passes, 127 + 107 + 1
= 235 groups at peak. Its 240 rows leave five for the read pipeline.

The read side emits the 125 data groups of each block in order with the
corrections applied, at most one a cycle, and strips the start and parity
groups. A super block that ends early (a start group before 508 groups)
drops its incomplete block. Groups beyond 508 without a start group are
dropped until the next start group. After any such drop, a loss of
alignment or a reset, the next super block is marked by out_dropped.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - grp_valid, grp_data[63:0], grp_start, aligned
     - in
     - from the deskew unit
   * - out_valid, out_data[63:0]
     - out
     - one corrected data group
   * - out_first
     - out
     - with the first data group of a super block
   * - out_dropped
     - out
     - with out_first, when groups were dropped since the last whole super
       block
   * - out_bad
     - out
     - with every group of a block that holds an uncorrectable codeword
   * - corrected[2:0]
     - out
     - symbols corrected in this cycle's codeword result, for the count
   * - uncorrectable
     - out
     - one-cycle pulse per uncorrectable codeword

The block buffer, cb_buffer, holds 240 rows of 64 bits in flip-flops. Each
row is written under its own clock gate, and reads go through a registered
two-level multiplexer (16 groups of 15 rows, then 16 to 1).

Parser
~~~~~~

The parser follows the packet structure of each super block from out_first
on. It resynchronizes when out_first arrives before the previous super block
reached its group 499, or with out_dropped. Its next-packet-boundary pointer closes in one link cycle. It holds the
character offset of the next header from the start of the current group.
When that offset is below four, a 4:1 select picks the header, its length is
added and 4 is subtracted, otherwise 4 is subtracted.

Video bytes are packed into 64-bit words, byte 0 in bits 7:0, and written to
the line buffer at most once a cycle. A line record closes the previous
line's last word (padded with zeros) so that each line starts on a new word,
and it carries that word's write address. A line record is written once its
first payload character has arrived, and the two zero characters are not
checked. After a resynchronization, a packet error, an uncorrectable block,
an overflow or a peer reset, the parser writes no video until it has written
a line record. A word being packed when a resynchronization, a packet error
or an uncorrectable block cuts the stream is dropped, unless a line header
that arrived before the cut closes it. A block flagged out_bad is
discarded with the rest of its super block and counted.

Queue records are 64 bits, with the kind in bits 63:62.

.. list-table::
   :header-rows: 1

   * - kind
     - record
     - bits
   * - 2'b00
     - line
     - 61:51 zero, 50:40 first word address, 39:16 zero, 15 vsync polarity,
       14 hsync polarity, 13 active, 12 frame start, 11:0 line number
   * - 2'b01
     - island position
     - 61:49 zero, 48:25 HB2, HB1, HB0 (HB0 in 32:25), 24:12 pixel position,
       11:0 line number
   * - 2'b10
     - island subpacket
     - 61:58 zero, 57:56 subpacket number, 55:0 its seven bytes, byte 0 in
       bits 7:0

An island is written as its position record and four subpacket records, only
if at least nine records are free, so that four stay free for line records
and at most twelve islands wait in the queue. One more island can be staged
in the timing generator, so up to thirteen of the islands offered in one
line can be sent. An island that finds too few free records
is dropped whole, counted and flagged by interrupt. An island cut by a bad
block or a short super block may leave its position record with fewer than
four subpacket records, and the timing generator discards such an island.
A line record that finds
the queue full is dropped and counted as an overflow, and the parser then
writes no video until a later line record is written.

The parser also measures the line length (video bytes of the last line that
carried video and lost none, saturating at 65,535) and the lines per frame
(line records from one frame start to the next, of the last frame that lost
none, saturating at 4,095) and reports both as status. A loss here is a cut
of the stream by a resynchronization, a packet error or an uncorrectable
block. Bytes and line records that an overflow discards are still counted.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - in_valid, in_data[63:0], in_first, in_bad
     - in
     - from the corrector
   * - lb_wr_en, lb_wr_data[63:0]
     - out
     - line buffer write
   * - lb_wr_addr[10:0], lb_full, lb_discard
     - in
     - next write address, full, peer reset seen
   * - pq_wr_en, pq_wr_data[63:0]
     - out
     - packet queue write
   * - pq_used[6:0], pq_discard
     - in
     - records in use as seen by the link side, peer reset seen
   * - pkt_error, block_drop, island_drop, overflow
     - out
     - one-cycle event pulses for the counters
   * - line_length[15:0], frame_lines[11:0]
     - out
     - last measured values

Line buffer and packet queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer is a FIFO of 1,024 words of 64 bits in eight
fakeregfile_128x64 macros. Word w of the FIFO lives in macro w mod 8 at row
(w div 8) mod 128. The write and read word pointers are 11-bit counts that
cross each way as Gray codes through sync_2ff wrappers. The link side is full
when 1,024 words are in use by its view. The pix side sees the words
available from its own view.

The pix read port advances one word per request, either reading it
(rd_req) or skipping it (rd_skip), and never past the synchronized write
pointer. Read data comes two cycles after the request, because the macro's
registered output is multiplexed and registered once more.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - wr_en, wr_data[63:0]
     - in
     - link side write
   * - wr_addr[10:0], wr_full
     - out
     - next write address (binary), full
   * - link_discard
     - out
     - link side: the pix side is in reset, pointers held at zero
   * - rd_req, rd_skip
     - in
     - pix side: read or skip the word at rd_addr
   * - rd_addr[10:0], rd_avail[10:0]
     - out
     - pix side: read pointer (binary), words available
   * - rd_data[63:0], rd_data_valid
     - out
     - two cycles after rd_req
   * - pix_discard
     - out
     - pix side: the link side is in reset, pointers held at zero
   * - scan_en
     - in
     - test enable of the register-file clock gates

The packet queue works the same way with 64 records in one
fakeregfile_64x64, with 7-bit pointers, and offers the head record ahead of
the pop on its pix side (rd_valid, rd_data[63:0], rd_pop), with rd_full when
all 64 records are in use as that side sees them, and the records in use to
the link side (wr_used[6:0]).

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each register file takes wclk and rclk through two clock_gate wrappers
(u_wclk_gate and u_rclk_gate in lb_ram and pq_ram), eighteen gates in all.
A gate is a latch-based ICGx1 and clocks one macro pin and nothing else. It
passes the clock edge of a cycle in which its enable is high. The same
enable still drives the macro's wen_in or ren_in pin, so that the macro
does not depend on the gate for its function.

.. list-table::
   :header-rows: 1

   * - unit
     - wclk gate enable
     - rclk gate enable
   * - line buffer
     - ram_we, the one-hot write register next to the pins, one bit for
       each macro
     - ram_re, decoded from rd_req and the read pointer
   * - packet queue
     - ram_we, the queue's write register
     - fetch

The gates take scan_en as their test enable, as the block buffer's row
gates do. In shift the macros are clocked on every scan_clk edge, and in
capture they follow the functional enables. The macros are not scanned, and
their contents after test are undefined.

After reset every gate is closed. ram_we resets to zero, and ram_re and
fetch are low while the read side is in reset or discarding, so a macro
sees no clock edge until its first write or read.

Timing generator
~~~~~~~~~~~~~~~~

Pixel and line numbers count from the start of blanking. A line has h_blank =
h_front + h_sync + h_back pixels of blanking (front porch, sync, back porch)
and then h_active pixels of video. A frame has v_blank = v_front + v_sync +
v_back blanking lines, then v_active active lines. Line 0 is the first line of
the vertical front porch, and line v_blank the first active line. All
horizontal values are even, because two pixels leave per pix cycle. The
reset values are the 4K60 timing: h_active 3,840, h_front 176, h_sync 88,
h_back 296 (4,400 in all), v_active 2,160, v_front 8, v_sync 10, v_back 72
(2,250 in all).

The generator has three states.

- Wait. The raster is stopped and every channel sends the control character
  for C1 = C0 = 0. Records at the queue head are discarded until a line
  record with the active flag is there. The generator then waits until its
  configuration has arrived, video_en is set, tmds_ready is high, the
  record's first word is available and the fill has reached the set point.
  Meanwhile the read pointer is moved to the record's first word, one word
  a cycle. An active line record whose first word the pointer has already
  passed (because the line before it read on into its words) is discarded
  as well, and the pointer stays where it is. The generator then starts
  the raster at pixel 0 of the held record's line and enters Run. A held
  record whose line number lies beyond the frame starts the raster at that
  number as an active line, and line 0 follows it. Pixel 0 reaches
  tmds_data at most 11 pix cycles after the cycle in which the last start
  condition holds. Up to seven of them pass before the raster's pixel 0,
  because the held line's first island is staged first, one record a cycle,
  and the output pipeline takes four (measured with a probe in testbench run
  test=islands).
  When the packet queue fills behind the held record (64 records in use as
  the pix side sees them, the held record included), the held record is
  discarded and Wait goes on to the next active line record. A held line
  therefore starts only if the fill reaches the set point before the queue
  fills, and a set point that the stream never reaches keeps the output in
  control characters, holding and discarding records in turn, until a later
  held line reaches it. The set point must also cover the spread in the delay of line
  records, because the raster keeps the phase at which it started and every
  later record must be at the queue head by its pixel 0. The corrector's
  block release alone spreads that delay over about 20 pix cycles at
  12 Gbps, and a set point of 256 bytes let records arrive late in the
  pointer run's traffic (run record Survivor mutants).
- Run. The next line record is taken from the queue head as soon as it
  arrives during the previous line, so that the islands behind it can be
  staged before its pixel 0. At pixel 0 it must be a line record for exactly
  the raster's line. Island records ahead of it are discarded as late. A
  missing record or another line number counts a realignment and returns to
  Wait, which then starts from the next active line record behind it. Loss
  of the configuration, a link reset and video_en cleared (acted on at the
  end of the line) also return to Wait, without counting. When the
  generator returns to Wait, the next line's record, already taken from the
  queue, is dropped. The pixel 0 at which it returns to Wait still leaves as
  the raster's control character of that line, but its sync polarities are
  free. In Run the raster's line number, not the record's active flag,
  decides whether a line carries video. During the blanking of an
  active line, the read pointer is moved to the record's first word. If it
  lies d words ahead (as a signed 11-bit distance), d words are skipped, one a
  cycle. A skip that is not over at the end of its line goes on from pixel 0
  of the next active line. If the pointer is already d words past it, it
  stays, and the pixel pairs that start in the first d words of the line are
  sent black and counted in UNDERRUN, so that a lost word costs at most that
  line and the first pixels of the next. During active video two pixels are
  read per cycle from the byte stream, which holds ceil(3 h_active / 8) words
  a line. A line's reads start with its video preamble, five cycles before
  its first active pair, and run at most three words ahead of the pixel
  pairs sent. They stop at the first word of the next line while that
  line's record is held or waits at the queue head, from the cycle in which
  it gets there. A record that gets there only after the pointer has passed
  its first word (one that arrives late, or that late or stray island
  records hold back) does not bound them, and a line that lost words then
  reads on into the next line's words, up to its own count of words. A pixel pair whose six bytes
  have not arrived is sent black, UNDERRUN rises by two, and the stream does
  not advance. This includes the pair of the cycle in which a link reset is
  seen, which still leaves as video because the raster stops at the next
  edge. Words that the line leaves unread
  are skipped at the next line.
- Islands. After a line record, the island records behind it belong to that
  line. Each is sent when the raster reaches its pixel position, if island_en
  is set. An island occupies 44 characters (22 cycles): an 8-character
  preamble, a 2-character guard band, the 32 characters of the packet and a
  2-character trailing guard band. Positions are even, rise through the
  line and lie at least 48 pixels apart. On active lines a position is at
  most h_blank - 56, so that two control characters separate the island from
  the video preamble, and on blanking lines at most h_total - 48. An island
  whose position the raster has already passed, or is reached while another
  island is being sent, or lies beyond those bounds, is discarded and
  counted as late. Each such island counts once. A position record that
  first reaches the queue head in the last cycle of a line, with no record
  of the next line held, is not staged there. It is discarded as late at
  the next pixel 0, so that it is never taken for an island of the next
  line. With island_en clear, islands are discarded without being counted.

The video preamble (8 characters) and the video guard band (2 characters)
take the last five cycles of the blanking of every active line. hsync is
active during pixels h_front to h_front + h_sync - 1 of every line, vsync
during lines v_front to v_front + v_sync - 1, both at the polarity of the
current line record. Timing, island_en, scramble_en and mute_en take
effect at the next pixel 0 of the raster, or at once in Wait. The steering
settings, set_point and video_en take effect as they arrive.

Video mute blanks the picture of one output while the FRL stream keeps
arriving, for example while that output's content protection is not yet
authorized. With mute_en (CONTROL bit 4) set, every pixel pair of active
video on a muted line leaves as the black pair that an underrun sends, on
all three channels. Because mute_en is taken at pixel 0, a line is muted
throughout or not at all. Everything else in the stream is that of the
unmuted stream: the raster, hsync and vsync, control periods, preambles,
guard bands, data islands, TERC4 and the scrambler keys. The line buffer is
read as before, so the fill samples, the PLL words and UNDERRUN do not
change, and a pair that an underrun blacks on a muted line is still
counted. Mute does not hold the raster through a loss of the input stream.
A missing or mismatched line record, a link reset or a loss of the
configuration returns the generator to Wait exactly as without mute, and a
free-running raster across a source change is not provided. STATUS bit 9
(muted) reads the mute state that the raster applies to its current line,
and in Wait the delivered mute_en.

Island encoder
~~~~~~~~~~~~~~

The island encoder adds the BCH parity of HDMI data islands: BCH(32,24) over
the three header bytes and BCH(64,56) over each subpacket, both with
generator 1 + x^6 + x^7 + x^8, and forms the TERC4 data of the 32 packet
characters. Channel 0 carries hsync in bit 0, vsync in bit 1, one header bit
in bit 2 and, in bit 3, 0 on the first packet character and 1 after. Channels
1 and 2 carry two bits of each of the four subpackets per character.

TMDS encoders and scrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each encoder takes two characters per cycle, first in the low ten bits, and
resolves the running disparity of both in the same cycle. Video data uses
the DVI transition-minimized code with running disparity. Control periods
use the four DVI control characters. Data-island data uses TERC4. The guard
bands are the HDMI ones (video: 1011001100 on channels 0 and 2, 0100110011 on
channel 1; island: 0100110011 on channels 1 and 2, TERC4 of {1, 1, vsync,
hsync} on channel 0). The running disparity is cleared in every control
period. Channel 0 is blue and carries hsync (C0) and vsync (C1) in control
periods, channel 1 green and channel 2 red. Preambles are C1 and C0 on
channels 1 and 2 of 01 and 00 for video and 01 and 01 for islands (CTL0
= 1, CTL1 = 0, CTL2 = 0 or 1, CTL3 = 0).

The scrambler, when scramble_en is set, XORs the eight data bits of every
video character, and the four data bits of every island data character (with
the low four key bits), with a key from a 16-bit Fibonacci LFSR of x^16 + x^5 + x^4 + x^3 + 1 per
channel, seeded with 16'hFFFF minus the channel number at pixel 0 of line 0.
Each LFSR shifts as the lane descrambler's does,
s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}. A pix reset sets each LFSR to its
seed.
The key of a character is the LFSR's s[15] over eight steps, first step in
bit 0, and the LFSR advances eight steps for each video or island data
character, whether scramble_en is set or not, and holds otherwise. Control and guard-band characters are not
scrambled. When the raster starts in mid-frame, the keys follow from the
state that the reset or the last frame left until the next line 0 seeds it. scramble_en is set for TMDS character rates above 340 Mcsc.

Steering
~~~~~~~~

At pixel 0 of every active line in Run the steering unit samples the fill of
the line buffer in bytes (words available times eight) and updates a PI
filter:

- error = fill - set_point, a signed 14-bit number
- integral = integral + error, saturating at 24 bits
- word = nominal + (error << p_shift) + (integral >>> i_shift), clamped to
  0x480000 (288 MHz) and 0x4B0000 (300 MHz)

The fill saturates at 8,191 bytes. The new word leaves with a one-cycle
pll_freq_load pulse, also when it is unchanged. When steering is turned off
the nominal word is sent once with its own pulse. The unit holds its
state and its word through vertical blanking, when no sample is taken, and
while Wait lasts. The pixel 0 at which a realignment returns the generator
to Wait still takes its sample. Until the synchronized pll_lock is high and
steer_en is set, the word stays at nominal and the integral at zero. The
word is in units of 1/16,384 MHz, so 297 MHz is 0x4A4000.

Registers
~~~~~~~~~

The register file sits behind the AXI4-Lite slave in the cfg domain. The
configuration reaches the pix domain through a cdc_handshake wrapper as one
vector, sent after every accepted write to CONTROL or to 0x020 to 0x048,
changed or not, and once a reset of any of the three domains has ended. The
handshake is a four-phase request and acknowledge, so that a reset of either
side abandons a transfer without a second delivery. Status and counters come
back the same way: the link and pix sides each send a fresh snapshot as soon
as the previous one has been taken. The interrupt status bit of a counter
sets when its snapshot changes. mute_en is the top bit of the configuration
vector (bit 142) and the raster's mute state the top bit of the pix snapshot
(bit 107), so that the bits below keep their places in the crossing
registers.

pll_lock also enters the cfg domain through a two-flop synchronizer of its
own (u_pll_lock_cfg_sync), reset to 0 by the cfg reset. Its output is STATUS
bit 10, read directly and not through the pix snapshot, because the snapshot
is clocked by pix_clk, the PLL's own output, which can stop when the PLL
loses lock. A previous-value register (pll_lock_prev_q, reset to 0) gives the
fall, which sets IRQ_STATUS bit 11 (lock_loss_status_q). IRQ_ENABLE bit 11
(lock_loss_enable_q) puts it onto cfg_irq. Both bits sit in write strobe lane
1 and behave as bits 0 to 10: a write of 1 clears the status bit, a set wins
over a clear in the same cycle, and a write without lane 1 leaves them alone.
A rise sets nothing. During a cfg reset and at its end the synchronizer and
the previous value are 0, so no event is recorded.

.. list-table::
   :header-rows: 1

   * - event, counted in cfg_clk rising edges after pll_lock falls
     - edge
   * - first stage low
     - E1
   * - STATUS bit 10 reads 0
     - E2
   * - IRQ_STATUS bit 11 and cfg_irq (enabled) are 1
     - E3

A fall inside the first stage's setup window can be sampled one edge late,
so the bit and cfg_irq follow within four cfg_clk periods (8 ns), whether
pix_clk runs, stops or runs fast. A rise reaches STATUS bit 10 at E2 in the
same way. The synchronizer samples on edges 2.0 ns apart, so a low time of
two periods (4 ns) or more is always recorded, and a shorter one may fall
between two edges and be missed.

The four registers of the lock-loss interrupt and their logic stand apart
from the eleven-bit interrupt registers, and their read data enters on the
read multiplexer's outputs, ahead of the read_go hold of r_data_q, so that a
response held for s_axi_rready never changes.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - link
     - pix
     - line-buffer and packet-queue write pointers
     - Gray code, sync_2ff
   * - pix
     - link
     - line-buffer and packet-queue read pointers
     - Gray code, sync_2ff
   * - link
     - pix
     - link reset seen
     - sync_2ff
   * - pix
     - link
     - pix reset seen
     - sync_2ff
   * - cfg
     - pix
     - configuration
     - cdc_handshake
   * - link, pix
     - cfg
     - status and counters
     - cdc_handshake
   * - link, pix
     - cfg
     - reset seen (to resend the configuration)
     - sync_2ff
   * - port
     - pix
     - pll_lock
     - sync_2ff
   * - port
     - cfg
     - pll_lock, for STATUS bit 10 and IRQ_STATUS bit 11
     - sync_2ff
   * - link
     - pix
     - macro read data of the line buffer and packet queue
     - qualified by the synchronized write pointer

Test
----

There are 16 scan chains. Each stays within one domain, so no lockup latch is
needed, and none ends on a synchronizer's first stage. Chains are split by
domain in proportion to its flip-flops. The RTL declares the scan ports with
the outputs tied low. The flow swaps flip-flops for scan flip-flops after the
floorplan and stitches the chains by location after global placement. Clock
gates, those of the register files included, take scan_en as their test
enable. Macros, the reset synchronizers, the PLL output registers and the
free spare flip-flops are not scanned. A spare flip-flop that a metal-only
change puts to use joins the chain of its domain (Spare cells).

Power
-----

The block must draw at most 60.0 mW (power_mw) at TT in the testbench run
``test=workload``. That run carries 4K lines from four lanes at 12 Gbps with
two symbol errors in every codeword, in a frame of six lines of which three
are active, so it has about half the active video of 4K60.

.. list-table::
   :header-rows: 1

   * - raster
     - active pixels a line
     - active lines a frame
     - active video
   * - workload
     - 3,840 of 4,400
     - 3 of 6
     - 43.6%
   * - 4K60
     - 3,840 of 4,400
     - 2,160 of 2,250
     - 83.8%

Sign-off measures power at the workload only, for one instance. A figure for
4K60 is an estimate scaled from its instance table (about 51.4 mW for release
2.0, record Power by group, release 1.1 and release 2.0).

Release 1.1 drew 81.6 mW at the workload, and its register files took 59.6
mW of it. Their typical view prices the internal power of rclk and wclk at
every clock edge, whatever the enables, and the clocks were not gated.
Standard-cell leakage is about 0.1 mW, so Vt swaps and downsizing cannot
reach the target. Release 2.0 gates the register-file clocks (section
Register-file clocks) and draws 50.8 mW.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 2.0 (mW)
   * - register files, 3 mW each by the specification
     - 27.00
     - 27.00
   * - register files, typical view at the workload
     - 32.57
     - 1.71
   * - registers
     - 12.54
     - 12.55
   * - clock tree
     - 4.16
     - 4.30
   * - combinational logic, hold cells included
     - 5.33
     - 5.23
   * - hold cells, part of the line above
     - 0.54
     - 0.45
   * - leakage, part of the groups above (register files 1.16 mW)
     - 1.27
     - 1.27
   * - total (power_mw)
     - 81.60
     - 50.79

Release 1.1's figures come from sign-off's power check on release 1.1 rebuilt
from its commit, whose final DEF equals the released one, and release 2.0's
from the whole sign-off with ``--record`` on its layout. The hold-cell and
leakage lines are sums over the power check's instance table.

The saving is counted as the register files' typical view prices a clock
edge. A real register file that gates its own clock by its enables already
avoids that power, and the gates would not save it again. The register-file
figures are all estimates, because their only power view is the kit's
typical one.

Floorplan
---------

The outline was sized from the first synthesis of the full RTL at 53%
starting utilization, counted after the scan swap as standard cells and
macros over the core, before taps, clock trees and repair. The frozen RTL
synthesizes to 10,211.5 um2 of standard cells (``runs/synth_units.txt``),
which starts at 52.98% on the same core.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 10,194.9
   * - scan swap, 22,980 flip-flops at 0.0729 um2 each
     - 1,675.2
   * - register files, 8 x 8.36 x 33.6 + 8.36 x 28.0
     - 2,481.3
   * - core at 53%
     - 27,078

The core keeps 3:2 with an even number of 0.27 um rows and a width that is a
whole number of 0.054 um sites: 498 rows give 201.69 x 134.46 um
(27,119 um2). The die keeps 3:2 too, with east and west margins 1.5 times the
north and south ones, each a whole number of rows and M1 tracks: 6.48 and
4.32 um give a die of 214.65 x 143.10 um (30,716 um2).

Data flows from west to east. The link region takes the west 142 um. The
nine register files stand in three columns of three, each column a 6 um
channel on the pin (west) side for the write registers and the 8.36 um macro,
43.1 um in all, every macro placed R0. The packet queue stands at the north
end of the westmost column, next to the parser, and the pix logic fills the
east 16.6 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer, pitch
   * - west
     - FRL lanes in lane and bit order, each lane's lock beside it,
       link_clk, link_rst_n and frl_rx_valid in the middle
     - M4, 2.16 um
   * - east
     - TMDS channels with pix_clk, pix_rst_n and tmds_ready between them,
       then the PLL pins
     - M4, 1.44 um
   * - north
     - cfg_clk, cfg_rst_n, the AXI channels in order, cfg_irq
     - M5, 1.44 um
   * - south
     - one scan_in and scan_out pair a chain, the test controls in the middle
     - M5, 4.32 um

The register files are placed from the block's own copies of the kit's
abstracts. The kit's abstracts draw each signal pin as a 24 nm square 24 nm
from the macro's M4 supply stripes, which breaks the M4 rules of the kit's
deck. The copies keep size, pin names and pitch, draw 48 nm pins and start the
stripes at the M4 obstruction.

Power grid
----------

The block is fed from the splitter's bumps: 16 um pads on a 50 um pitch for
each rail, the VSS array 25 um from the VDD array. The static drop budget is
3% of 0.7 V per rail at TT, with the register files at their typical view plus
3 mW each. The grid was sized for release 1.1's power, with the
register-file clocks ungated, which bounds that of release 2.0.

.. list-table::
   :header-rows: 1

   * - layer
     - straps (width, pitch of each rail's strap)
     - over
   * - M1, M2
     - rails along the rows
     - core
   * - M5
     - 0.12 um, 5.4 um
     - core
   * - M6
     - 0.288 um, 10.8 um
     - core
   * - M7
     - 0.544 um, 21.6 um
     - core
   * - M8, M9
     - 1.6 um, 6.4 um
     - core
   * - M5 over each register file
     - 0.12 um, 1.08 um, across its M4 stripes
     - macro
   * - M6, M7 over each register file
     - 0.288 and 0.544 um, 5.4 um
     - macro

Every pad has straps of its rail under it, and the M7 straps reach an M8 strap
within a few microns. Sign-off reads M5 to M9 at about 0.4 ohm a square, so
straps of 1.6 um on the bump pitch alone dropped 9% and 14%. Signals route on
M2 to M7.

Clock trees
-----------

Each functional tree starts at its clock multiplexer, placed beside its clock
pin, and its nets route on M6 and M7, the signal layers of least resistance.
The tree stage hangs the register-file clock gates after the tree is built.
Each gate's CLK pin hangs on the net one buffer level above the register
leaf nearest to it, and a clock buffer (clkbuf_macro_N) beside the macro pin
drives that pin alone from the gate's output. The stage sizes the gate to an
ICGx2 and the pin buffer to a BUFx12f, the pix tree's leaf size, both SLVT.
With the RTL's ICGx1 and the link tree's BUFx4 leaf, the wclk pins arrived
10 to 19 ps after the latest register at SS and took scan_clk's insertion to
359 ps, and the larger cells take about 20 ps off. A tree net that feeds two
or more gates is driven by the root buffer (BUFx24). A gate cannot drive the
25 fF macro pin itself at register depth: an ICGx1 takes about 110 ps into
it at SS, with a slew beyond the 227 ps that the macro view allows. The
stage stops if any of the 18 macro clock pins is not driven through its own
gate, and its log lists the driver chain of each pin. A gate's clock pin is
earlier than its macro pin by the gate and one buffer, and the write-side
enables are timed at 1.0 GHz against it. Placement puts each gate within
6 um of its macro pin, beside the write registers in the macro's channel.
The four registers that drive
frl_lane_lock get a buffer of their own beside them at the depth of their
leaf, because the FRL output budget leaves little clock latency, and sign-off
allows every FRL port register at most 50 ps from the link tree's mean
arrival. scan_clk reaches the three multiplexers through one trunk, whose
branches meet where the longest way from the scan_clk pin to a multiplexer
is shortest, with the branches as equal as that allows. The scan_clk port buffer is
a BUFx12f in SLVT that drives the wire to the trunk's meeting point alone,
without repeaters.

.. list-table::
   :header-rows: 1

   * - tree
     - target at SS
   * - link_clk, pix_clk, cfg_clk
     - insertion at most 350 ps, skew at most 80 ps, every corner, the
       register-file clock pins included
   * - FRL input registers
     - within 50 ps of the link tree's mean arrival, at SS and FF
   * - lane-lock output registers
     - within 50 ps of the link tree's mean arrival, no later than the
       functional output budget allows at SS, and no earlier than test-mode
       output hold allows at FF
   * - scan_clk
     - insertion at most 350 ps

The lane-lock registers drive frl_lane_lock, whose 650 ps output budget in
func counts from the clock pin, so the register's link_clk arrival at SS
plus its clock-to-output path must stay within the period less 650 ps and
the setup uncertainty. In shift and capture the same outputs count from the
mean scan_clk arrival with no hold margin, so the register's scan_clk
arrival at FF plus its fastest clock-to-output path must stay at or after
that mean plus the hold uncertainty. The window lies between these two
edges. Its place depends on the routed output paths, so it is derived from
the routed layout, and ``make check_clock_tree`` measures both edges for
each of the four registers.

The check times the routed database in the router's timer, with the SS, TT
and FF libraries loaded in one session, the router's own extraction of the
routed wires, propagated clocks without source latency, and the
constraints' derates of 5% early and late on cells and nets. Each edge is
taken from the arrival that its check launches from, the late arrival at SS
for the output budget and the early arrival at FF for test-mode hold, so
the margin to an edge is the slack of that check. The late edge must keep
4 ps of margin, because sign-off's timer clocks these registers later at
SS: 1.7 to 1.9 ps in release 1.0 and 3.2 to 3.3 ps in release 2.0 (record
Timing margins of the signed-off layout). Release 1.0 and 1.1 kept 2 ps. On
a copy of release 1.0's routed database (e814921) it measured:

.. list-table::
   :header-rows: 1

   * - output
     - link_clk late arrival at SS (ps)
     - setup margin (ps)
     - scan_clk early arrival at FF (ps)
     - hold margin (ps)
     - window in link_clk terms at SS (ps)
   * - frl_lane_lock[0]
     - 233.4
     - 7.7
     - 197.6
     - 19.0
     - 206.5 to 241.1
   * - frl_lane_lock[1]
     - 232.4
     - 13.8
     - 196.8
     - 15.4
     - 210.6 to 246.2
   * - frl_lane_lock[2]
     - 232.1
     - 14.5
     - 197.1
     - 14.7
     - 211.2 to 246.6
   * - frl_lane_lock[3]
     - 232.1
     - 16.0
     - 197.1
     - 13.8
     - 212.6 to 248.1

The last column moves the FF edge to SS by the ratio of the register's own
late link_clk arrivals at the two corners. The window is about 35 ps wide,
and the registers sit 7.7 to 16.0 ps inside its late edge.

Sign-off times each mode and corner in a session of its own, with OpenROAD's
timer, its own extraction and the same constraints, derates and clocks. Its
path reports give the same registers' late arrival at SS as 233.9 to 235.2
ps and setup slacks of 5.9 to 14.2 ps, 1.7 to 1.9 ps below the check's. The
whole difference lies in the clock path. With sign-off's parasitics read
into the router's timer the registers stay at 232.2 to 233.5 ps, and the two
timers give the link clock multiplexer (AO22x2) an output slew of 20.0 and
26.9 ps, which makes the tree's first buffer (BUFx24) 1.6 ps slower in
sign-off. At the early edge the check is the stricter one. Its test-mode
hold margins are 13.3 ps below sign-off's (27.1 to 32.3 ps), and with three
corners loaded its constraints take another register as the mean scan_clk
arrival than sign-off does at FF alone (record Timing margins). Release 1.0
quoted the registers' link_clk latency as 212.8 to 214.0 ps, the midpoint of
the early and late arrivals, which is about the latency without derates and
the figure that sign-off's clock check lists for them (213.7 to 214.9 ps).

The 56 FRL port registers are judged on that midpoint, as sign-off's clock
check judges them. They lie between 212.8 and 231.1 ps at SS, against a
link mean of 236.8 ps, and between 150.2 and 161.5 ps at FF, against
160.2 ps.

Spare cells
-----------

The base layers carry spare cells, so that a later change can be made in
metal alone. There are 51 groups of 11 spare cells, 561 in all, about 1% of
the block's 53,938 synthesized cells. The groups hold the same RVT cells,
and each also holds a tie cell. NN in the names is the group number.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
   * - spare_NN_nand2
     - NAND2x1
   * - spare_NN_nor2
     - NOR2x1
   * - spare_NN_and2
     - AND2x2
   * - spare_NN_or2
     - OR2x2
   * - spare_NN_inv1
     - INVx1
   * - spare_NN_inv2
     - INVx2
   * - spare_NN_buf2
     - BUFx2
   * - spare_NN_aoi22
     - AOI22x1
   * - spare_NN_oai22
     - OAI22x1
   * - spare_NN_mux2
     - AO22x1
   * - spare_NN_flop
     - SDFHx1
   * - spare_NN_tie
     - TIELOx1

The kit has no multiplexer cell. The AO22x1 serves as a 2:1 multiplexer,
with one of the group's inverters giving the inverted select.

42 groups stand on a 7 by 6 grid across the standard-cell area, and a grid
point that falls over a register-file column moves to the nearest free rows.
Nine more stand near the parser (u_parser), the timing generator (u_timing)
and the AXI registers (u_regs), three near each. The groups are added after
global placement and legalized with the other cells. ``make spare_table``
writes the table of every spare cell with its name, cell, place and use.

All inputs of a group are tied low through its tie cell, the flip-flop's
clock included, because the flip-flop is on no tree. Outputs are left open.
The spare cells are outside the scan chains and are marked dont_touch, so
that repair leaves them alone. The floorplan and scan checks and the
hold-cell share count them apart, by name, until a metal-only change uses
them, and the SLVT share always does.

A metal-only change leaves the base layers as they are. It adds, removes,
moves or resizes no cell, fillers included, changes no layer below V1 and
adds no port, and it uses a spare cell as follows:

1. Start from the released routed and filled database, rebuilt from its
   commit and checked against its final DEF digest.
2. Disconnect each input pin that the change needs from its group's tie net.
   The tie keeps the pins that stay unused. Outputs are open and are simply
   connected.
3. Join the pins to their nets. Existing nets serve for strobes, decodes,
   write data and resets wherever synthesis kept one, and spare gates build
   the rest. The AO22 serves as a multiplexer, and with both inputs of a pair
   on one net as an AND-OR.
4. Give each flip-flop the cfg_clk leaf net of its scan neighbour, SE that
   neighbour's scan_en net, and put it into the chain between two flip-flops
   of the same leaf. A hop that already carries hold buffers is preferred.
   The nearest free spare buffer, or an inverter pair of one group, is held
   in reserve for each new hop.
5. Remove the wires of every net whose pins changed, the tie nets included,
   and route them again incrementally. The router may move neighbours while
   it clears its own markers, so every net whose wires changed is listed
   against the start.
6. Fix a setup or hold miss only by routing or by a spare buffer or inverter
   pair, never by a new cell.
7. Run sign-off again, with the frozen table holding the base layers, pins,
   pin order and outline against the start.

Spare list
~~~~~~~~~~

The stage that makes a metal-only change writes ``spares_used.tsv`` beside
its layout. The file is tab-separated. Its first line is the header
``spare cell role function tie_cut pins``, and each further line describes
one spare that the change uses or holds in reserve. A file with the header
alone means that no spare is in use. A crossing into a spare flip-flop is
written from it into the sign-off configuration too.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - spare
     - instance name (spare_39_flop)
   * - cell
     - master of the instance (SDFHx1_ASAP7_75t_R)
   * - role
     - flop (a spare_NN_flop), gate, hold (a buffer used as a hold delay)
       or reserve (not connected and still tied)
   * - function
     - what the spare does in the change, in words
   * - tie_cut
     - the input pins taken off the tie net, separated by commas, or ``-``
       for a spare in reserve
   * - pins
     - every cut input and every connected output, as PIN=NET separated by
       spaces (``CLK=clknet_leaf_8__2068_ QN=pll_eco_sync1``), or ``-`` for
       a spare in reserve

An input counts as tied while a TIELO cell drives its net. The floorplan
and scan check, the scan chain table, the spare cell table, the hold-cell
share and the clock tree check read the list that the make variable
``SPARES_USED`` names, which is empty for a layout with no spare in use, as
both levels' layouts are now. Each of
them fails when the list is missing or has a line that cannot be read, when
it names a spare that the layout lacks or gives the spare another cell,
when a spare in use is still tied or its cut pins and nets differ from the
layout, when a spare in reserve is no longer tied, and when the layout has
a spare whose tie is cut that the list does not name.

A spare flip-flop in use is a scan register like any other. It must be on
a chain of the domain that clocks it, and the scan chain table gives its
chain and its position from scan_in. The spare flip-flops serve the
configuration registers, so each must hang on a leaf net of the cfg_clk
tree, and it counts among the cfg_clk sinks for insertion delay and skew.
A spare buffer with the role hold counts as a hold cell in the hold-cell
share. Free spares and spares in reserve stay apart as before.

Derivative weywot_ftc_rf
------------------------

The derivative weywot_ftc_rf is weywot_ftc with its block buffer
(u_rs.u_cbuf) held in two fakeregfile_128x64 register files in place of
15,360 flip-flops. The RTL top module is weywot_ftc at both levels, and
ports, registers and behaviour are those of the interface specification
(Weywot-FTC interface). The derivative's design file lists
``rtl_rf/cb_buffer.sv`` in place of ``rtl/cb_buffer.sv``, and every other
unit is the same file at both levels. The derivative has its own flow
settings, sign-off configuration and build folder (``make
LEVEL=weywot_ftc_rf``, ``make signoff_rf`` and ``make ci_rf``). The sections
above hold for it except where this section differs.

Block buffer in register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both implementations of cb_buffer have the same ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - clk, scan_en
     - in
     - link_clk, test enable of the clock gates
   * - wr_en, wr_addr[7:0], wr_data[63:0]
     - in
     - write of one group
   * - rd_en, rd_addr[7:0]
     - in
     - read of one group, enabled by the corrector's reading flag
   * - rd_data[63:0]
     - out
     - the group, two cycles after its address

Buffer addresses are {bank, row} codes of 16 banks of 15 rows, from 0x00 to
0xFE with row 15 of every bank unused. The derivative splits them on address
bit 7. Banks 0 to 7 stand in u_ram_lower and banks 8 to 15 in u_ram_upper,
and address bits 6:0 drive waddr_in and raddr_in, so rows 15, 31 and so on
of each macro stay empty. One write and one read can take place in the same
cycle, in one macro or in both.

Each macro sits in the line buffer's wrapper lb_ram, so its wclk and rclk
pass through clock gates of their own with scan_en as test enable
(Register-file clocks). A macro's write gate opens in a cycle that writes
it and its read gate in a cycle that reads it. The corrector's write and
read enables are low after reset, so each gate stays closed until the first
access to its macro.

rd_en is high while the corrector reads a block's data groups. The
register-file implementation needs it, because a macro must be neither read
nor clocked on its read pin in an idle cycle. The flip-flop implementation
reads every row through its multiplexer in every cycle and leaves rd_en
unused, so weywot_ftc's function does not change.

Read latency is two cycles from read address to rd_data in both
implementations. The corrector's read pointer register drives raddr_in
directly, and rd_en with address bit 7 drives ren_in. The macro's own input
register takes the place of the first multiplexer level's register, and the
macro's output is registered once, selected by address bit 7 as it was
registered at the first edge.

Collision rule
~~~~~~~~~~~~~~

An enabled read never addresses the row that is written in the same cycle,
because a register file returns undefined data when one row is written and
read at the same edge.

When a block's read begins, the writer is 235 rows ahead of the reader
modulo 240, which puts it 5 rows behind the reader. During the read the
reader moves one row in every cycle and the writer at most one, so those 5
rows are the smallest margin. After a link reset the writer and the idle
reader both stand at row 0. After a dropped block (Corrector) the writer
rewinds to that block's first row, which can be the row where the reader
stopped after it drained the previous block. In both cases the reader is
not enabled, so no enabled read meets the write.

Two checks hold the rule. The corrector's assertion buffer_collision checks
it in every run at RTL. The register file's model fails a run on a write
and an enabled read of one row at the same edge, at RTL and at gate level,
once both of its ports have been seen idle, which every reset gives. ``make
LEVEL=weywot_ftc_rf collision_fault`` runs the workload on a copy of the
corrector that starts a block's read on the writer's row, and both checks
stop that run.

Sizes
~~~~~

The table sets the derivative's first synthesis against weywot_ftc's
synthesis of the same checkout (runs/, synthesis by unit of each level).
Areas are at the slow corner, with the register files at their Liberty
area.

.. list-table::
   :header-rows: 1

   * - item
     - weywot_ftc
     - weywot_ftc_rf
   * - block buffer u_rs.u_cbuf, cells
     - 24,839
     - 155
   * - block buffer u_rs.u_cbuf, area (um2)
     - 5,974.1
     - 579.0, two macros and their wrapper
   * - cells
     - 53,978
     - 29,283
   * - standard cells (um2)
     - 10,226.2
     - 4,277.1
   * - DFFHQN flip-flops
     - 22,991
     - 6,604
   * - register files
     - 9, 2,430.8 um2
     - 11, 2,981.2 um2
   * - total area (um2)
     - 12,657.0
     - 7,258.3

Every other unit is the same RTL at both levels. Its cell count differs
between the two syntheses by a few percent at most, because flat synthesis
optimizes across the units.

The planned cell count that the sign-off's size check takes is 59,000 for
the derivative, twice its estimate of about 29,500, as weywot_ftc's 100,000
is twice its estimate of about 50,000. It is a setting, not a
ceiling: the check fails a synthesized netlist of more than 1.5 times the
setting, that is more than 88,500 cells for the derivative and 150,000 for
weywot_ftc.

Hold repair shrinks with the flip-flops. After the hold stage of the
derivative's first full pass the layout held 701 hold cells (57.4 um2,
1.14% of 5,018.7 um2 of standard cells), against 6,090 (474.5 um2) after
release 2.0's hold stage. Of release 2.0's hold cells, 4,953 were on scan
hops, nearly all of them in the flip-flop block buffer.

Outline
~~~~~~~

The core is sized as weywot_ftc's was (section Floorplan), from the first synthesis
at 53% starting utilization, counted after the scan swap as standard cells
and macros over the core. The register files count here at the area of
their abstracts, which exceeds their Liberty area.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis
     - 4,277.1
   * - scan swap, 6,604 flip-flops at 0.0729 um2 each
     - 481.4
   * - register files, 10 x 8.36 x 33.6 + 8.36 x 28.0
     - 3,043.0
   * - core at 53%
     - 14,720

The core keeps 3:2 with an even number of 0.27 um rows. 368 rows, the
nearest even count that stays at or under 53%, give 149.04 x 99.36 um
(14,808.6 um2). The floorplan check measured 52.7% on the scan stage, and
it holds starting utilization at or under 53% and within two points of it.
With weywot_ftc's margins of 6.48 um east and west and 4.32 um north and
south, the die is 162.00 x 108.00 um (17,496 um2). The derivative's RTL and this
outline were frozen after its first full pass through routing, GDS and
its whole sign-off, which met every target. The derivative's die is
held at that frozen outline: the specification bounds it at 17,497 um2,
so that an added row (0.27 um, 43.7 um2 of die) or site column (0.054 um,
5.8 um2) fails, and it never grows. The bound of 18,500 um2 that stood before
the outline was computed would have let the die grow by about 6%.
weywot_ftc's die is 214.65 x 143.10 um (30,716 um2).

Floorplan
~~~~~~~~~

The core is 99.36 um tall, less than three 33.6 um register files with
their gaps, so the macros stand in rows rather than in weywot_ftc's
columns. The two block-buffer macros stand side by side across the middle
of the core, east of the corrector and the decoders, with their pins
facing west toward the corrector. The line buffer's eight macros and the
packet queue stand in two rows along the north and south core edges from
x = 77.6 um eastward, the queue first in the north row beside the parser.
The band between the rows holds the parser and the pix logic, which
reaches the east pins through the 10.8 um left east of the rows. Every
macro is placed R0 with a channel on its pin (west) side, 6.33 um wide.
Places are given from the die's origin.

.. list-table::
   :header-rows: 1

   * - macro
     - west edge (um)
     - south edge (um)
   * - u_rs.u_cbuf.u_ram_lower.u_macro, u_rs.u_cbuf.u_ram_upper.u_macro
     - 48.222, 62.910
     - 37.26
   * - u_pq.u_ram.u_macro
     - 77.598
     - 75.60
   * - u_lbuf.u_ram[0] to [3].u_macro
     - 92.286, 106.974, 121.662, 136.350
     - 69.93
   * - u_lbuf.u_ram[4] to [7].u_macro
     - 92.286, 106.974, 121.662, 136.350
     - 4.32

Pins keep their edges, layers and order. The released pitches do not fit
the 108 um edges, because 55 west pins at 2.16 um need 117 um and 89 east
pins at 1.44 um need 127 um. The west and east pitches are therefore 1.872
and 1.152 um, which keep the 0.144 um phase of the M3 to M5 tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - weywot_ftc pitch
     - weywot_ftc_rf pitch
   * - west
     - M4
     - 2.16 um
     - 1.872 um
   * - east
     - M4
     - 1.44 um
     - 1.152 um
   * - north
     - M5
     - 1.44 um
     - 1.44 um
   * - south
     - M5
     - 4.32 um
     - 4.32 um

The derivative has 27 groups of spare cells, 297 cells in all, about 1% of
its 29,283 synthesized cells. 18 groups stand on a 6 by 3 grid and three
beside each of the parser, the timing generator and the registers. The
groups hold the cells of Spare cells.

The power grid keeps weywot_ftc's straps (Power grid). A first drop run on
the derivative's routed grid (``make LEVEL=weywot_ftc_rf drop``, on its
first full pass) estimated 0.98% on VDD and 1.57% on VSS. These are the
flow's estimates, not sign-off's.

Clock trees
~~~~~~~~~~~

The block buffer's two macros add four gated clock pins, wclk and rclk of
each, and all four are on link_clk, so the derivative has 22 gated
register-file clock pins. They hang as the other gates do (section Clock
trees), each gate one buffer level above the nearest link leaf with
a clock buffer beside the macro pin, and the insertion and skew targets
include them.

The tree stage takes each gate's tree from the clock multiplexer that
drives the gate's clock net in the placed netlist, not from the macro pin's
name, because the block buffer's read clocks are on link_clk and the line
buffer's and packet queue's on pix_clk. It stops if a gate would hang on
another tree after the build, and ``make check_macro_gate_fault`` shows
that stop on a gate moved onto a pix_clk leaf. The clock tree check takes
each macro pin's domain from its gate's tree in the same way.

Without the block buffer's flip-flops the link tree has far fewer sinks. The
window of the FRL port registers depends on the routed tree, so ``make
LEVEL=weywot_ftc_rf check_clock_tree`` measures it again on the derivative's
layout against the targets of section Clock trees.
