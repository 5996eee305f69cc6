# GRANULITE-TCR hand-off Liberty check

set handoff_dir $::env(HANDOFF_DIR)
set needed {
    spi_io {setup hold {Reg Clk to Q} {tristate enable} {tristate disable}}
    flash_io {setup hold {Reg Clk to Q} {tristate enable} {tristate disable}}
    flash_cs_n {{Reg Clk to Q}}
}
set missing 0

foreach corner $::env(HANDOFF_CORNERS) {
    set lib_file $handoff_dir/lib/granulite_chip_$corner.lib
    puts "handoff check: reading $lib_file"
    if {[catch {read_liberty $lib_file} error]} {
        puts "handoff check: FAIL, $lib_file does not parse: $error"
        exit 1
    }
    set cell [get_lib_cells granulite_chip_$corner/granulite_chip]

    # collect the arc roles of each port
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from eq "NULL"} continue
        dict lappend roles [get_full_name [$arc_set to]] "[get_full_name $from] [$arc_set role]"
    }

    # check the ports of each bus
    foreach {base names} $needed {
        set ports [lsort [lmap pin [get_lib_pins granulite_chip_$corner/granulite_chip/$base*] {get_full_name $pin}]]
        set ports [lsearch -all -inline -not -exact $ports $base]
        if {$ports eq ""} {
            set ports [list $base]
        }
        foreach port $ports {
            set found [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
            foreach role $names {
                if {[lsearch -glob $found "* $role"] < 0} {
                    puts "handoff check: FAIL, $port has no $role arc at $corner"
                    incr missing
                }
            }
            puts "handoff check: $corner $port: [join [lsort -unique $found] {, }]"
        }
    }
}

if {$missing > 0} {
    puts "handoff check: FAIL, $missing arcs missing from the Liberty models"
    exit 1
}
puts "handoff check: PASS, every model parses and carries the arcs of spi_io, flash_io and flash_cs_n"
