Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Rows R1 to R11 come from the first review of the plan, rows S1 to
S5 from a second reading of the plan and the requirements, rows W1 to W5
from the design work itself, rows E1 to E5 from a reading of the
release 1.1 change (video mute by a functional ECO) against the built
block, rows G1 and G2 from a like reading of the release 2.0 change
(register-file clock gating on a new layout) against the block and its
flow, and rows M1 to M5 from a reading of the release 2.1 change (PLL
lock-loss interrupt as a metal-only change) against release 2.0's block, its
flow, checks and sign-off configuration. Rows D1 to D5 come from a reading
of the release 3.0 change (the derivative weywot_ftc_rf, with the block
buffer in two register files) against release 2.1's RTL, flow settings,
tree stage, build and records, the kit's register-file views and the
sign-off command's rules on levels and locks. Rows L1 to L4 come from a
reading of release 3.0.1 (the derivative's outline in its limits, and its
survivor proofs) against release 3.0's records, the derivative's mutant
list, the sign-off command's lock and size rules and the earlier releases'
build instructions.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Sizing to the nearest 50,000 cells within one to four engines picks
       one engine, which needs 320 cycles per block against 190.5 at 12 Gbps,
       so the block buffer overflows in the first block.
     - RS_ENGINES is chosen within 2 to 4. If two engines exceed 50,000
       cells, the planned size is corrected instead.
     - bench run ``test=workload`` (12 Gbps, two symbol errors in every
       codeword); first synthesis count in runs/
   * - R2
     - high
     - Line records carried no buffer address, so one lost video word
       shifted every later line without any mismatch being seen.
     - Each line record carries the address of its first word. The pix side
       moves its read pointer there, and the parser writes no video after a
       discard until it has written a line record.
     - bench run ``test=uncorrectable``
   * - R3
     - high
     - The core was sized before the scan swap, so placement started at
       60.3% instead of 53%.
     - Starting utilization is counted after the swap.
     - floorplan check in CI
   * - R4
     - medium
     - The PLL output registers were reset by pix_clk, which that PLL makes.
     - Asynchronous reset to the nominal word and a low strobe, outside the
       scan chains. Steering waits for a synchronized pll_lock.
     - four-state reset check (``make reset_x``); bench run ``test=startup``
   * - R5
     - medium
     - A 4K60 blanking interval can carry 13 or more islands, more than the
       64-record queue holds beside the line records.
     - Four records stay free for line records, at most twelve islands wait,
       and an island that does not fit is dropped whole, counted and flagged.
     - bench run ``test=islands``
   * - R6
     - high
     - pix_clk was timed at 297 MHz, so a source 0.5% fast either overflows
       the buffer or runs the PLL above the timed frequency.
     - pix_clk is timed at 3.333 ns and the word is clamped at 300 MHz.
     - bench run ``test=steering``; func SDC
   * - R7
     - medium
     - The fill was sampled on every line, and vertical blanking lines read
       low and slowed the PLL.
     - The fill is sampled only on active lines and the loop holds through
       vertical blanking.
     - bench run ``test=steering``
   * - R8
     - medium
     - The first line after start-up started without fill margin and
       underran.
     - The first line waits for its record and for the set point.
     - bench runs ``test=workload`` and ``test=startup`` (every pixel checked from the first line)
   * - R9
     - high
     - With RVT cells the frl_lane_lock register and port buffer miss the
       650 ps output budget by 39 ps.
     - Those registers and buffers are SLVT, and the lane-lock registers
       are clocked inside the window that the output budget and test-mode
       hold leave (specification, Clock trees).
     - sign-off setup on frl_lane_lock in func at SS
   * - R10
     - medium
     - The 800 ps stage budget left out the 80 ps of link skew.
     - The RTL stage budget is 720 ps of logic and wire at SS.
     - placed timing at SS in runs/
   * - R11
     - medium
     - A power-ring margin around a 3:2 core makes the die 1.46:1.
     - The die keeps 3:2, with east and west margins 1.5 times the north and
       south margins.
     - floorplan check in CI
   * - S1
     - high
     - One lost word leaves the read pointer one word past the next line's
       address, and an advance-only pointer then needs 2,047 steps and
       overtakes the write pointer.
     - The distance to the record's address is taken as a signed 11-bit
       number. A pointer that is already past stays, and the first words of
       the line go out black. The pointer never passes the write pointer.
     - bench run ``test=uncorrectable``
   * - S2
     - high
     - A source that sends a 4K line at full link rate needs 8,995 bytes of
       buffer against 8,192.
     - The format gains a pacing rule with the most and fewest bytes that
       may have arrived at any time in a line. Past the upper bound the rest
       of the line is discarded and counted.
     - bench run ``test=pacing``
   * - S3
     - high
     - Start-up in vertical blanking waits for fill that can never arrive,
       while blanking records fill the queue, so the output hangs.
     - While waiting, records are discarded up to the first active line
       record, the fill test applies only there, and the raster starts at
       that line.
     - bench run ``test=startup`` (starts in vertical blanking)
   * - S4
     - medium
     - A PLL that takes its word only on a load strobe never starts, because
       the strobe needs pix_clk.
     - The PLL takes pll_freq_word while pix_rst_n is low, and afterwards
       only on pll_freq_load. The bench's PLL model does the same.
     - bench run ``test=startup``
   * - S5
     - medium
     - A reset of pix alone returns the running configuration to defaults
       while the registers still read the programmed values (and a cfg reset
       alone the reverse).
     - The register file sends the whole configuration after each reset of
       either side ends, and the pix side waits for it.
     - bench runs ``test=resets`` and ``test=handshake``
   * - W1
     - low
     - The plan realigns the pix side at the next frame start after a
       line-number mismatch, but the queue and buffer contents are then
       unrelated to the raster, and the start-up fill test is skipped.
     - A mismatch or a missing record returns the pix side to its start-up
       wait, which restarts the raster at the next active line record once
       the fill has reached the set point.
     - bench run ``test=uncorrectable``
   * - W2
     - medium
     - In the start-up wait the timing generator holds the first active line
       record until the fill reaches the set point. Records behind it fill
       the queue, later line records are dropped, and the parser then writes
       no video, so a set point that needs more than about 60 lines of short
       video never arrives and the output waits for ever.
     - Fixed. Wait discards the held record once the packet queue is full
       and goes on to the next active line record, so that a set point that
       the stream does not reach costs lines, not the output (specification,
       Timing generator, Wait).
     - bench run ``test=islands`` (a held short line ahead of ten blanking
       lines of islands) and ``make repair_fault_wait_dead_end``
   * - W3
     - medium
     - The plan clocks the FRL port registers at no more than 200 ps at SS.
       On the routed tree the link domain's mean arrival lies near 240 ps,
       sign-off allows a port register at most 50 ps from it, and in shift
       and capture the lane-lock outputs count from that mean, so a register
       moved early for the 200 ps loses test-mode hold.
     - Fixed in the specification. The 200 ps figure was a budget derived
       for the FRL port timing, not a requirement, and is withdrawn. The
       requirements it served are the FRL port budgets, which sign-off times
       in every mode and corner, and the hold-cell share. The specification
       now gives the lane-lock registers a window between the functional
       output budget at SS and test-mode output hold at FF, and every FRL
       port register 50 ps around the link tree's mean, derived from the
       routed figures. Moving all 56 registers to 176 to 200 ps had cost up
       to 6.7 ps of test-mode hold at FF (record Clock tree targets).
     - ``make check_clock_tree`` (window and mean at SS and FF),
       ``make check_clock_tree_fault``; sign-off's clocks and slack checks
   * - W4
     - medium
     - No bench run reached the run state's branches that skip words or send
       them black when the read pointer is off a line's first word, nor the
       wait state's discard of a record behind the pointer, so the behaviour
       of row S1 at those branches was untested. With the set point of those
       runs every next record was held long before the line's last word was
       read.
     - No design change. A run now holds the next record back with islands
       sent late, so that a line that lost its last word reads the next
       line's first word. The specification states the wait state's discard
       and which pixel pairs go black.
     - bench run ``test=pointer``
   * - W5
     - low
     - A late island whose position record reaches the queue head in the
       last cycle of a line is fetched there and stays staged into the next
       line until its old position passes. By the RTL, that line's own
       islands cannot be fetched meanwhile. When the stale island is dropped
       in the cycle in which the next line's pixel 0 discards another late
       position record, one pulse stands for both, and LATE_ISLAND counts
       one island for two.
     - Fixed. The timing generator fetches no island record in a line's
       last cycle unless the next line's record is held, so such a position
       record stays at the head and is discarded and counted at the next
       pixel 0. The run's link period is now 1.002 ns, where the frozen RTL
       failed it (LATE_ISLAND rose by 9, expected 10). With the fix it
       passes at every period from 0.990 to 1.010 ns in steps of 2 ps.
     - bench run ``test=pointer`` (``+period_ns=1.002``)
   * - E1
     - high
     - Blanking through a source change fails: when the FRL stream stops or
       returns at another phase, the next pixel 0 finds no matching line
       record and the generator returns to Wait, so the sink sees the raster
       stop and jump, muted or not.
     - The purpose is blanking while the stream keeps arriving. The
       specification states that mute does not hold the raster, and that
       record loss, peer reset and configuration loss return to Wait as
       without mute. A free-running raster is not part of release 1.1.
     - bench run ``test=mute``, third part: a mismatched line record, a
       link reset and a pix reset while muted, each followed by one restart
       whose first line is muted, then mute cleared and the next lines exact
   * - E2
     - medium
     - The start database is filled, so new cells find no free site, and
       removing the fillers wholesale would fail the frozen placement
       comparison.
     - Fillers are taken out only around each new cell (4 um and two rows
       each way) and the gaps are filled again after routing. The frozen
       comparison's reason names the removed fillers.
     - sign-off frozen check (placement) on the ECO layout
   * - E3
     - medium
     - The black select changes all 48 symbol data registers, whose fan-in
       cone (pixel multiplexer, read-address decode) holds hundreds of
       shared cells, which with release 1.0's cells locked could only be
       duplicated. Names of a fresh synthesis also collide with release
       1.0's.
     - The patch is the smallest cut: the six new flip-flops with copies of
       their templates' next-state gates, one AND gate on the existing
       black-pair select, and two gates for each read data bit. Every new
       instance and net is named ``eco_mute_*``, and the sign-off's
       equivalence check proves the whole patched netlist against the
       resynthesized one.
     - sign-off equivalence on the patched netlist; cells_added in the ECO
       record
   * - E4
     - medium
     - Six new flip-flops patched in as plain flip-flops break the test
       rule, and the floorplan check counted only scan cells, so it would
       pass. An unscanned mute register would gate all 48 symbol captures
       in capture mode.
     - Each new flip-flop is a scan flip-flop inserted into the chain of its
       own domain just ahead of its template, with the neighbour's scan-in
       net in the patch. The floorplan check now fails on any register
       outside the chains that is not an excluded kind.
     - ``make scan_shift`` on the ECO netlist (16 chains), ``make
       scan_table``, ``make check_floorplan_final`` and
       ``make check_floorplan_fault``
   * - E5
     - medium
     - A new status bit at the low end of the pix snapshot moves every index
       of the crossing registers, so 214 registers keep their names but
       change function, and the patch rewires the whole pix-to-cfg crossing.
     - The new bits go at the top: configuration bit 142, pix snapshot bit
       107.
     - cells_removed and nets_rerouted of the ECO record
   * - G1
     - high
     - The tree stage takes every macro wclk and rclk pin off its net before
       the tree is built and hangs it on a copy of the nearest leaf buffer
       afterwards. With the gates in the RTL that net is the gate's output,
       so all 18 gates drive nothing, the macros are clocked on every edge
       as in release 1.1, and the power stays near 81.6 mW. Equivalence
       need not show it, because the enables still reach wen_in and ren_in.
     - The tree stage hangs each gate on the tree and leaves the gate on
       its macro pin, through a clock buffer of its own (specification,
       Clock trees). It stops if any macro clock pin is not driven through
       its own gate.
     - the tree stage's listing of each macro pin's driver chain and its
       stop; ``make check_clock_tree``, which checks each macro pin's chain,
       and ``make check_clock_gate_fault``, where a pin moved to a leaf
       fails it; sign-off's power_mw (50.79 mW) and macro_power_mw (28.71
       mW, of which 27 are the fixed allowance), record Release 2.0 layout
   * - G2
     - high
     - An ICGx1 that drives the 25 fF macro pin directly, where release 1.1
       has a leaf-size buffer, takes about 110 ps at SS (75 at TT, 55 at
       FF) with a slew of about 270 ps against the macro view's 227. Every
       macro pin then arrives 70 to 90 ps late at SS, link and pix skew
       exceed 80 ps, scan_clk insertion (341.7 ps at SS) exceeds 350, and
       about 720 macro input pins need some 40 ps more hold delay at FF. An
       earlier change at these feeds took the hold-cell share past 8%
       (record Rebuild after the late-island fix, run b).
     - Each gate hangs one buffer level above the registers' leaf, and a
       clock buffer beside the macro pin drives that pin alone from the
       gate, so the pin stays at register depth (specification, Clock
       trees). With the link leaf's BUFx4 and the RTL's ICGx1 the wclk pins
       still came 10 to 19 ps after the latest register, so the stage sizes
       the gate to an ICGx2 and the buffer to a BUFx12f.
     - ``make check_clock_tree`` with the macro pins by name at SS, TT and
       FF within insertion and skew (link 208.0 to 251.2 ps, pix 145.2 to
       176.6 ps at SS), macro pin slew at SS (at most 22.5 ps against 227)
       and scan_clk insertion at SS (342.0 ps); sign-off's electrical
       check; the hold-cell share in ``make check_hold`` (4.88%), record
       Release 2.0 layout
   * - M1
     - high
     - The sign-off configuration lists pll_lock as a synchronizer crossing
       into u_pll_lock_sync alone, so its path into a spare first stage is
       unlisted and the crossings check fails. The scan table knows no spare
       flip-flop and stops on the first one in use, and the hold-cell share
       never counts a spare buffer used as a hold delay.
     - The metal-only stage writes the list of spares used with their
       functions. The crossing entry for the new first stage is written from
       it into a configuration file of its own, which the sign-off compares
       with the build's copy; the scan table, scan shift, clock tree check,
       floorplan check and hold-cell share read the list and fail when it
       and the layout disagree.
     - crossings and rebuilt checks of the whole sign-off; ``make
       scan_table`` (5 spare flops on chain 12), ``make scan_shift`` (16
       chains), ``make check_hold`` (8,260 hold cells, 4.88%), ``make
       check_spare_readers``; record Release 2.1 metal-only change
   * - M2
     - medium
     - New read-data terms ORed in front of the D pins of r_data_q act after
       its read_go hold, so a STATUS response held for s_axi_rready changes
       bit 10 when the lock changes.
     - The read-data terms go on the read multiplexer's output nets ahead of
       the hold; only the cfg_irq term goes in front of a D pin, built from
       the next-state values.
     - the held STATUS read of the bench run lock_loss; equivalence of the
       patched netlist with the resynthesized RTL
   * - M3
     - medium
     - The synchronizer hop and the new scan hops carry no logic. With
       SDFHx1 at FF a hop fails once its capture clock is about 25 ps later
       than its launch, and release 2.0's worst hold is such a hop at +6.6
       ps.
     - Both synchronizer stages and their chain neighbours hang on one
       cfg_clk leaf, and every new flip-flop on its neighbour's leaf. Two
       flip-flops enter the only two cfg hops that carry hold buffers; no
       such hop lies beside the other three, which enter plain hops of their
       own leaves. A spare buffer or inverter pair is named in reserve for
       each of the nine new hops.
     - hold in every mode at FF in the whole sign-off: the new hops' worst
       is +29.1 ps (spare_39_flop into spare_50_flop), listed as a class in
       the margins record; ``make check_clock_tree`` (cfg_clk 136.4 to
       140.0 ps at SS with the 5 new sinks)
   * - M4
     - medium
     - The router takes no list of nets to hold, so a claim that every other
       wire keeps its route cannot stand; release 1.1's ECO moved 21
       neighbours, a cfg trunk net among them.
     - The claim is dropped. The record lists every net whose wires
       changed, and the cfg_clk tree, port budgets and hold are judged on
       the result.
     - ``scripts/def_changes.py`` and the frozen check's nets_rerouted (54:
       19 new, 31 with changed pins, 4 neighbours, no clock trunk); clock
       tree check and whole sign-off; record Release 2.1 metal-only change
   * - M5
     - medium
     - pll_lock is sampled on cfg_clk edges 2.0 ns apart, so a low pulse
       shorter than one period can fall between edges and set nothing.
     - The specification states that a low time of two cfg periods (4 ns)
       or more is always recorded and a shorter one may be missed.
     - the bench run lock_loss, which drops pll_lock for exactly 4.0 ns at
       three positions between cfg edges
   * - D1
     - high
     - The block buffer had no read enable, so a register file addressed
       from the read pointer would be read, and its rclk gate opened, in
       every cycle. After a link reset the first write and the idle read
       both address row 0, and after a dropped block the writer rewinds onto
       the row where the drained reader stands. Nor is the writer a block
       away from the reader, because when a block's read begins it is only
       5 rows behind it. A read clock that runs in every cycle also costs
       about 2.7 mW, against about 1.8 mW with its gate.
     - cb_buffer gains a read enable in both implementations, driven by the
       corrector's reading flag and left unused by the flip-flop one. In the
       register-file implementation ren_in and the rclk gate follow it. The
       specification states the rule for enabled reads with its margin of 5
       rows, and the corrector's assertion buffer_collision checks it.
     - the corrector's assertion and the register file's model in all
       twelve runs at RTL and at gate level in the derivative's whole
       sign-off; ``make LEVEL=weywot_ftc_rf collision_fault``; equivalence
       of release 2.1's patched netlist with the new RTL in the equivalence
       check of weywot_ftc's whole sign-off;
       power by group of the derivative. All passed in release 3.0's
       release runs, and the power table is ``runs/level_table.rst``
   * - D2
     - high
     - The tree stage chose a register-file gate's tree by the macro pin's
       name, wclk on link_clk and rclk on pix_clk. The block buffer's rclk
       gates would then hang on pix_clk leaves while its read pointer and
       output register run on link_clk. That is an unsynchronized crossing,
       and the stage's own check, which asks only for a gate on every macro
       pin, passes it.
     - The stage takes each gate's tree from the clock multiplexer that
       drives the gate's clock net in the placed netlist, and stops if a
       gate would hang on another tree after the build. The clock tree check
       takes each macro pin's domain from its gate's tree.
     - ``make check_macro_gate_fault``, where the stage's check stops on a
       gate moved onto a pix_clk leaf; ``make check_clock_tree`` with the
       four new macro pins on link_clk; crossings of the derivative's whole
       sign-off. All passed in release 3.0's release run of the derivative
   * - D3
     - medium
     - The build read every file in rtl/ by wildcard, so a second module
       cb_buffer would enter weywot_ftc's synthesis, equivalence check and
       CI. One flow settings file served every build as well, so changing
       it for the derivative would move weywot_ftc's rebuild.
     - Each level takes its RTL list from its own design file. The
       derivative's buffer is ``rtl_rf/cb_buffer.sv``, outside every folder
       that is read by wildcard, and the derivative has its own flow
       settings (``flow/settings_rf.tcl``) and build folder.
     - weywot_ftc's build from the new checkout, which must give release
       2.1's final DEF digest (``make check_release21``, passed in release
       3.0's release run); CI, passed on 2a451bc
   * - D4
     - medium
     - Buffer addresses are {bank, row} codes of 16 banks of 15 rows, 0x00
       to 0xFE with row 15 of every bank skipped. A split into rows 0 to 127
       and 128 to 239 loses bank 15 when taken as codes, and needs a
       multiply ahead of raddr_in when taken as linear rows.
     - The split is on address bit 7. Banks 0 to 7 stand in one register
       file and banks 8 to 15 in the other, with bits 6:0 on the macro
       address pins.
     - the bench's twelve runs on the derivative, in which every row is used
       in each super block; mutants on the derivative (12 of 12 runs, 24 of
       24 at gate level, mutants 28 of 30 and 20 of 20 in the release run)
   * - D5
     - none
     - The claim that the locked pending list, which holds a single row,
       keeps the project from listing an item as open.
     - Not a fault. The locked row ``*`` matches every key.
     - the lock check of every whole sign-off and of CI (3 of 3 in both
       release runs of release 3.0; CI's clone has no lock beside it)
   * - L1
     - high
     - A proof of mutant 19 built like the parser proofs, with a pass that
       turns every clock into one global clock, makes the register file's
       write clock that global clock, so the gated clock drives nothing and
       the gate's enable is dead logic. The same script would then call
       equivalent a control that holds the enable at 0, which stops every
       write to the lower register file and fails the workload run.
     - The proof is made at the register-file wrapper's boundary, with
       wclk, rclk and test_enable as free signals sampled at a finer global
       step (clk2fflogic), the gate modelled as a latch open while the
       clock is low ANDed with the clock, and the register file as its
       model's storage and ports. The same script must report the control
       with the enable held at 0 as not equivalent.
     - ``make LEVEL=weywot_ftc_rf wclk_gate_proof wclk_gate_control`` in
       ``make signoff_rf`` (record Survivor mutants). Both passed in
       release 3.0.1's release run: equivalent in 131.5 s, the control not
       equivalent in frame 2
   * - L2
     - medium
     - A proof of the whole block's outputs from reset has two copies of
       6,600 registers and 86,016 memory bits under the block's clocks, and
       the buffer rows have no reset, so the copies differ on a read of an
       unwritten row unless the corrector's write-before-read order is
       proved as well. The sign-off's own proof of the mutant stays
       undecided. For mutant 28, a run on the derivative repeats
       weywot_ftc's run on the same files.
     - Mutant 19 is proved on the wrapper from one common start state with
       every input free, and the record states that the mutant changes
       nothing outside that wrapper, so equal wrapper outputs give equal
       block outputs. Mutant 28's place and change are checked in the
       derivative's mutant list against weywot_ftc's, and the proof that both
       levels use is run. Running it showed that its pix-side miter had been stale
       since the video mute, and the miter was repaired.
     - ``check_mutant28_place``, ``mutant_place_fault``,
       ``mutant28_proof`` and ``mutant28_pix_fault`` in ``make signoff_rf``
       (the first and third in ``make signoff`` too); record Survivor
       mutants. All passed in both release runs of release 3.0.1
   * - L3
     - medium
     - A changed locked file makes every earlier commit's sign-off fail its
       lock comparison, which wants an equal copy of every locked file.
       Release 2.1's commit has had no copy of the derivative's limits since
       release 3.0, so the statement that a clean checkout of an earlier
       release commit signs that release off was no longer true as written.
     - Earlier releases are reproduced from this checkout by their final DEF
       digests: releases 1.0 and 2.0 by their rebuilds, release 2.1 by
       ``make check_release21`` and release 3.0 by ``make check_release30``
       (seen failing on a copy changed in one character). The README says
       that an earlier commit builds from its own checkout and signs off
       only against the locked files of its own time. The release record
       names the limits file's MD5 before and after.
     - the final DEF digest checks in both release runs of release 3.0.1
       (``make check_release30_fault`` in the derivative's): releases 1.0,
       2.0, 2.1 and 3.0 reproduced, the changed copy failed; README,
       Earlier releases
   * - L4
     - medium
     - The documents called the cells setting of 59,000 the derivative's
       ceiling, but the size check fails only above 1.5 times the setting,
       88,500 cells (150,000 for weywot_ftc's 100,000).
     - The setting stays twice each level's estimate, and the README and
       the specification state the check's bound as it is.
     - the README's target rows and the specification's section Sizes;
       the size check of release 3.0.1's release runs (29,272 and 53,969
       cells)
