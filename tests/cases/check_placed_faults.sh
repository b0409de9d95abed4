#!/usr/bin/env bash
# Bad inputs for scripts/check_placed.tcl; each must make it fail.
set -u
cd "$(dirname "$0")/../.."
out=build/flow/faults
mkdir -p "$out"
missed=0

expect_fail() {
  local name="$1"
  shift
  if env "$@" openroad -exit -no_init scripts/check_placed.tcl > "$out/check_placed_$name.log" 2>&1; then
    echo "not caught: $name"
    missed=$((missed + 1))
  else
    echo "caught: $name ($(grep -m1 '^FAIL' "$out/check_placed_$name.log"))"
  fi
}

# a constraint that matches nothing
sed 's/^set_load 0.010 \[all_outputs\]/&\nset_load 0.010 [get_ports no_such_port]/' constraints/weald_iov_func.sdc > "$out/unmatched.sdc"
expect_fail unmatched DB=build/flow/9_place.odb MODE=func SDC="$out/unmatched.sdc"

# an output left without a delay
grep -v 'set_output_delay.*\$link_outputs' constraints/weald_iov_func.sdc > "$out/unconstrained.sdc"
expect_fail unconstrained DB=build/flow/9_place.odb MODE=func SDC="$out/unconstrained.sdc"

# a floating supply pin and an SRAM pushed off the die
cat > "$out/damage.tcl" <<'TCL'
read_db build/flow/9_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation -100000 0
    $inst setPlacementStatus FIRM
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db build/flow/faults/damaged.odb
TCL
openroad -exit -no_init "$out/damage.tcl" > "$out/damage.log" 2>&1
expect_fail damaged DB=build/flow/faults/damaged.odb MODE=func
grep -E '^FAIL  (macro_inside|supply_pins)' "$out/check_placed_damaged.log"

test "$missed" -eq 0
