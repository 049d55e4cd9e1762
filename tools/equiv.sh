#!/bin/bash
# usage: tools/equiv.sh NETLIST STAGES WORK
# gatesyn writes the RTL as the reference, and eqcheck proves NETLIST (scan
# outputs removed) equal to it, with scan_en held low, from a reset of all
# three domains.
set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for threshold in $SYNTH_VTS; do
    for group in SIMPLE AO OA INVBUF; do
        libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz | head -1))
    done
    libs+=($(ls $lib_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib))
done
for macro in $DESIGN_MACROS; do
    libs+=($lib_dir/$macro.lib)
done

# eqcheck refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top $DESIGN_TOP $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $DESIGN_RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
cp "$(realpath "$netlist")" "$work/in/net.v"

# An x, an undriven net or a full or parallel case in the RTL lets any value pass.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
cp -r "$(realpath "$stages")" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['link_clk', 'pix_clk', 'cfg_clk', 'scan_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {link_rst_n: 0, pix_rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: $EQUIV_RESET_CYCLES"
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
