source flow/lib/stage.tcl
load_stage $::env(ECO_FROM)

# EXTRACTED WIRES
# Extraction patches the wires in memory, and a router that later reads them
# stops on non-orthogonal segments (DRT-1010). The ECO session reads these SPEF
# files instead, and this database is never written.
foreach corner $corners {
    extract_corner $corner $build_dir/$::env(ECO_TO)_routed_$corner.spef
}
