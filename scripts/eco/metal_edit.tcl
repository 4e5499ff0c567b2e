source flow/scripts/common.tcl
source scripts/eco/eco_lib.tcl

set eco_name $::env(ECO_NAME)
set start_odb $::env(ECO_START_ODB)
set edit_file $::env(ECO_EDITS)
set eco_dir $::env(ECO_DIR)
foreach file [list $start_odb $edit_file] {
    if {![file exists $file]} { fail "no file $file" }
}
read_db $start_odb
set block [ord::get_db_block]

# STATE BEFORE
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set cells_before [cell_states $block]
set nets_before [dict create]
set routed_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
    dict set routed_before [$net getName] [expr {[$net getWire] ne "NULL"}]
}

# EDIT PROCEDURES
# Connections only: a metal-only change takes placed spare cells and adds, removes or moves none.
proc find_named {kind name} {
    set block [ord::get_db_block]
    set candidates [list $name]
    if {![string match {*\\*} $name]} { lappend candidates [string map {[ \\[ ] \\]} $name] }
    foreach candidate $candidates {
        set object [expr {$kind eq "cell" ? [$block findInst $candidate] : [$block findNet $candidate]}]
        if {$object ne "NULL"} { return $object }
    }
    fail "edit: no $kind $name"
}

proc eco_new_net {name} {
    if {![string match "${::eco_name}_*" $name]} { fail "edit: new name $name does not start with ${::eco_name}_" }
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { fail "edit: $name exists" }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_pin {inst_name pin} {
    set iterm [[find_named cell $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "edit: $inst_name has no pin $pin" }
    return $iterm
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    set net [find_named net $net_name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [eco_pin $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

foreach command {eco_new_cell eco_new_register eco_remove_cell} {
    proc $command {args} "fail {edit: $command in a metal-only change}"
}

source $edit_file

# CHANGED NETS
# A net that only gained pins keeps its wire, and the router adds the branches. Any other
# changed net is routed again, and a net left without pins goes.
set changed {}
set removed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set signature [net_signature $net]
    if {![dict exists $nets_before $name]} {
        lappend changed [list $name new]
        continue
    }
    set before [dict get $nets_before $name]
    if {$signature eq $before} continue
    if {![llength $signature]} {
        lappend removed $name
        continue
    }
    set lost 0
    foreach pin $before {
        if {$pin ni $signature} { incr lost }
    }
    set gained {}
    foreach pin $signature {
        if {$pin ni $before} { lappend gained $pin }
    }
    if {!$lost && [dict get $routed_before $name]} {
        lappend changed [list $name grown {*}$gained]
    } else {
        lappend changed [list $name rerouted]
    }
}
foreach name $removed {
    odb::dbNet_destroy [$block findNet $name]
}

# CELLS UNCHANGED
if {[cell_states $block] ne $cells_before} { fail "the edit changed a cell" }

set handle [open $eco_dir/changed_nets.txt w]
foreach item $changed { puts $handle [join $item \t] }
foreach name $removed { puts $handle "$name\tremoved" }
close $handle
set handle [open $eco_dir/eco_touched.tcl w]
puts $handle "set eco_touched_nets {[lmap item $changed { lindex $item 0 }]}"
close $handle
puts "changed nets: [llength $changed], removed [llength $removed]"
foreach item $changed { puts "  [join $item { }]" }
write_def $eco_dir/patched.def
