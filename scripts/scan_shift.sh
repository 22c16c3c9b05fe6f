#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--break CHAIN] [DB]
# flushes all eight scan chains of a placed or routed database in icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
break_chain=
db=build/flow/4_place.odb
while [ $# -gt 0 ]; do
  case $1 in
    --break) break_chain=$2; shift 2 ;;
    -h|--help) sed -n 2,3p "$0"; exit 0 ;;
    *) db=$1; shift ;;
  esac
done
cd "$root"
[ -f "$db" ] || { echo "SCAN FAIL: no database $db"; exit 1; }
: "${FLOW_HOME:?FLOW_HOME not set}"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=build/scan
mkdir -p $out
rm -f $out/chains.txt $out/vvc_alf.v $out/sim.log
start=$SECONDS

# netlist and chain trace
cat > $out/netlist.tcl <<'EOF'
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_OUT)/vvc_alf.v
set block [ord::get_db_block]

# stops reachable from a net through buffers and inverters
proc stops {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set flip [string match INV* $master]
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
          lappend found {*}[stops [$o getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $found
}

set report [open $::env(SCAN_OUT)/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set flops {}
  while 1 {
    set next [stops $net $parity]
    if {[llength $next] != 1} {
      puts "chain $chain: [llength $next] successors after [llength $flops] flops: $next"
      exit 1
    }
    lassign [lindex $next 0] kind what parity
    if {$kind eq "port"} { break }
    lappend flops [$what getName]
    set parity [expr {$parity ^ 1}]
    set net [[$what findITerm QN] getNet]
  }
  if {$what ne "scan_out\[$chain\]"} {
    puts "chain $chain ends on $what"
    exit 1
  }
  puts $report "$chain [llength $flops] $parity [lindex $flops [expr {[llength $flops] / 2}]]"
}
close $report
EOF
SCAN_DB=$db SCAN_OUT=$out openroad -exit -no_init -no_splash -threads 3 $out/netlist.tcl \
  > $out/netlist.log 2>&1 || { tail -5 $out/netlist.log; echo "SCAN FAIL: netlist or chain trace"; exit 1; }
[ "$(wc -l < $out/chains.txt)" -eq 8 ] || { echo "SCAN FAIL: chain trace incomplete"; exit 1; }

netlist=$out/vvc_alf.v
if [ -n "$break_chain" ]; then
  victim=$(awk -v c="$break_chain" '$1 == c {print $4}' $out/chains.txt)
  [ -n "$victim" ] || { echo "SCAN FAIL: no chain $break_chain"; exit 1; }
  netlist=$out/vvc_alf_broken.v
  VICTIM=$victim python3 - $out/vvc_alf.v $netlist <<'EOF'
import os, re, sys
name = os.environ["VICTIM"].replace("\\", "")
text = open(sys.argv[1]).read()
esc = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
at = re.search(r"\s" + re.escape(esc) + r"\s*\(", text)
if not at:
    sys.exit("instance %s not in netlist" % name)
end = text.index(");", at.end())
body, n = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[at.end():end])
if n != 1:
    sys.exit("no SI pin on %s" % name)
open(sys.argv[2], "w").write(text[:at.end()] + body + text[end:])
EOF
  echo "broken copy: chain $break_chain, SI of $victim tied low"
fi

# cell models: kit combinational cells in three flavours, own sequential models
cells=$out/cells.v
: > $cells
for vt in R L SL; do
  for f in AO INVBUF OA SIMPLE; do
    awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' $kit/asap7sc7p5t_${f}_RVT_TT_201020.v
  done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" >> $cells
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $kit/empty.v >> $cells
  # scan flops of every drive that repair can choose
  for drive in 1 2 3 4; do
    cat >> $cells <<EOF
module SDFHx${drive}_ASAP7_75t_$vt (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
  done
  cat >> $cells <<EOF
module DFFASRHQNx1_ASAP7_75t_$vt (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF
  # clock gates of every drive that the tree stage can choose
  for drive in 1 2 3 4 5; do
    cat >> $cells <<EOF
module ICGx${drive}_ASAP7_75t_$vt (output GCLK, input ENA, SE, CLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
  done
done

read -r -a lens <<< "$(sort -n $out/chains.txt | awk '{printf "+len%d=%d +inv%d=%d ", $1, $2, $1, $3}')"
iverilog -g2012 -o $out/scan.vvp -s vvc_alf_scan_tb \
  tb/vvc_alf_scan_tb.v $netlist $cells sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
  > $out/compile.log 2>&1 || { tail -20 $out/compile.log; echo "SCAN FAIL: compile"; exit 1; }
vvp -n $out/scan.vvp "${lens[@]}" | tee $out/sim.log
echo "run time $((SECONDS - start)) s"
grep -q "^SCAN PASS" $out/sim.log
