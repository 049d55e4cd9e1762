Checks for the mutant survivors
===============================

The whole sign-off left five mutants alive, and the mutant check caught 25 of
30 (85% needed). Three checks were added to existing bench runs, no run was
added, and the RTL is unchanged. The items of the mutant check's report, on
the same draw, now read::

    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    pending/* fail nothing fails under the pending row weywot_ftc:mutants: remove the row

The row has been removed from the pending file.

Each check was first seen to fail on a copy of the RTL with the mutant
written in by hand, outside the repository, and to pass on the real RTL. The
mutant check then gave the same messages:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first message
   * - parser ignores a header error (header_ok)
     - uncorrectable
     - ``REALIGN rose by 1 after bad headers between lines``
   * - link reset inverted at the scan bypass
     - resets
     - ``lanes 0000 locked in scan mode with every reset high``
   * - UNDERRUN change flag inverted
     - startup
     - ``register 00c reads 00000040, expected 00000000``

Header errors
-------------

The uncorrectable run injected its five bad headers in mid stream and
tolerated the lines that they cut, so a bad header taken as good went
unseen. The run now sends the five headers a second time, each in lane 0 of
the group 24 characters before the end of a super block, between gaps, at a
time when no line has video or islands pending. The discarded rest of the
super block then holds nothing else, every line must match, PKT_ERROR must
rise by exactly five and the other error counters must not move. With the
mutant, a line header of length 5 is committed with its random first
character as the line flags, and the raster realigns on it.

Scan bypass
-----------

No run entered scan mode. The resets run now ends with a check in capture
mode: the source and the functional clocks stop, scan_mode rises and scan_clk
runs at 10 ns. With every reset high the lanes must keep their lock and
STATUS must read the lanes, alignment, pll_lock, tmds_ready and a delivered
configuration. Each reset port is then pulsed. frl_lane_lock must fall and
tmds_data must be idle one scan_clk cycle later, STATUS must show the
domain's reset within 40 cycles, and the configuration must be delivered
again after pix_rst_n. A read waiting on cfg_rst_n is taken two cycles after
its release, and the interface specification now gives that bound. design.json
gives scan_clk its 10 ns period, and the sign-off's clock item reads
``period_ns is 10.0; the runs applied 10.0 ns``.

UNDERRUN change flag
--------------------

With the flag's flop inverted, the flag toggles every pix cycle while the
status handshake is busy, so the value sent depends on the parity of the
handshake's length. That length never varied in the bench, and a drifting
phase does not change it. Each pix to cfg crossing takes 4 to 6 ns (up to one
cfg period to the first edge, then two more), which is always two pix
periods between 288 and 300 MHz, so a transfer lasts exactly eight pix
cycles at any phase. The startup run now lets the unlocked PLL run at
204 MHz (4.9 ns) until 2.5 us, within the pix_clk range. There the crossing
takes one or two pix cycles depending on the phase, and IRQ_STATUS must show
no underrun, realignment or late island before tmds_ready rises. The mutant
sets the UNDERRUN bit there with each of eight seeds tried.

Survivors
---------

The compare ``b_type[1:0] == TYPE_ISLAND`` for the characters after a header
exists once for each of lanes 1 to 3 (lane 0 never follows a header). The
same mutant written by hand into the copy of lane 2 or lane 3 fails the bench
at the first island (``raster started with a line that the source never
sent``), so the drawn copy is lane 1's. It acts only when the header is in
lane 0, and then loses character 1, the island's line number, which the
timing generator never reads because an island belongs to the line record
ahead of it. That mutant changes no output, and only the equivalence proof,
which ran out of time, can retire it.

The wait_skip mutant acts only when an active line record at the queue head
in the wait state lies behind the read pointer. A probe in a copy of the RTL
saw that in none of the twelve runs. The read side never passes a line's
first word before that line's record is held: a record reaches the queue
before its video, it is taken ahead as soon as it is at the head, and reads
stop at the held record's first word. No legal or error input was found
that leads into that state, so it stays untested. The coverage check shows
the same from the other side: the skip and black-word branches of the run
state (``pix_timing.sv`` lines 457, 463 and 466) are never reached either,
so the words skipped or sent black when the pointer is off a line's first
word are not tested at all.

Run times
---------

Simulated time and wall time of the changed runs under the sign-off command
(wall times vary with the machine's load):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - uncorrectable
     - 44 us, 0.99 s
     - 60 us, 0.91 s
   * - resets
     - 43 us, 0.87 s
     - 45 us, 0.69 s
   * - startup
     - 30 us, 1.05 s
     - 30 us, 0.46 s
   * - all twelve
     - 827 us, 14.6 s
     - 845 us, 12.7 s
   * - mutant check
     - 444 s, 25 of 30
     - 524 s, 28 of 30

The lock, design and coverage checks pass (98.6% of lines, 97.6% of
branches, as before). The three changed runs also passed on the final
netlist of the last layout, built as the gate-level check builds it, from
three random starts and from all ones. The whole sign-off, with gate-level
simulation of all twelve runs on both netlists, was not rerun.
