#!/usr/bin/env bash
# Power estimate of a stage database on the workload's simulated activity
# Usage: scripts/power_estimate.sh database placement|global_route output_folder
# POWER_REUSE_SAIF=file skips the simulation and takes that file's activity,
# which must come from a netlist of the same database. POWER_STAGES=folder
# dates the repeaters by stage (make power-stages).
set -u
cd "$(dirname "$0")/.."

database=${1:-}
rc=${2:-}
out=${3:-}
threads=${THREADS:-3}
limit=${POWER_TIMEOUT:-3600}
period=${POWER_PERIOD:-12.0}
workload="+test=workload +period_ns=$period"
min_share=${POWER_MIN_SHARE:-95.0}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
liberty=$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# A step that cannot run fails the estimate
fail() {
  echo "FAIL  $*"
  echo "power estimate: FAIL"
  exit 1
}

[ -n "$database" ] && [ -n "$out" ] || fail "usage: $0 database placement|global_route output_folder"
case "$rc" in
  placement|global_route) ;;
  *) fail "parasitics source '$rc' is neither placement nor global_route" ;;
esac
for tool in openroad yosys verilator python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$database" "$liberty" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv $bench_files; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"
reuse=${POWER_REUSE_SAIF:-}
if [ -z "$reuse" ]; then
  rm -rf "$out"/obj
  rm -f "$out"/*.v "$out"/*.saif
fi
rm -f "$out"/*.log "$out"/*.tsv "$out"/*.txt
start=$(date +%s)
echo "database $database, parasitics from $rc, workload $workload"

# Classes and netlist
POWER_DB=$database POWER_OUT=$out POWER_NETLIST=$out/netlist.v THREADS=$threads \
  timeout "$limit" openroad -no_splash -no_init -exit flow/power_classes.tcl > "$out/classes.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "openroad stopped with status $status, see $out/classes.log"
grep -q '^Error' "$out/classes.log" && fail "openroad reported an error, see $out/classes.log"
[ -s "$out/netlist.v" ] && [ -s "$out/classes.tsv" ] || fail "no netlist or class table, see $out/classes.log"
grep '^class \|^clock tree' "$out/classes.log"

if [ -n "$reuse" ]; then
  [ -s "$reuse" ] || fail "SAIF $reuse is missing or empty"
  saif=$reuse
  echo "activity from $saif, no simulation"
else

# Cell models from the Liberty
# The Liberty gives no function for the clock gate, so the bench's own model
# of sdlclkp_4 stands in, and every other gate size must be absent.
# Every flop with an asynchronous set or reset also wakes on a power-up edge
# at 1 ps. A set held from time 0 makes no edge of its own, and the gated
# AXI4-Lite clock is stopped during reset, so its set flops would stay 0.
timeout "$limit" yosys -q -l "$out/models.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models_liberty.v"
status=$?
[ "$status" -eq 0 ] || fail "yosys stopped with status $status, see $out/models.log"
awk '
  /^module / { declared = 0 }
  /^ *always @\(.*posedge _[0-9]+_/ {
    if (!declared) { print "  reg power_up = 1'"'"'b0;"; print "  initial #0.001 power_up = 1'"'"'b1;"; declared = 1 }
    sub(/\)$/, ", posedge power_up)")
  }
  { print }' "$out/models_liberty.v" > "$out/models.v"
grep -q 'posedge power_up' "$out/models.v" || fail "no flop with an asynchronous set or reset found in the models"
if grep -o 'sky130_fd_sc_hd__[a-z]*clkp_[0-9]*' "$out/netlist.v" | grep -v -x sky130_fd_sc_hd__sdlclkp_4 | grep -q .; then
  fail "the netlist holds a clock gate other than sdlclkp_4, which has no model"
fi

# Gate-level build of the workload bench
timeout "$limit" verilator --cc --exe --build -j "$threads" --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --output-split 20000 --top-module weald_iov_tb --prefix Vpower_bench -Mdir "$out/obj" -o power_bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv \
  "$out/models.v" "$out/netlist.v" $bench_files "$PWD/scripts/power_main.cpp" > "$out/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "verilator stopped with status $status, see $out/build.log"
echo "build time: $(( $(date +%s) - start )) s"

# Workload run
POWER_SAIF=$out/simulation.saif timeout "$limit" "$out/obj/power_bench" $workload > "$out/simulation.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "the bench stopped with status $status (124 is the time-out), see $out/simulation.log"
grep -E '^(FIGURE|INFO workload|BENCH|POWER SIM)' "$out/simulation.log"
[ "$(grep -v '^- ' "$out/simulation.log" | grep -v '^POWER SIM' | tail -n 1)" = "BENCH PASS" ] \
  || fail "the workload did not end with BENCH PASS, see $out/simulation.log"
grep -q -e 'BENCH FAIL' -e '%Error' "$out/simulation.log" && fail "the bench reported an error, see $out/simulation.log"
[ -s "$out/simulation.saif" ] || fail "no SAIF written"

# The SAIF holds the bench's packages as further top scopes, which OpenSTA
# cannot read, so only the bench's own scope is kept.
awk '
  /^ \(INSTANCE / { inside = 1; keep = ($2 == "weald_iov_tb") }
  !inside || keep { print }
  /^ \)$/ { inside = 0 }' "$out/simulation.saif" > "$out/activity.saif"
grep -q '^ (INSTANCE weald_iov_tb$' "$out/activity.saif" || fail "no weald_iov_tb scope in $out/simulation.saif"
saif=$out/activity.saif
fi

# Power at tt_025C_1v80
POWER_DB=$database POWER_RC=$rc POWER_OUT=$out POWER_SAIF=$saif POWER_PERIOD=$period THREADS=$threads \
  timeout "$limit" openroad -no_splash -no_init -exit flow/power_estimate.tcl > "$out/power.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "openroad stopped with status $status, see $out/power.log"
grep -q '^Error' "$out/power.log" && fail "openroad reported an error, see $out/power.log"
grep -E '^(annotated|parasitics|clocks|total)' "$out/power.log"
[ -s "$out/instances.tsv" ] || fail "no instance table, see $out/power.log"
share=$(awk '/^annotated pins/ {print $NF}' "$out/power.log")
[ -n "$share" ] || fail "no annotation share in $out/power.log"
awk -v share="$share" -v min="$min_share" 'BEGIN { exit !(share + 0 >= min + 0) }' \
  || fail "annotated pins $share% is below $min_share%"
echo "run time: $(( $(date +%s) - start )) s"

# Groups
total=$(awk '/^total_mw/ {print $2}' "$out/power.log")
[ -n "$total" ] || fail "no total in $out/power.log"
python3 scripts/power_groups.py "$out/instances.tsv" "$out/classes.tsv" --limits signoff/weald_iov.limits.toml \
  --total "$total" ${POWER_STAGES:+--stages "$POWER_STAGES"} > "$out/groups.txt" \
  || fail "grouping failed, see $out/groups.txt"
cat "$out/groups.txt"
echo "power estimate: PASS"
