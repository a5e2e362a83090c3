#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

out_dir=${OUT_DIR:?set OUT_DIR to the build folder}
platform=${PLATFORM_DIR:?set PLATFORM_DIR to the ASAP7 platform}
scripts=$(cd "$(dirname "$0")" && pwd)
models=$scripts/../tb/models
jobs=${JOBS:-4}
mkdir -p "$out_dir"
export OUT_DIR=$out_dir

# Trace the chains and write the netlist
echo "scan-shift: tracing chains in ${ODB:-${DEF:-no layout}}"
openroad -exit "$scripts/scan_shift.tcl" > "$out_dir/trace.log" 2>&1 || {
  grep 'scan-shift:' "$out_dir/trace.log" || tail -n 20 "$out_dir/trace.log"
  echo "scan-shift: FAIL chain trace"
  exit 1
}
grep 'scan-shift:' "$out_dir/trace.log"

# Build cell models from the slow-corner Liberty
# The Liberty describes clock gates by a state table that the reader skips, so the clock gate comes from its own model.
echo "scan-shift: writing cell models from the Liberty"
reads=""
for library in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*; do
  reads+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out_dir/models.log" -p "$reads write_verilog -noattr $out_dir/cells.v" || {
  echo "scan-shift: FAIL cell models, see $out_dir/models.log"
  exit 1
}

# Check that every cell in the netlist has a model
sources=("$out_dir/cells.v" "$models/icg_cell.sv" "$models/fakeram_256x64.sv" "$models/fakeram7_64x256.sv")
missing=$(comm -23 <(sort "$out_dir/masters.txt") <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${sources[@]}" | sort -u))
if [[ -n $missing ]]; then
  echo "scan-shift: FAIL no model for: $(echo $missing)"
  exit 1
fi

# Compile the netlist with the testbench
echo "scan-shift: compiling the netlist"
rm -rf "$out_dir/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --timescale 1ns/1ps --top scan_shift_tb --Mdir "$out_dir/obj" -j "$jobs" -CFLAGS -O1 \
  "$scripts/scan_shift.sv" "$out_dir/netlist.v" "${sources[@]}" > "$out_dir/compile.log" 2>&1 || {
  tail -n 30 "$out_dir/compile.log"
  echo "scan-shift: FAIL compile"
  exit 1
}

# Flush every chain from a random start state
echo "scan-shift: flushing the chains"
"$out_dir/obj/Vscan_shift_tb" +chains="$out_dir/chains.txt" +verilator+rand+reset+2 +verilator+seed+11 \
  2>&1 | tee "$out_dir/shift.log"
grep -q '^scan-shift: PASS' "$out_dir/shift.log"
