#!/usr/bin/env bash
# Scan shift simulation of a placed database, every chain from scan_in to scan_out
# Usage: scripts/scan_shift_sim.sh [database [scan report]]
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/9_place.odb}
report=${2:-$(dirname "$database")/reports/scan_chains.txt}
out=${SCAN_SIM_OUT:-build/scan_sim/run}
limit=${SCAN_SIM_TIMEOUT:-1800}
threads=${THREADS:-8}
chain_count=8
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
testbench=scripts/scan_shift_tb.v

# A check that cannot run counts every chain as failed
fail() {
  echo "FAIL  $*"
  echo "scan shift: 0 passed, $chain_count failed"
  exit 1
}

if [ "$threads" -lt 4 ]; then threads=4; fi
if [ "$threads" -gt 8 ]; then threads=8; fi
for tool in openroad yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$report" "$liberty" "$testbench"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.vvp "$out"/*.hex "$out"/*.tcl
start=$(date +%s)

# Chain lengths from the scan report
# Each header line gives a chain's length, and the flops listed under it
# must agree.
awk -v chains="$chain_count" -v lengths="$out/lengths.hex" '
  BEGIN { found = 0 }
  /^chain / {
    if ($2 != found) { print "FAIL  report lists chain " $2 " where chain " found " was due"; bad = 1 }
    length_of[found] = $5
    listed[found] = 0
    found++
    next
  }
  /^  / && found > 0 { listed[found - 1]++ }
  END {
    if (found != chains) { print "FAIL  report lists " found " chains, not " chains; exit 1 }
    for (k = 0; k < found; k++) {
      if (length_of[k] !~ /^[0-9]+$/ || length_of[k] != listed[k]) {
        print "FAIL  chain " k " header says " length_of[k] " flops and lists " listed[k]
        bad = 1
      }
      printf "%x\n", length_of[k] > lengths
      printf "chain %d: %d flops\n", k, length_of[k]
      total += length_of[k]
    }
    print "chained flops: " total
    exit bad
  }' "$report" > "$out/report.log"
report_status=$?
cat "$out/report.log"
[ "$report_status" -eq 0 ] || fail "scan report $report is not usable"
chained=$(awk '/^chained flops:/ {print $3}' "$out/report.log")

# Gate netlist
cat > "$out/netlist.tcl" <<TCL
set_thread_count $threads
read_db $database
set block [ord::get_db_block]
set scan_flops 0
foreach inst [\$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[\$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops: \$scan_flops"

# Fill cells have no model and no pins, so the routed database drops them here
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy \$inst }
}
write_verilog $out/netlist.v
TCL
timeout "$limit" openroad -exit -no_init "$out/netlist.tcl" > "$out/netlist.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "openroad stopped with status $status, see $out/netlist.log"
grep -q 'ERROR' "$out/netlist.log" && fail "openroad reported an error, see $out/netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist written, see $out/netlist.log"
scan_flops=$(awk '/^scan flops:/ {print $3}' "$out/netlist.log")
echo "scan flops in the database: $scan_flops"
[ "$scan_flops" = "$chained" ] || fail "the database has $scan_flops scan flops and the report chains $chained"

# Cell models from the Liberty
# Flop outputs get a 1 ns delay, so that a flop whose clock arrives a few
# delta cycles late, behind a clock gate or the tree, still takes its
# neighbour's old value.
timeout "$limit" yosys -q -l "$out/models.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models_zero_delay.v"
status=$?
[ "$status" -eq 0 ] || fail "yosys stopped with status $status, see $out/models.log"
sed -E 's/<= /<= #1 /' "$out/models_zero_delay.v" > "$out/models.v"
grep -q '<= #1 ' "$out/models.v" || fail "no sequential cell found in the models"

# Simulation
timeout "$limit" iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$testbench" "$out/models.v" "$out/netlist.v" > "$out/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status, see $out/compile.log"
timeout "$limit" vvp -n "$out/scan_shift.vvp" "+lengths=$out/lengths.hex" > "$out/simulation.log" 2>&1
status=$?
grep -E '^(pass|FAIL) ' "$out/simulation.log"
echo "run time: $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status (124 is the time-out), see $out/simulation.log"

summary=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$out/simulation.log" | tail -n 1)
[ -n "$summary" ] || fail "no closing line in $out/simulation.log"
echo "$summary"
[ "$summary" = "scan shift: $chain_count passed, 0 failed" ]
