source flow/variants/compact_targets.tcl
