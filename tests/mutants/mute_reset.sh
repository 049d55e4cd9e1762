#!/bin/bash
# usage: tests/mutants/mute_reset.sh [PATCH]
set -euo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(realpath "${1:-tests/mutants/mute_reset.patch}")
work=$(realpath -m "build/mutants/$(basename "$patch_file" .patch)")
miter=$(realpath tests/mutants/mute_reset_miter.sv)

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/frozen"
cp -r rtl "$work/mutant"
patch -s -p1 -d "$work/mutant" < "$patch_file"

# Every input is free, both clocks included, and every register starts at zero. The design's own
# assertions are left out, so that the miter's are the only properties. ABC's answer is read from
# its log, and only "Networks are equivalent" passes.
yosys -q -l "$work/mute.yosys.log" -p "
    read_slang --ignore-assertions $work/frozen/pix_timing.sv $work/frozen/island_encoder.sv \
        $work/frozen/lib/cdc_handshake.sv $work/frozen/lib/sync_2ff.sv
    rename pix_timing pix_timing_frozen
    read_slang --ignore-assertions --top pix_timing $work/mutant/pix_timing.sv
    rename pix_timing pix_timing_mutant
    read_verilog -formal -sv $miter
    prep -top mute_reset_miter
    flatten
    memory_map
    opt -fast
    setundef -zero -init
    clk2fflogic
    techmap
    opt -fast
    setundef -zero -init
    dffunmap
    aigmap
    opt_clean
    write_aiger -zinit $work/mute.aig" > /dev/null 2>&1 \
    || { echo "mute: yosys failed, see $work/mute.yosys.log"; exit 1; }
timeout 1800 yosys-abc -c "read_aiger $work/mute.aig; print_stats; fold; strash; dprove" \
    > "$work/mute.abc.log" 2>&1 || true
grep -E 'Networks are|UNDECIDED|asserted in frame' "$work/mute.abc.log" | sed "s/^/mute: /" | tail -2
grep -q '^Networks are equivalent' "$work/mute.abc.log" || { echo "mute: not proved"; exit 1; }
echo "mute: the lost reset changes no output"
