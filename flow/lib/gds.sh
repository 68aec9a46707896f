#!/usr/bin/env bash
set -euo pipefail

# OUT_DIR DESIGN LEF... -- GDS...
# Streams OUT_DIR/6_final.def to OUT_DIR/6_final.gds with the kit's cell
# layouts and any hardened block's GDS. The layer file names its LEFs
# relative to the DEF's folder, or the vias are lost with only a warning.
out=$1
design=$2
shift 2
lefs=()
while [ "$1" != "--" ]; do
  lefs+=("$1")
  shift
done
shift

platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out/klayout"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out/klayout/tech.lef"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout/asap7.lyt" --lef-files "$out/klayout/tech.lef" "${lefs[@]}" \
  --reference-dir "$out"

# The deskew banks are the kit's abstract models and have no layout
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$out/6_final.def" \
  -rd in_files="$*" -rd seal_file= -rd out_file="$out/6_final.gds" \
  -rd tech_file="$out/klayout/asap7.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"

# The writer stamps the run's date into the stream: fixed here, so that the
# same layout streams to the same file
python3 flow/lib/gds_dates.py "$out/6_final.gds"
