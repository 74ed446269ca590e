# Parasitics and timing of a routed database at the slow and fast corners
# Extraction rewrites the wires it reads and drops the router's patches, so it
# runs in a session that never writes the database.
source [file dirname [info script]]/corners.tcl
set out $build/eco
file mkdir $out
set stage $::env(EXTRACT_STAGE)
read_corners $build/[dict get {routed route/detailed.odb eco eco/eco.odb} $stage]

define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $out/${stage}_$corner.spef
}

set ::clock_tree_built 1
read_corner_timing
foreach corner {slow fast} {
  read_spef -corner $corner $out/${stage}_$corner.spef
}
report_corners $out/$stage.rpt
