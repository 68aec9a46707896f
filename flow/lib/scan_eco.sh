#!/usr/bin/env bash
set -euo pipefail

# The scan clock ECO (flow/lib/scan_eco.tcl) on SCAN_ECO_INPUT: extraction,
# then the changes that flow/DESIGN/scan_eco.tcl sets, into SCAN_ECO_OUTPUT.
out=$OUT_DIR
EXTRACT_INPUT=$SCAN_ECO_INPUT EXTRACT_OUTPUT=6_scan_eco_input.spef \
  openroad -exit -no_init -threads "$THREADS" flow/lib/extract.tcl > "$out/6_scan_eco_extract.log" 2>&1
SCAN_ECO_SPEF=6_scan_eco_input.spef \
  openroad -exit -no_init -threads "$THREADS" flow/lib/scan_eco.tcl > "$out/6_scan_eco.log" 2>&1
grep -E '^SCAN ECO' "$out/6_scan_eco.log"
rm -f "$out/6_scan_eco_input.spef"
