#!/usr/bin/env bash
# Kit cell models for gate-level simulation: scripts/cell_models.sh FOLDER
set -euo pipefail

folder=${1:?usage: cell_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

shopt -s nullglob
models=("$kit"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ${#models[@]} -ne 5 ] || [ ! -f "$kit/empty.v" ]; then
    echo "cell_models: expected five RVT model files and empty.v in $kit, found ${#models[@]}" >&2
    exit 1
fi

# The kit models RVT cells only. The LVT and SLVT cells have the same
# function, so each gets a copy with the suffix renamed. The shared UDPs
# stay in the RVT files alone, since a second definition is an error.
mkdir -p "$folder"
for model in "${models[@]}"; do
    echo "$model"
done
echo "$kit/empty.v"
for vt in L SL; do
    for model in "${models[@]}"; do
        copy=$folder/$(basename "$model" .v | sed "s/_RVT_/_${vt}VT_/").v
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_${vt}/g" "$model" > "$copy"
        if grep -q '_ASAP7_75t_R\b' "$copy"; then
            echo "cell_models: $copy still names RVT cells" >&2
            exit 1
        fi
        echo "$copy"
    done
done
