#!/usr/bin/env bash
# usage: scripts/xcheck.sh NETLIST
set -u

netlist=${1:-}
out=${OUT:-build/dint/checks}
work=$out/xcheck
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "fail xcheck $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f $models/sg13g2_stdcell.v ] || fail "no cell models in $models"
mkdir -p $work

# run-time copy of the kit's cell models with 10 ps on register outputs
# With no delay at all, a register behind a clock buffer or gate samples its
# neighbour's new value in the same time step.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.01 (Q_N, int_fwire_IQN);/' \
    $models/sg13g2_stdcell.v > $work/cells.v
delayed=$(grep -c 'buf #0.01 (Q, ' $work/cells.v)
[ "$delayed" -gt 0 ] || fail "no register output found in the cell models"

# build
iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb \
  tests/gate/xcheck_tb.sv tests/gate/sram_stubs.v $work/cells.v $models/sg13g2_udp.v "$netlist" \
  > $work/build.log 2>&1 || fail "iverilog could not build the netlist, see $work/build.log"

# run
timeout 3600 vvp -n $work/xcheck.vvp > $work/xcheck.log 2>&1 || fail "the simulation stopped, see $work/xcheck.log"

report=$out/xcheck.txt
summary=$(grep -E '^samples [0-9]+ outputs [0-9]+ unknown [0-9]+$' $work/xcheck.log)
[ -n "$summary" ] || fail "no summary in $work/xcheck.log"
{
  echo "netlist $netlist"
  grep -E '^(reset released|checking from|unknown|values|samples) ' $work/xcheck.log
} > $report
read -r _ samples _ outputs _ unknown <<< "$summary"
[ "$samples" -gt 0 ] || fail "no samples taken"
names=$(grep '^unknown ' $work/xcheck.log | awk '{print $2}' | head -6 | paste -sd' ')
if [ "$unknown" -ne 0 ]; then
  echo "fail xcheck $unknown of $outputs control outputs unknown after reset ($names) in $samples samples" | tee -a $report
  exit 1
fi
echo "pass xcheck 0 of $outputs control outputs unknown after reset in $samples samples" | tee -a $report
