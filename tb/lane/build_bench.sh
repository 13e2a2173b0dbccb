#!/bin/sh
# Verilate the lane testbench into DIR unless its sources are unchanged.
# LANE_RX and CORE_REGS name other sources, for a build with a planted fault.
set -eu
out=$1
shift

top=$(pwd)
sources="rtl/pkg/frame_pkg.sv ${LANE_RX:-rtl/lane/lane_rx.sv} rtl/lane/lane_handover.sv ${CORE_REGS:-rtl/core/core_regs.sv} tb/lane/lane_tb.sv tb/lane/lane_tb.cpp"
model=$(ls model/src/*.cpp)
hash=$( (cat $sources $model model/src/*.hpp model/include/mda_model.h tb/lane/build_bench.sh; echo "$*") | sha256sum | cut -d' ' -f1)

if [ -x "$out/lane_tb" ] && [ "$(cat "$out/sources.sha256" 2>/dev/null)" = "$hash" ]; then
  exit 0
fi

rm -rf "$out"
mkdir -p "$out"
verilator --cc --exe --build -j 4 -O3 --top-module lane_tb -Mdir "$out" -o lane_tb "$@" \
  -CFLAGS "-O2 -I$top/model/include" \
  $(for file in $sources $model; do case $file in /*) echo "$file" ;; *) echo "$top/$file" ;; esac; done) > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  exit 1
}
echo "$hash" > "$out/sources.sha256"
