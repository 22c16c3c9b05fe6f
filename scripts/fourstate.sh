#!/bin/bash
# four-state reset check in Icarus on the RTL as yosys elaborates it
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p $out
kit_seq=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# run-time copy of the clock gate cell and its latch primitive
awk '/^primitive altos_latch /,/^endprimitive/' "$kit_seq" | awk 'NR==1,/^endprimitive/' > $out/icg_cell.v
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_seq" >> $out/icg_cell.v
grep -q 'module ICGx1_ASAP7_75t_R' $out/icg_cell.v

# yosys keeps the clock gate as a black box
printf 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > $out/icg_blackbox.v

yosys -q -l $out/yosys.log -p "
  read_verilog -lib sim/fakeram_256x128.v sim/fakeregfile_128x64.v $out/icg_blackbox.v
  read_slang $(ls rtl/*.sv | tr '\n' ' ') --top vvc_alf
  hierarchy -top vvc_alf
  proc
  bmuxmap
  demuxmap
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/vvc_alf_rtl.v
"

iverilog -g2012 -o $out/fourstate.vvp -s vvc_alf_fourstate_tb \
    tb/vvc_alf_fourstate_tb.v $out/vvc_alf_rtl.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v $out/icg_cell.v

vvp -n $out/fourstate.vvp | tee $out/fourstate.log
grep -q '^FOURSTATE PASS' $out/fourstate.log

# the same check without any reset must find unknown outputs
vvp -n $out/fourstate.vvp +no_reset > $out/fourstate_no_reset.log
if grep -q '^FOURSTATE PASS' $out/fourstate_no_reset.log; then
    echo "the check did not see unknown outputs without a reset"
    exit 1
fi
echo "fourstate: the check fails without a reset, as it must"
