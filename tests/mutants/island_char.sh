#!/bin/bash
# usage: tests/mutants/island_char.sh [PATCH]
# (MUTANT_WORK names the work folder, build/mutants by default)
# PIX_VARIED_KIND=0 varies bits 11:0 of line records instead of position
# records in the pix-side miter, which must then fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(realpath "${1:-tests/mutants/island_char_lane1.patch}")
miters=$(realpath tests/mutants)
pix_varied_kind=${PIX_VARIED_KIND:-1}
work=$(realpath -m "${MUTANT_WORK:-build/mutants}/$(basename "$patch_file" .patch)")
[ "$pix_varied_kind" = 1 ] || work=${work}_kind$pix_varied_kind

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/frozen"
cp -r rtl "$work/mutant"
patch -s -p1 -d "$work/mutant" < "$patch_file"

# Every input is free and every register starts at zero. The design's own assertions are left
# out, so that the miter's are the only properties. ABC's answer is read from its log, and only
# "Networks are equivalent" passes.
# A signal that a miter leaves undriven inside a copy (a port added to the
# RTL after the miter was written, for one) would be a free input of its own
# in each copy; only the miter's own inputs may be free, so that stops the
# proof.
prove() {
    local name=$1 read=$2 params=${3:-}
    yosys -q -l "$work/$name.yosys.log" -p "
        $read
        read_verilog -formal -sv $miters/${name}_miter.sv
        $params
        prep -top ${name}_miter
        write_json $work/$name.hierarchy.json
        flatten
        memory_map
        opt -fast
        techmap
        opt -fast
        setundef -zero -init
        async2sync
        formalff -clk2ff
        dffunmap
        aigmap
        opt_clean
        write_aiger -zinit $work/$name.aig" > /dev/null 2>&1 \
        || { echo "$name: yosys failed, see $work/$name.yosys.log"; exit 1; }
    local inner
    inner=$(grep 'Treating undriven bit' "$work/$name.yosys.log" | awk '{ print $5 }' | awk -F. 'NF > 2')
    if [ -n "$inner" ]; then
        echo "$inner" | head -3 | sed "s/^/$name: undriven /"
        echo "$name: a signal inside the miter's copies is undriven"; exit 1
    fi
    python3 "$miters/ports_connected.py" "$work/$name.hierarchy.json" "$name" || exit 1
    timeout 1800 yosys-abc -c "read_aiger $work/$name.aig; print_stats; fold; strash; dprove" \
        > "$work/$name.abc.log" 2>&1 || true
    grep -E 'Networks are|UNDECIDED|asserted in frame' "$work/$name.abc.log" | sed "s/^/$name: /" | tail -2
    grep -q '^Networks are equivalent' "$work/$name.abc.log" || { echo "$name: not proved"; exit 1; }
}

# the link side: the frozen and the mutated parser, equal at every output but the line number of
# an island position record
prove parser "
    read_slang --ignore-assertions --top frl_parser $work/frozen/frl_parser.sv
    rename frl_parser parser_frozen
    read_slang --ignore-assertions --top frl_parser $work/mutant/frl_parser.sv
    rename frl_parser parser_mutant"
echo "parser: equal but for that field"

# the pix side, frozen: that field changes no output of the timing generator and the island encoder
prove pix "read_slang --ignore-assertions $work/frozen/pix_timing.sv $work/frozen/island_encoder.sv" \
    "chparam -set VARIED_KIND $pix_varied_kind pix_miter"
echo "pix side: the field is never used"
