# ============================================================================
# extract.tcl : parasitics of the routed wires
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/route.odb

# The extractor rewrites the order of the wires' segments in memory, which
# breaks the detailed router's reading of them in the same session, so the
# extraction has a session of its own and the database is not written.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
