source flow/lib/stage.tcl
load_stage $::env(ECO_FROM)

# EXTRACTED WIRES
# Extraction patches the wires in memory, and a router that later reads them
# stops on non-orthogonal segments (DRT-1010). The ECO session reads this SPEF
# instead, and this database is never written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_TO)_routed.spef
