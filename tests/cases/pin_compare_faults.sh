#!/usr/bin/env bash
# Bad copies of a DEF for scripts/pin_compare.py
# Usage: tests/cases/pin_compare_faults.sh REFERENCE_DEF OUT_DIR
set -eu
reference=$1
out=$2
mkdir -p "$out"

# a_data[0] one met2 track (0.46 um) east
awk '$1 == "-" && $2 == "a_data[0]" { pin = 1 }
  pin && $1 == "+" && $2 ~ /^(FIXED|PLACED)$/ { $4 += 460; pin = 0; moved++ }
  { print }
  END { if (moved != 1) exit 1 }' "$reference" > "$out/pin_moved.def"

# SRAM A1 one site (0.46 um) east
awk '$1 == "-" && $2 == "u_queue_a.u_sram1.u_sram" && $5 == "FIXED" { $7 += 460; moved++ }
  { print }
  END { if (moved != 1) exit 1 }' "$reference" > "$out/sram_moved.def"
