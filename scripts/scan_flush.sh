#!/usr/bin/env bash
# usage: scripts/scan_flush.sh NETLIST
set -u

netlist=${1:-}
out=${OUT:-build/dint/checks}
work=$out/scan_flush
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "fail scan_flush $*"
  exit 1
}

for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$liberty" ] || fail "no Liberty $liberty"
mkdir -p $work

# cell models from the Liberty functions
yosys -q -l $work/models.log -p "read_liberty -ignore_miss_func $liberty; proc; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not write the cell models, see $work/models.log"

# every scan flop should sit in exactly one chain
scan_flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist")
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"
missing=$(grep -oE '^\s*sg13g2_[a-z0-9_]+\s' "$netlist" | sort -u | while read -r cell; do
  grep -qE "^module $cell\b" $work/cells.v tests/gate/clock_gates.v || echo $cell
done)
[ -z "$missing" ] || fail "no model for $missing"

# build
verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
  -Mdir $work/obj -j ${THREADS:-4} --build-jobs ${THREADS:-4} \
  tests/gate/scan_flush_tb.sv tests/gate/clock_gates.v tests/gate/sram_stubs.v $work/cells.v "$netlist" \
  > $work/build.log 2>&1 || fail "verilator could not build the netlist, see $work/build.log"

# shift
timeout 1800 $work/obj/Vscan_flush_tb +bound=$scan_flops > $work/flush.log 2>&1 \
  || fail "the simulation stopped, see $work/flush.log"

# chains
report=$out/scan_flush.txt
echo "netlist $netlist scan_flops $scan_flops" > $report
total=0
shortest=""
longest=0
bits=""
problems=""
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^chain $chain " $work/flush.log)
  echo "$line" >> $report
  length=$(echo "$line" | awk '{print $4}')
  if ! [[ "$length" =~ ^[0-9]+$ ]]; then
    problems="$problems chain $chain broken;"
    continue
  fi
  total=$((total + length))
  [ -z "$shortest" ] || [ $length -lt $shortest ] && shortest=$length
  [ $length -gt $longest ] && longest=$length
  count=$(echo "$line" | awk '{print $6}')
  [ -z "$bits" ] || [ $count -lt $bits ] && bits=$count
done
[ $total -eq $scan_flops ] || problems="$problems $total of $scan_flops scan flops shifted;"

summary="8 chains of ${shortest:-none} to $longest flops, $total of $scan_flops scan flops, at least ${bits:-0} bits out intact on each"
if [ -n "$problems" ]; then
  echo "fail scan_flush$problems $summary" | tee -a $report
  exit 1
fi
echo "pass scan_flush $summary" | tee -a $report
