#!/bin/bash
# usage: tests/mutants/wclk_gate.sh [PATCH]
# (MUTANT_WORK names the work folder, build/mutants by default)
#
# Proves that the register-file wrapper (rtl/lib/lb_ram.sv) with the patch
# applied has the same read data as the frozen wrapper, for every input
# sequence: both clocks, the enables, addresses, data and test_enable are free
# signals, sampled at a global step finer than either clock (clk2fflogic), so
# a clock edge is a step in which the sampled clock rises. The clock gate is
# the latch model of tests/mutants/icg_latch.sv, and the register file is its
# model's storage and ports, cut before the model's collision check.
#
# Exit status: 0 proved equivalent, 1 not equivalent (ABC found an output
# asserted in a frame), 2 anything else (a failed step, a time-out or an
# undecided answer), which is never a pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(realpath "${1:-tests/mutants/wclk_gate_high.patch}")
name=$(basename "$patch_file" .patch)
work=$(realpath -m "${MUTANT_WORK:-build/mutants}/$name")
here=$(realpath tests/mutants)
proof_timeout=${WCLK_GATE_TIMEOUT:-1800}

fail() { echo "$name: $*"; exit 2; }

rm -rf "$work"
mkdir -p "$work/frozen/lib" "$work/mutant/lib"
for copy in frozen mutant; do
    cp rtl/lib/lb_ram.sv rtl/lib/clock_gate.sv "$work/$copy/lib/"
done
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply"
cmp -s "$work/frozen/lib/clock_gate.sv" "$work/mutant/lib/clock_gate.sv" || fail "the patch must change only lb_ram.sv"

# the register file as storage and ports: its model up to the collision check
awk '/Collision check/ { exit } { print }' rtl/macros/fakeregfile_128x64.sv > "$work/regfile_ports.sv"
echo endmodule >> "$work/regfile_ports.sv"
[ "$(grep -c 'always_ff' "$work/regfile_ports.sv")" = 2 ] || fail "the register file's two ports were not found in its model"
grep -q 'collision\|\$time' "$work/regfile_ports.sv" && fail "the cut register file still holds the collision check"

# Every register, the memory and the latch start at zero in both copies, so
# the two start in one common state; any memory content is reachable from it
# by writes, since every input is free. The miter's assertion is the only
# property (no design assertion is read). ABC's answer is read from its log.
read_copy() {
    echo "read_slang --ignore-assertions --top lb_ram $here/icg_latch.sv $work/regfile_ports.sv \
        $work/$1/lib/clock_gate.sv $work/$1/lib/lb_ram.sv
    rename lb_ram lb_ram_$1
    setattr -mod -unset top lb_ram_$1"
}
yosys -q -l "$work/yosys.log" -p "
    $(read_copy frozen)
    $(read_copy mutant)
    read_verilog -formal -sv $here/wclk_gate_miter.sv
    prep -top wclk_gate_miter
    write_json $work/hierarchy.json
    flatten
    select -assert-none t:ICGx1_ASAP7_75t_R t:fakeregfile_128x64 t:clock_gate
    select -assert-count 4 t:\$dlatch
    select -assert-count 2 t:\$mem_v2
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
    write_aiger -zinit $work/miter.aig" > /dev/null 2>&1 \
    || fail "yosys failed, see $work/yosys.log"
# only the miter's own inputs may be free: a signal left undriven inside a
# copy would be a free input of its own in each copy
inner=$(grep 'Treating undriven bit' "$work/yosys.log" | awk '{ print $5 }' | awk -F. 'NF > 2')
[ -z "$inner" ] || fail "undriven inside the copies: $(echo $inner | head -c 200)"
# an output that the miter leaves unconnected would never be compared
python3 "$here/ports_connected.py" "$work/hierarchy.json" "$name" || fail "a port of the copies is unconnected"
timeout "$proof_timeout" yosys-abc -c "read_aiger $work/miter.aig; print_stats; fold; strash; dprove" \
    > "$work/abc.log" 2>&1
abc_status=$?
grep -E '^(Networks are|.*UNDECIDED|.*asserted in frame)' "$work/abc.log" | sed "s/^/$name: /" | tail -2
if [ $abc_status -eq 124 ]; then
    fail "undecided: time-out after $proof_timeout s"
elif grep -q '^Networks are equivalent' "$work/abc.log"; then
    echo "$name: equal read data from one common start state"
    exit 0
elif grep -qi '^Networks are not equivalent' "$work/abc.log" && grep -q 'asserted in frame' "$work/abc.log"; then
    echo "$name: not equivalent"
    exit 1
fi
fail "undecided or failed (ABC exit $abc_status), see $work/abc.log"
