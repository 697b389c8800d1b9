#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : proves one netlist equal to the RTL with eqcheck
# ===========================================================================
# Usage: tools/eqcheck.sh WORK NETLIST STAGES [scan]
# WORK must be a real folder (no symbolic link on its path), since eqcheck
# refuses links and wants its inputs one folder below where it runs.
set -euo pipefail

work=$1
netlist=$2
stages=$3
mode=${4:-plain}

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

include_flags=()
for folder in ${DESIGN_INCLUDES:-}; do
    include_flags+=(-I "$folder")
done

lib_flags=()
for lib in $EQUIV_LIB_FILES; do
    lib_flags+=(--lib "$lib")
done

# The RTL ties the scan outputs low, while the stitched layout drives them.
ref_flags=()
if [ "$mode" = scan ]; then
    ref_flags+=(--remove-port scan_out)
fi

"$SYNTH_EXE" ref --top "$DESIGN_TOP" -G PACK_TILES="$PACK_TILES" "${include_flags[@]}" "${lib_flags[@]}" "${ref_flags[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $DESIGN_FILES > "$work/ref.log" 2>&1

# An x of the RTL (a read past the end of an array, say) may take any value in
# the netlist, as synthesis was free to choose it.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: [$(printf "'%s', " $EQUIV_LIB_FILES | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    if [ "$mode" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
} > "$work/job.yaml"

cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
exit $status
