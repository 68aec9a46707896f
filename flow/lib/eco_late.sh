#!/usr/bin/env bash
set -euo pipefail

# The last ECO round (flow/lib/eco_late.tcl) on 6_eco.odb: extraction,
# then one round in the mode, corners and repairs that
# flow/DESIGN/eco_late.tcl names, into 6_eco_late.odb.
out=$OUT_DIR
round=$(tclsh <<TCL
source flow/$DESIGN/eco_late.tcl
lassign \$eco_late_round mode corners repairs
puts "\$mode|\$corners|\$repairs"
TCL
)
IFS='|' read -r mode corners repairs <<< "$round"
echo "ECO last round: $mode at $corners, $repairs"
EXTRACT_INPUT=6_eco.odb EXTRACT_OUTPUT=6_eco_late_input.spef \
  openroad -exit -no_init -threads "$THREADS" flow/lib/extract.tcl > "$out/6_eco_late_extract.log" 2>&1
ECO_INPUT=6_eco.odb ECO_OUTPUT=6_eco_late.odb ECO_SPEF=6_eco_late_input.spef ECO_LOG="$out/6_eco_late.log" \
  ECO_SDC=constraints/$DESIGN/$mode.sdc ECO_CORNERS="$corners" ECO_REPAIRS="$repairs" \
  openroad -exit -no_init -threads "$THREADS" flow/lib/eco_late.tcl > "$out/6_eco_late.log" 2>&1
grep -E '^ECO|^worst slack' "$out/6_eco_late.log"
rm -f "$out/6_eco_late_input.spef"
