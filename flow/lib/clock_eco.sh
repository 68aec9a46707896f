#!/usr/bin/env bash
set -euo pipefail

# The clock window ECO (flow/lib/clock_eco.tcl) on CLOCK_ECO_INPUT:
# extraction, then the steps that flow/DESIGN/clock_eco.tcl sets, into
# CLOCK_ECO_OUTPUT.
out=$OUT_DIR
EXTRACT_INPUT=$CLOCK_ECO_INPUT EXTRACT_OUTPUT=6_clock_eco_input.spef \
  openroad -exit -no_init -threads "$THREADS" flow/lib/extract.tcl > "$out/6_clock_eco_extract.log" 2>&1
CLOCK_ECO_SPEF=6_clock_eco_input.spef \
  openroad -exit -no_init -threads "$THREADS" flow/lib/clock_eco.tcl > "$out/6_clock_eco.log" 2>&1
grep -E '^CLOCK ECO' "$out/6_clock_eco.log"
rm -f "$out/6_clock_eco_input.spef"
