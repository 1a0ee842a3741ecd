#!/bin/bash
# cell_models.sh MODEL_DIR OUT_DIR: lists the kit's RVT cell models for the simulator and
# writes LVT and SLVT twins of them into OUT_DIR.
set -euo pipefail
model_dir=$1
out_dir=$2
mkdir -p "$out_dir"

# The kit ships behavioural models for RVT alone. The other flavours have the same
# functions under other names, so the RVT text is renamed into the build folder.
shopt -s nullglob
models=("$model_dir"/asap7sc7p5t_*_RVT_*.v)
if [ ${#models[@]} -eq 0 ]; then
    echo "error: no RVT cell models in $model_dir" >&2
    exit 1
fi

list=$out_dir/cells.f
: > "$list"
for model in "${models[@]}"; do
    echo "$model" >> "$list"
    for flavour in L SL; do
        twin=$out_dir/$(basename "$model" .v | sed "s/_RVT_/_${flavour}VT_/").v
        echo "// written by tests/scan/cell_models.sh from $model" > "$twin"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" >> "$twin"
        echo "$twin" >> "$list"
    done
done
