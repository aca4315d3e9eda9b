#!/usr/bin/env bash
set -u
[ $# -ge 4 ] || { echo "usage: check_scan.sh NETLIST LIBERTY_LIST FOLDER THREADS MACRO_MODEL..."; exit 2; }
netlist=$1
liberty_list=$2
folder=$3
threads=$4
shift 4
macro_models=("$@")
scripts=$(dirname "$0")

fail() {
    echo "FAIL scan shift: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$liberty_list" ] || fail "no Liberty list $liberty_list"

# spare flops, exempt from the chains where SPARE_LIST and SPARE_USED_LIST name lists
spare_list=${SPARE_LIST:-}
spares=()
if [ -n "$spare_list" ]; then
    [ -f "$spare_list" ] || fail "no spare list $spare_list"
    spares=(--spares "$spare_list")
fi
spare_used_list=${SPARE_USED_LIST:-}
if [ -n "$spare_used_list" ]; then
    [ -n "$spare_list" ] || fail "a used spare list $spare_used_list without SPARE_LIST"
    [ -f "$spare_used_list" ] || fail "no used spare list $spare_used_list"
    spares+=(--spares-used "$spare_used_list")
fi

rm -rf "$folder"
mkdir -p "$folder"

# chains
python3 "$scripts/scan_chains.py" "$netlist" "$liberty_list" "$folder" "${spares[@]}" || exit 1

# cell models
# Liberty gives no function for the clock gates or the SRAMs, so the gates
# get generated models and the SRAMs their own. Libraries that hold an SRAM
# are read as black boxes, because their buses stop the Liberty reader.
macros=()
for model in "${macro_models[@]}"; do
    macros+=("$(basename "$model" .sv)")
done
macro_pattern=$(IFS='|'; echo "${macros[*]}")
{
    while read -r library; do
        [ -n "$library" ] || continue
        if [ ${#macros[@]} -gt 0 ] && zgrep -q -E "^\s*cell\s*\(\s*\"?($macro_pattern)\"?\s*\)" "$library"; then
            echo "read_liberty -lib $library"
        else
            echo "read_liberty -ignore_miss_func $library"
        fi
    done < "$liberty_list"
    [ ${#macros[@]} -gt 0 ] && echo "delete ${macros[*]}"
    echo "write_verilog -noattr $folder/liberty_cells.v"
} > "$folder/cells.ys"
yosys -q -l "$folder/cells.log" "$folder/cells.ys" > /dev/null 2>&1 \
    || fail "cell models from Liberty failed, see $folder/cells.log"
python3 "$scripts/clock_gate_models.py" "$liberty_list" "$folder/clock_gates.sv" > /dev/null \
    || fail "no clock gate models"

# testbench
# Verilator's C++ is built at -O0, because the run takes a second and the
# build takes most of the two minutes.
started=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb --x-initial unique --x-assign unique -fno-dfg \
    -j "$threads" --output-split 5000 -CFLAGS -O0 -Mdir "$folder/obj" -I"$folder" \
    "$netlist" "$folder/liberty_cells.v" "$folder/physical_cells.v" "$folder/clock_gates.sv" \
    "${macro_models[@]}" "$scripts/scan_shift_tb.sv" > "$folder/build.log" 2>&1 \
    || fail "the testbench did not build, see $folder/build.log"
echo "scan shift: testbench built in $((SECONDS - started)) s"

"$folder/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$folder/run.log" 2>&1
status=$?
grep '^chain ' "$folder/run.log"
verdict=$(grep -E '^(PASS|FAIL) scan shift:' "$folder/run.log")
[ -n "$verdict" ] || fail "the run printed no verdict (exit $status), see $folder/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
