Survivors 9 and 28
==================

The last whole sign-off caught 28 of the 30 drawn mutants. Mutant 9 holds
the sign bit of the read-pointer distance at 0 in the wait state's skip
request (``u_timing.wait_skip``). Mutant 28 compares the header type with 0
instead of TYPE_ISLAND in the parser's island-character select
(``u_parser.island_char``). The same sign-off left the run state's skip and
black-word branches (``pix_timing.sv`` lines 457, 463 and 466) and the line
record taken at pixel 0 (line 369) unreached. The RTL is unchanged. The bench
gains the run ``pointer``, which reaches those branches and catches mutant 9,
and a proof under ``tests/mutants/`` shows that mutant 28 changes no output.

Pointer branches
----------------

In every earlier run the next line record was held long before the current
line's last word was read, so reads stopped at its first word and the read
pointer never left a line's first word. The pointer run (Tests, section
Pointer run) sets the set point to 512 bytes and turns steering off, so that
the raster keeps its phase against the source. A line whose video comes late
leaves 23 words unread, which the next line skips. A line that lost its last
word reads the next line's first word, because ten islands sent late after
its video hold the next record back, and the next line then sends its first
two pixel pairs black. The same with video_en cleared leaves that record
behind the pointer in Wait, where it is discarded.

The set point is not the smallest that the specification allows. Trials of
this run, on a copy of the RTL in ``build/`` that printed the generator's
events and with the set point and the count of late islands taken from the
command line, gave:

.. list-table::
   :header-rows: 1

   * - set point (bytes), ten late islands
     - outcome
   * - 0 to 256
     - line records arrived after pixel 0 in the first lines and the raster
       realigned (four times at 0)
   * - 320 to 704
     - all three cases reached
   * - 768 and 832
     - the next record was taken before the short line ended, so Wait found
       nothing behind the pointer, or the run failed

The time from a record's arrival to the end of the line before it varied
over 19 pix cycles from line to line (14 to 33 at 384 bytes, 19 to 38 at
512), with the record's place in the corrector's blocks. Those trials used
build files that are not in the repository and cannot be repeated from it.

The sign-off allows twelve runs, so the runs ``fast`` and ``slow`` became one
run, ``steering``, which takes the slow source after a reset of all three
domains. The twelve runs now simulate 863 us against 845 us before.

Mutant 9
--------

With the sign bit stuck at 0, the generator also skips a word in the cycle
in which it discards a record behind the pointer. The next record's distance
is then one word less, so the total of SKIPPED and the restart of the raster
come out the same, and only the time of that one skip differs. The source
pauses for 3 us after the discarded record, and the run reads SKIPPED in the
pause, where it must not have moved. The mutant's own command (from
``mutants/runs/9.log.cmd`` of the mutant check) gives::

    BENCH FAIL at 21876.539 ns: SKIPPED rose by 1, expected 0
    BENCH FAIL pointer: 1 errors

and the same command without the mutant ends in ``BENCH PASS``.

Mutant 28
---------

Lane 0 never follows a header, so its copy of the compare is removed, and the
copies of lanes 2 and 3 fail the bench when written in by hand (record Checks
for the survivor mutants). The drawn copy is lane 1's. It acts only on a
header in lane 0: an island header then no longer marks character 1 (the
island's line number), and a gap header marks its character 1 in its place.
Both change only the register ``island_line``, which goes into bits 11:0 of
the island position record. The timing generator reads bits 11:0 of the
queue head only for a line record, and the island encoder takes bits 48:25 of
a position record, so no output changes and no bench can catch it.

The mutant does change what is written into the packet queue's register
file, so a proof with that register file as a black box compared at its pins
fails at its data pins. The proof is therefore cut there. The queue passes
the parser's word to the data pins through one register and returns the
stored word at the read port, and it reads neither. ``tests/mutants/island_char.sh``
copies the RTL into ``build/mutants/``, applies
``island_char_lane1.patch`` to one copy and proves, from zeros with every
input free, with Yosys and ABC (``dprove``):

.. list-table::
   :header-rows: 1

   * - part
     - miter
     - result
   * - link side
     - frozen and mutated ``frl_parser`` equal at every output, but bits
       11:0 of ``pq_wr_data`` when bits 63:62 are 01
     - ``Networks are equivalent.  Time =    67.18 sec``
   * - pix side
     - two frozen ``pix_timing`` and ``island_encoder`` pairs, joined as in
       the top, one reading any value in bits 11:0 of a position record at
       the queue's read port, equal at every output
     - ``Networks are equivalent.  Time =     5.14 sec``

The script was seen to fail on two bad inputs. With
``island_char_lane2.patch`` (lane 2's copy, which the bench catches)::

    parser: Output 0 of miter ".../island_char_lane2/parser" was asserted in frame 6.
    parser: Networks are not equivalent.
    parser: not proved

With the pix-side miter changed by hand to vary bits 11:0 of line records
instead, ABC reported ``Output 1 of miter "pix" was asserted in frame 2``.
The sign-off's own proof of mutant 28, on the whole block for 20 s, stays
undecided, so its mutant check still lists the mutant as a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (last whole sign-off)
     - after
   * - mutant 9
     - survived
     - caught, ``test=pointer``
   * - mutant 28
     - survived
     - survived in the mutant check, proved equivalent by
       ``tests/mutants/island_char.sh``
   * - mutants, all
     - 28 of 30 caught
     - 29 of 30 caught (96.667%), 2 others proved equivalent
   * - mutants, control
     - 20 of 20 caught
     - 20 of 20 caught
   * - coverage, lines
     - 98.557% (1,434 of 1,455)
     - 99.175% (1,443 of 1,455)
   * - coverage, branches
     - 97.553% (598 of 613)
     - 98.206% (602 of 613)

The after column comes from ``signoff run --only design,bench,coverage``
(all twelve runs pass) and ``--only mutants`` on this branch. The draw is the
same, and only mutant 9 changed its verdict. ``pix_timing.sv`` no longer
appears in the coverage check's list of unreached code.

Late islands
------------

The pointer run fails when ``link_clk`` is moved a little off 1 ns. Of eleven
periods from 0.990 to 1.010 ns, given as ``+period_ns`` ahead of the
sign-off's own, 0.992, 1.002 and 1.010 ns ended with::

    BENCH FAIL at 16678.539 ns: LATE_ISLAND rose by 9, expected 10

and the other eight passed. At 1.002 ns the printed events show a late
island's position record fetched in the last cycle of line 3
(15,173.098 ns, ``hp`` 207). Because ``hp`` then wraps to 0, the island is not
passed and stays staged into line 4. It is dropped at ``hp`` 9
(15,206.768 ns), in the cycle in which the pixel-0 discard (``due_discard``)
takes another position record, and ``late_island`` is one pulse for both.
The specification counts every island discarded as late. This is row W5 of
the design review. The trials at set points of 352, 480 and 608 bytes failed
the same way.

The timing generator now fetches no island record in a line's last cycle
unless the next line's record is held. The record then stays at the head
and the pixel-0 discard takes it and counts it. With that change the
pointer run passed at 0.990 to 1.010 ns in steps of 2 ps (seed 1, the
bench built by Verilator outside the sign-off command), and its entry in
the run list now carries ``+period_ns=1.002``. The whole sign-off of the
rebuilt layout ran the run list with the change (record Sign-off from a
clean checkout).

Not run
-------

The gate-level check was not run. Its random starts move the clocks'
phases, and the pointer run may then meet the late-island case above and
fail on LATE_ISLAND. The whole sign-off was not run on this branch. Both
ran later on the rebuilt layout with the change above.
