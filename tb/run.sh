#!/usr/bin/env bash
# Build the ovf_top testbench in Verilator and run every test, or those named
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build/tb}
period_ns=${PERIOD_NS:-8.68}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

bench="tb/ovf_tb_pkg.sv tb/ovf_tb_cases.sv tb/ovf_tb_apb.sv tb/ovf_tb_tap.sv tb/ovf_tb_height.sv
  tb/ovf_tb_camera.sv tb/ovf_tb_check.sv tb/ovf_tb_flow.sv tb/ovf_tb_upset.sv tb/ovf_tb.sv"
models="tb/models/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

runs=(
  "+test=workload"
  "+test=resets"
  "+test=sweep"
  "+test=random +seed=3 +verilator+rand+reset+2"
  "+test=random +seed=11 +verilator+rand+reset+2"
  "+test=commit"
  "+test=disable"
  "+test=late"
  "+test=strips"
  "+test=edges"
  "+test=bist"
  "+test=numbering"
)

mkdir -p "$build"
verilator --cc --exe --main --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --top-module ovf_tb -Mdir "$build/obj" \
  $bench $models rtl/*.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vovf_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

failed=0
passed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+verilator[^ ]*//g' -e 's/+test=//' -e 's/ *+seed=/_/' -e 's/ //g')
  if [ $# -gt 0 ] && [[ ! " $* " == *" ${name%_*} "* ]]; then continue; fi
  start=$(date +%s.%N)
  "$build/obj/Vovf_tb" +verilator+seed+1 $run +period_ns=$period_ns > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines come after the verdict
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$build/$name.log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$name.log"; then
    printf '%-10s pass  %5.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-10s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -B1 'BENCH FAIL' "$build/$name.log" | head -1)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
