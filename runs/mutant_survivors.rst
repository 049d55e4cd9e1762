Survivor mutants
================

This record first covers weywot_ftc's survivors 9 and 28 of release 1.0's
draw, and then (from section Pix-side miter repaired on) the derivative's
survivors 19 and 28 of release 3.0's draw.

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

Pix-side miter repaired
-----------------------

The pix-side miter was written before the video mute (release 1.1), which
gave the timing generator the input ``mute_en`` and the output ``muted``.
The miter's copies were never joined to them, so each copy's ``mute_en`` was
left undriven, and Yosys made it a free input of its own in each copy
(``Treating undriven bit pix_miter.\right.u_timing.mute_en like $anyseq``).
The proof was not run again after that change. Run on this checkout, whose
``pix_timing.sv`` and ``island_encoder.sv`` are those of the video mute
commit, it failed::

    pix: Networks are NOT EQUIVALENT.  Time =     7.14 sec
    pix: Output 0 of miter ".../island_char_lane1/pix" was asserted in frame 8.

The failure says nothing about mutant 28: two copies with unrelated mute
inputs differ anyway. The claims of releases 1.1 to 3.0 that
``tests/mutants/island_char.sh`` proves mutant 28 to change no output rested
on the run made before the mute, and no run backed them since. The miter
now gives both copies one ``mute_en`` and compares ``muted`` with the other
events, and the script stops when any signal inside a miter's copies is
left undriven (it stopped the old miter, naming ``right.u_timing.mute_en``
and ``left.u_timing.mute_en``). ``PIX_VARIED_KIND=0`` varies bits 11:0 of
line records instead of position records, the bad input that was made by
hand before; ``make mutant28_pix_fault`` runs it and passes only when the
parser part proves and the pix part fails. Runs in the project's build
folder at 6be7407:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make mutant28_proof`` (weywot_ftc and the derivative)
     - ``parser: Networks are equivalent.  Time =    24.82 sec``;
       ``pix: Networks are equivalent.  Time =     1.93 sec``
   * - ``make LEVEL=weywot_ftc_rf mutant28_pix_fault``
     - parser equivalent; ``pix: Output 1 of miter ... was asserted in
       frame 2``, not proved
   * - the script on a copy of the new miter without the ``mute_en``
       connections
     - ``pix: a signal inside the miter's copies is undriven``

``tests/mutants/mute_reset.sh`` (release 1.1's proof) was run on this
checkout too and still proves (``Networks are equivalent.  Time =
24.11 sec``), with no signal undriven inside its copies. Its script had no
such guard at release 3.0.1 and was run by hand (section Mute proof guarded
and run by make).

Derivative survivors 19 and 28
------------------------------

The derivative's draw of release 3.0 left two survivors, which the locked
bench cannot catch (record Derivative weywot_ftc_rf: first layout,
Mutants):

- Mutant 19: ``rtl/lib/clock_gate.sv:8: u_rs.u_cbuf.u_ram_lower.u_wclk_gate.enable
  stuck at 1 at pin ENA of u_rs.u_cbuf.u_ram_lower.u_wclk_gate.u_icg``.
- Mutant 28: ``rtl/frl_parser.sv:215: bit 1 of a constant inverted in
  'b_type[1:0] == TYPE_ISLAND', in the logic of u_parser.island_char``.

Both now have a proof that runs in ``make signoff_rf`` to its end. The
mutant draw, the bench and the design are unchanged, and the sign-off's
mutant check still counts both as survivors, because its own proofs of
them stay undecided.

Mutant 19
~~~~~~~~~

The block buffer's lower register file sits in a wrapper, ``lb_ram``
(``rtl/lib/lb_ram.sv``), which gates the macro's write clock by the write
enable ``we`` and drives the macro's write enable pin from the same ``we``.
The gate is the kit's ICG: a latch, open while the clock is low, takes
``ENA | SE``, and the gated clock is the clock AND the latch. With ENA held
at 1, the gate passes every rising edge of wclk, but at each extra edge the
latch held ``we`` low in the low phase before it, and the macro's write
enable pin samples that same ``we`` at the edge, so nothing is written.
With test_enable high both versions of the gate are open alike. Only the
macro's clock power changes.

A proof of the whole block would need two copies of 6,600 registers and
86,016 memory bits under the block's clocks, and the buffer rows have no
reset. The proof is therefore made at the wrapper's boundary, whose only
output is its read data. The mutant changes nothing outside
``u_rs.u_cbuf.u_ram_lower``: the mutant list names that one pin. So a
wrapper whose read data equals the frozen wrapper's for every input gives
the block the same outputs.

``tests/mutants/wclk_gate.sh`` copies ``lb_ram.sv`` and ``clock_gate.sv``
into ``build/mutants/``, holds ``u_wclk_gate``'s enable at 1 in one copy
(``wclk_gate_high.patch``; the drawn pin, ENA of that gate's ICG, takes
nothing else) and proves with Yosys and ABC (``dprove``) that the two
wrappers' read data are equal:

- The clock gate is ``tests/mutants/icg_latch.sv``, the ICG's behaviour as
  above. The register file is its model's storage and ports, cut from
  ``rtl/macros/fakeregfile_128x64.sv`` before its collision check, which
  this mutant does not reach.
- Every input is free: wclk, rclk, test_enable, the enables, addresses and
  write data. Yosys ``clk2fflogic`` samples them at a global step finer
  than either clock, so a clock edge is a step in which the sampled clock
  rises, the latch follows its input in steps where the clock is low, and
  the two clocks' edges fall in every order. A single-clock abstraction,
  which turns every clock into one global clock, would make the gated
  clock drive nothing and pass any enable.
- Both copies start from one common state, all zero, the memory, the
  latches and the sampled clocks included. Every memory content is
  reachable from it by writes, since every input is free.
- The script checks that both latches of each copy and both memories are
  in the netlist (4 latches, 2 memories, no black box), and stops on any
  signal left undriven inside a copy.

The same script, on the control ``wclk_gate_low.patch``, which holds the
enable at 0 and so stops every write, must report not equivalent. Runs in
the project's build folder at 6be7407 (``make LEVEL=weywot_ftc_rf
wclk_gate_proof wclk_gate_control``):

.. list-table::
   :header-rows: 1

   * - mutation
     - miter
     - result
   * - enable held at 1 (mutant 19)
     - 83 inputs, 33,039 latches, 140,232 AND gates
     - ``Networks are equivalent.  Time =   113.36 sec``
   * - enable held at 0 (control)
     - the same inputs
     - ``Output 0 of miter ... was asserted in frame 2``, not equivalent

In release 3.0.1's release run of the derivative (``make signoff_rf
SIGNOFF_FLAGS=--release``, record Sign-off from a clean checkout) the proof
gave ``Networks are equivalent.  Time =   131.51 sec`` and the control
``Output 0 of miter ... was asserted in frame 2``.

The mutation is made in the wrapper, so the proof covers every instance of
``lb_ram``, the drawn one among them. Not run: a single-clock version of the
proof on the control, to show the abstraction's blind spot; the
explanation above is reasoning only.

Mutant 28
~~~~~~~~~

The derivative's mutant 28 is weywot_ftc's, in the same parser file, which
both levels read. ``make check_mutant28_place`` (``scripts/mutant_place.py``)
reads the level's mutant list from its whole sign-off and checks that
mutant 28's change text equals weywot_ftc's row in
``tests/mutants/mutant28_weywot_ftc.csv`` in full (file, line 215, the
TYPE_ISLAND compare, the signal and the cell), that
``island_char_lane1.patch`` changes that file at that line and that the
line it removes is line 215 of ``rtl/frl_parser.sv`` and holds the compare.
The reference row was written by ``make mutant28_reference`` from
weywot_ftc's list of release 3.0's release run, and ``make signoff`` checks
weywot_ftc's own list against it. ``make mutant_place_fault`` moves
mutant 28 to line 216 in a copy of the list, where the check must fail::

    mutant_place: mutant 28 differs:
      list:      rtl/frl_parser.sv:216: bit 1 of a constant inverted in ...
      reference: rtl/frl_parser.sv:215: bit 1 of a constant inverted in ...

Then ``make mutant28_proof`` runs that proof, which both levels use, with the repaired pix-side
miter (section Pix-side miter repaired). The derivative's list from release
3.0's release run passed the check, and the proof passed as in the table
there. In release 3.0.1's release runs the place check passed on both
levels' lists, the fault run failed as it must, and the proof passed on
both (parser 24.78 and 24.32 s, pix side 1.91 and 1.85 s), with the pix
fault run failing in frame 2.

Mute proof guarded and run by make
----------------------------------

The proof that the lost reset of the timing generator's mute copy changes no
output (Tests, section Mute copy) was prone to go stale in the same way as
mutant 28's pix-side miter, since it had no guard against a signal left
undriven inside a copy and ran only by hand, as did its two fault patches.
From release 3.0.2 ``tests/mutants/mute_reset.sh`` has the guard of
``island_char.sh`` and ``wclk_gate.sh`` and their exit convention (0 proved,
1 not equivalent, 2 anything else). It also stops when the miter leaves a
port of a copy's module unconnected (``tests/mutants/ports_connected.py``),
because the video mute added an output (``muted``) as well as an input, and
an output that a miter never connects is never compared. The other two
scripts run the same port check. Both sign-off targets run the proof and
four fault targets. On the commit that adds them, in the build folders of
both levels, they gave:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make mute_reset_proof``
     - ``mute_reset: Networks are equivalent.  Time =    23.65 sec``
   * - ``make mute_reset_status_fault``
     - ``Output 0 of miter ... was asserted in frame 11``, not equivalent
   * - ``make mute_reset_midline_fault``
     - ``Output 1 of miter ... was asserted in frame 15``, not equivalent
   * - ``make mute_reset_undriven_fault``
     - ``mute_reset: undriven inside the copies:
       mute_reset_miter.\mutant.g_mutant.u_timing.mute_en``, exit 2
   * - ``make mute_reset_port_fault``
     - ``mute_new_output: unconnected ... g_mutant.u_timing
       (pix_timing_mutant) port mute_seen``, exit 2

The port check passed on the miters of ``island_char.sh`` (2 and 4 module
instances) and ``wclk_gate.sh`` (2), and those proofs still pass (parser
24.07 s, pix side 1.82 s, ``wclk_gate_high`` 92.19 s, control not
equivalent in frame 2). The port check sees only the miter's connections to
each copy. Inside a copy the SystemVerilog frontend elaborates the
hierarchy into one module, so a port left open between two of the design's
own modules is not its concern.

In release 3.0.2's release runs (record Sign-off from a clean checkout,
Release 3.0.2) the proof passed on both levels (24.63 s in the derivative's
run, 26.09 s in weywot_ftc's), both fault patches were found not equivalent
in frames 11 and 15, and both guards stopped their faults.

