#!/usr/bin/env bash
set -euo pipefail

# ECO on the routed database, in the rounds that flow/DESIGN/eco.tcl lists.
# Each round extracts its input, repairs in one mode and routes the change;
# the last round's database is 6_eco.odb.
out=$OUT_DIR
rounds=$(tclsh <<TCL
source flow/$DESIGN/eco.tcl
foreach round \$eco_rounds {
  lassign \$round mode corners repairs
  puts "\$mode|\$corners|\$repairs"
}
TCL
)

input=6_route.odb
number=0
while IFS='|' read -r mode corners repairs; do
  number=$((number + 1))
  output=6_eco_$number.odb
  echo "ECO round $number: $mode at $corners, $repairs"
  EXTRACT_INPUT=$input EXTRACT_OUTPUT=${output%.odb}_input.spef \
    openroad -exit -no_init -threads "$THREADS" flow/lib/extract.tcl > "$out/${output%.odb}_extract.log" 2>&1
  ECO_INPUT=$input ECO_OUTPUT=$output ECO_SPEF=${output%.odb}_input.spef ECO_LOG="$out/${output%.odb}.log" \
    ECO_SDC=constraints/$DESIGN/$mode.sdc ECO_CORNERS="$corners" ECO_REPAIRS="$repairs" \
    openroad -exit -no_init -threads "$THREADS" flow/lib/eco.tcl > "$out/${output%.odb}.log" 2>&1
  grep -E '^ECO round|^worst slack' "$out/${output%.odb}.log"
  rm -f "$out/${output%.odb}_input.spef"
  input=$output
done <<< "$rounds"
cp "$out/$input" "$out/6_eco.odb"
