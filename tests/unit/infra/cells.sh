#!/bin/sh
# Kit cell models under the names of each threshold flavour
# The kit ships its Verilog models for RVT names only. Write renamed copies
# for the LVT and SLVT names into a build folder, never into the checkout.
set -e
out=${1:?usage: cells.sh OUTPUT_FOLDER}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
  source_file=$models/asap7sc7p5t_$group.v
  test -f "$source_file"
  echo "cells: $group"
  cp "$source_file" "$out/"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source_file" > "$out/asap7sc7p5t_$(echo $group | sed s/RVT/LVT/).v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source_file" > "$out/asap7sc7p5t_$(echo $group | sed s/RVT/SLVT/).v"
done

# Verilator needs flops without UDP tables, which the flow's own models give
mkdir -p "$out/verilator"
test -f "$models/dff.v"
cp "$models/dff.v" "$out/verilator/dff_R.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/dff.v" > "$out/verilator/dff_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/dff.v" > "$out/verilator/dff_SL.v"
echo "cells: models written to $out"
