# Plain versions of the edit procedures, for the netlist patch check. They change
# connectivity only, and a new register takes its reference register's clock net.

proc stub_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "edit: no cell $name" }
    return $inst
}

proc stub_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "edit: no net $name" }
    return $net
}

proc stub_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "edit: no cell master $name" }
    return $master
}

proc eco_new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_new_cell {name master} {
    odb::dbInst_create [ord::get_db_block] [stub_master $master] $name
}

proc eco_new_register {name master reference} {
    set inst [odb::dbInst_create [ord::get_db_block] [stub_master $master] $name]
    set clock [[[stub_inst $reference] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
}

proc eco_connect {inst pin net} {
    set iterm [[stub_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "edit: $inst has no pin $pin" }
    $iterm disconnect
    $iterm connect [stub_net $net]
}

proc eco_disconnect {inst pin} {
    [[stub_inst $inst] findITerm $pin] disconnect
}

proc eco_remove_cell {name} {
    odb::dbInst_destroy [stub_inst $name]
}
