source flow/lib/common.tcl

read_views SS
read_db $out/2_floorplan.odb

# The whole outline is taken on every layer up to M6, so the top routes only
# M7 over the partition and meets its pins at the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(LANE_LEF)
