#!/usr/bin/env bash
# Bad inputs for the power grouping and the power estimate; each must fail.
# The estimate cases reuse the SAIF of an estimate already run on the ECO
# revision's final database (make power-estimate POWER_DB=build/eco/final/final.odb
# POWER_OUT=build/power/eco_final).
set -u
cd "$(dirname "$0")/../.."
out=${POWER_BAD_OUT:-build/power/bad}
database=${POWER_BAD_DB:-build/eco/final/final.odb}
saif=${POWER_BAD_SAIF:-build/power/eco_final/activity.saif}
limits=signoff/weald_iov.limits.toml
mkdir -p "$out"
missed=0

expect_groups() {
  local name=$1 expected=$2
  shift 2
  python3 scripts/power_groups.py "$@" > "$out/$name.log" 2>&1
  local status=$?
  local closing
  closing=$(tail -n 1 "$out/$name.log")
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && [ "$closing" = "power groups: PASS" ]; then
    echo "passed as expected: $name"
  elif [ "$expected" = fail ] && [ "$status" -ne 0 ] && [ "$closing" = "power groups: FAIL" ]; then
    echo "caught: $name ($(grep -m1 '^FAIL' "$out/$name.log"))"
  else
    echo "not as expected: $name (status $status, last line '$closing', see $out/$name.log)"
    missed=$((missed + 1))
  fi
}

expect_estimate_fail() {
  local name=$1 reason=$2
  shift 2
  env "$@" bash scripts/power_estimate.sh "$database" placement "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL .*$reason" "$out/$name.log" && [ "$(tail -n 1 "$out/$name.log")" = "power estimate: FAIL" ]; then
    echo "caught: $name ($(grep -m1 '^FAIL' "$out/$name.log"))"
  else
    echo "not caught as expected: $name (status $status, see $out/$name.log)"
    missed=$((missed + 1))
  fi
}

# Grouping
cases=tests/cases
expect_groups good pass $cases/power_good/instances.tsv $cases/power_good/classes.tsv --limits $limits --total 4.80372
expect_groups bad_total fail $cases/power_bad_total/instances.tsv $cases/power_bad_total/classes.tsv --limits $limits
expect_groups wrong_total fail $cases/power_good/instances.tsv $cases/power_good/classes.tsv --limits $limits --total 4.9
expect_groups unclassified fail $cases/power_unclassified/instances.tsv $cases/power_unclassified/classes.tsv --limits $limits

# Estimate
# Renaming the timing-driven placement's buffers in the SAIF leaves their
# pins, about a tenth of all, without simulated activity.
if [ -s "$saif" ] && [ -s "$database" ]; then
  sed -E 's/^( *\(INSTANCE )place([0-9])/\1unknown_place\2/' "$saif" > "$out/renamed.saif"
  expect_estimate_fail low_share "annotated pins" POWER_REUSE_SAIF="$out/renamed.saif"
  expect_estimate_fail missing_saif "missing" POWER_REUSE_SAIF="$out/no_such.saif"
  head -c 1000000 "$saif" > "$out/truncated.saif"
  expect_estimate_fail truncated_saif "openroad" POWER_REUSE_SAIF="$out/truncated.saif"
else
  echo "not run: estimate cases, $saif or $database is missing"
  missed=$((missed + 1))
fi

echo "power-bad: $missed not as expected"
[ "$missed" -eq 0 ]
