#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cell_models.sh  Kit cell models for netlist runs in Poppy
# ----------------------------------------------------------------------------
# Usage: tools/cell_models.sh OUT
# Writes OUT/cells_lvt.v and prints the model files as "-v FILE" lines.

set -u
cd "$(dirname "$0")/.."

if [[ $# -ne 1 ]]; then
    echo "usage: tools/cell_models.sh OUT" >&2
    exit 1
fi
out=$1
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

# The kit has models of its RVT cells only. The LVT cells behave the same,
# so their models are the RVT ones renamed, less the cells that have a
# model of the project's own and the primitives, which are defined once.
kit_models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
if [[ -z $kit_models ]]; then
    echo "cell_models: no cell models in $platform/verilog/stdcell" >&2
    exit 1
fi
own_models=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/models/*.v | tr '\n' ' ')
awk -v own=" $own_models " '
    /^primitive / { skip = 1 }
    /^module / {
        name = $2
        sub(/\(.*/, "", name)
        sub(/_R$/, "_L", name)
        skip = index(own, " " name " ") > 0
    }
    !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_L"); print }
    /^end(module|primitive)/ { skip = 0 }
' $kit_models > "$out/cells_lvt.v" || exit 1

for model in $kit_models "$out/cells_lvt.v"; do
    echo "-v $model"
done
