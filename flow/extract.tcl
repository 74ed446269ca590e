# Parasitics of the routed database at the slow and fast corners
# Extraction rewrites the wires it reads and drops the router's patches, so it
# runs in a session that never writes the database.
source [file dirname [info script]]/corners.tcl
set out $build/eco
file mkdir $out
read_corners $build/route/detailed.odb

define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $out/routed_$corner.spef
}
