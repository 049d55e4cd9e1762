#!/bin/bash
# usage: tests/mutants/mute_reset.sh [PATCH]
# (MUTANT_WORK names the work folder, build/mutants by default, and
# MUTE_MITER another miter, for the guard's fault run)
#
# Exit status: 0 proved equivalent, 1 not equivalent (ABC found an output
# asserted in a frame), 2 anything else (a failed step, a signal left
# undriven or a port left unconnected inside the copies, a time-out or an
# undecided answer), which is never a pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(realpath "${1:-tests/mutants/mute_reset.patch}")
name=$(basename "$patch_file" .patch)
work=$(realpath -m "${MUTANT_WORK:-build/mutants}/$name")
here=$(realpath tests/mutants)
miter=$(realpath "${MUTE_MITER:-tests/mutants/mute_reset_miter.sv}")
proof_timeout=${MUTE_TIMEOUT:-1800}

fail() { echo "$name: $*"; exit 2; }

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/frozen"
cp -r rtl "$work/mutant"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply"

# Every input is free, both clocks included, and every register starts at
# zero. The design's own assertions are left out, so that the miter's are the
# only properties. ABC's answer is read from its log.
yosys -q -l "$work/mute.yosys.log" -p "
    read_slang --ignore-assertions $work/frozen/pix_timing.sv $work/frozen/island_encoder.sv \
        $work/frozen/lib/cdc_handshake.sv $work/frozen/lib/sync_2ff.sv
    rename pix_timing pix_timing_frozen
    read_slang --ignore-assertions --top pix_timing $work/mutant/pix_timing.sv
    rename pix_timing pix_timing_mutant
    read_verilog -formal -sv $miter
    prep -top mute_reset_miter
    write_json $work/hierarchy.json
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
    || fail "yosys failed, see $work/mute.yosys.log"

# only the miter's own inputs may be free: a signal left undriven inside a
# copy would be a free input of its own in each copy
inner=$(grep 'Treating undriven bit' "$work/mute.yosys.log" | awk '{ print $5 }' | awk -F. 'NF > 2')
[ -z "$inner" ] || fail "undriven inside the copies: $(echo $inner | head -c 200)"

# an output that the miter leaves unconnected would never be compared
python3 "$here/ports_connected.py" "$work/hierarchy.json" "$name" || fail "a port of the copies is unconnected"

timeout "$proof_timeout" yosys-abc -c "read_aiger $work/mute.aig; print_stats; fold; strash; dprove" \
    > "$work/mute.abc.log" 2>&1
abc_status=$?
grep -E '^(Networks are|.*UNDECIDED|.*asserted in frame)' "$work/mute.abc.log" | sed "s/^/$name: /" | tail -2
if [ $abc_status -eq 124 ]; then
    fail "undecided: time-out after $proof_timeout s"
elif grep -q '^Networks are equivalent' "$work/mute.abc.log"; then
    echo "$name: the patched timing generator changes no output"
    exit 0
elif grep -q '^Networks are not equivalent' "$work/mute.abc.log" && grep -q 'asserted in frame' "$work/mute.abc.log"; then
    echo "$name: not equivalent"
    exit 1
fi
fail "undecided or failed (ABC exit $abc_status), see $work/mute.abc.log"
