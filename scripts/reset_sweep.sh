#!/bin/bash
# core reset falls across the fabric_clk edges of an AHB-Lite access, at gate level
set -eu
cd "$(dirname "$0")/.."
trap 'echo "RESET SWEEP FAIL"' ERR

rtl=${1:-rtl}
out=build/reset_sweep/run_$(basename "$rtl")
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

sources="$rtl/alf_regs.sv $rtl/alf_ahb_slave.sv $rtl/alf_regs_core.sv $rtl/alf_reset_sync.sv $rtl/alf_sync.sv"

# core reset synchronizer on core_clk, as the top level has it
yosys -q -l "$out/reset_sync.log" -p "
  read_slang $rtl/alf_reset_sync.sv --top alf_reset_sync
  synth -flatten -top alf_reset_sync
  dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x
  opt_clean
  rename -wire
  write_verilog -noexpr -noattr $out/reset_sync.v
"

# alf_regs flat in generic cells, once in the RTL's state encoding and once recoded one-hot
for encoding in rtl one_hot; do
    fsm_step=""
    if [ $encoding = one_hot ]; then
        fsm_step="fsm -encoding one-hot"
    fi
    yosys -q -l "$out/alf_regs_$encoding.log" -p "
      read_slang $sources --top alf_regs
      hierarchy -top alf_regs
      proc
      flatten
      opt -nodffe -nosdff
      $fsm_step
      synth -flatten -top alf_regs -nofsm
      dfflegalize -cell \$_DFF_P_ x -cell \$_DFF_PN0_ x
      opt_clean
      rename -wire
      tee -o $out/alf_regs_$encoding.stat stat
      write_verilog -noexpr -noattr $out/alf_regs_$encoding.v
    "
    iverilog -g2012 -o "$out/sweep_$encoding.vvp" -s alf_regs_reset_tb \
        tb/alf_regs_reset_tb.sv tb/generic_cells_delay.v "$out/alf_regs_$encoding.v" "$out/reset_sync.v"
done

# the two netlists must differ in the slave's state register
grep -q 'mapping auto encoding to .one-hot' "$out/alf_regs_one_hot.log"
grep -q 'wire \[6:0\] \\u_slave.state ;' "$out/alf_regs_one_hot.v"
grep -q 'wire \[2:0\] \\u_slave.state ;' "$out/alf_regs_rtl.v"

# twelve sweeps, four at a time
for encoding in rtl one_hot; do
    for access in write read; do
        for width in 3000 1200 50; do
            while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
                wait -n || true
            done
            vvp -n "$out/sweep_$encoding.vvp" +encoding=$encoding +access=$access +width=$width \
                > "$out/sweep_${encoding}_${access}_$width.log" 2>&1 &
        done
    done
done
wait

# failed cases first, then one line for each encoding and sweep
for log in "$out"/sweep_*.log; do
    grep -E '^(FAIL|     )' "$log" || true
done

verdict=PASS
for encoding in rtl one_hot; do
    for access in write read; do
        for width in 3000 1200 50; do
            log=$out/sweep_${encoding}_${access}_$width.log
            if ! grep -E "^$encoding encoding, $access sweep, $width ps pulse: " "$log"; then
                echo "$log: no summary"
                verdict=FAIL
            fi
            if ! grep -q '^SWEEP PASS$' "$log"; then
                verdict=FAIL
            fi
        done
    done
done

echo "reset sweep on $rtl took $((SECONDS - start)) s"
echo "RESET SWEEP $verdict"
trap - ERR
[ $verdict = PASS ]
