#!/usr/bin/env bash
set -u
[ $# -ge 4 ] || { echo "usage: SIMULATOR=... check_reset_x.sh NAME FOLDER KIT_MODELS SOURCE..."; exit 2; }
name=$1
folder=$2
kit_models=$3
shift 3
scripts=$(dirname "$0")

fail() {
    echo "FAIL reset x $name: $1"
    exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "no simulator given"
for source in "$@"; do
    [ -f "$source" ] || fail "no source $source"
done
rm -rf "$folder"
mkdir -p "$folder"

# kit cell models
# The kit has Verilog models for its RVT cells alone. They are renamed to the
# LVT and SLVT cells of the netlist in a scratch folder outside the
# repository, which is removed after the run.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
models=("$kit_models"/asap7sc7p5t_*.v)
[ -f "${models[0]}" ] || fail "no kit cell models in $kit_models"
for model in "${models[@]}"; do
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$scratch/$(basename "$model" .v)_$vt.v"
    done
done

{
    printf '%s\n' "$@"
    ls "$scratch"/*.v
    echo "$scripts/reset_x_tb.sv"
} > "$folder/files.f"
$SIMULATOR -f "$folder/files.f" --top reset_x_tb --seed 1 +netlist="$name" > "$folder/run.log" 2>&1
status=$?
verdict=$(grep -o -E "(PASS|FAIL) reset x $name:.*" "$folder/run.log")
[ -n "$verdict" ] || fail "the run printed no verdict (exit $status), see $folder/run.log"
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
