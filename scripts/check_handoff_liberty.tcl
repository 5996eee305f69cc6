# GRANULITE-TCR hand-off Liberty check

set handoff_dir $::env(HANDOFF_DIR)
set needed {
    spi_io {setup hold {Reg Clk to Q} {tristate enable} {tristate disable}}
    flash_io {setup hold {Reg Clk to Q} {tristate enable} {tristate disable}}
    flash_cs_n {{Reg Clk to Q}}
}
set missing 0
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners

foreach corner $corners {
    set lib_file $handoff_dir/lib/granulite_chip_$corner.lib
    puts "handoff check: reading $lib_file"
    if {[catch {read_liberty -corner $corner $lib_file} error]} {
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

# write a board netlist around the model
set cell_name granulite_chip_[lindex $corners 0]/granulite_chip
set declarations {}
set connections {}
foreach pin [get_lib_pins $cell_name/*] {
    set name [get_full_name $pin]
    if {[string match {*\[*} $name]} continue
    set direction [dict get {input input output output bidirect inout} [get_property $pin direction]]
    set width [llength [get_lib_pins -quiet $cell_name/$name\[*\]]]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set board_file ${handoff_dir}_work/board.v
set handle [open $board_file w]
set names [lsearch -all -inline -not -glob [lmap pin [get_lib_pins $cell_name/*] {get_full_name $pin}] {*\[*}]
puts $handle "module board ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  granulite_chip u_chip ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $board_file
link_design board

# Take the host SPI lines of the functional constraints, the only interface whose clock the
# board can define from the model. The flash interface is timed to flash_sck, and the model
# carries no arc from clk_core to flash_sck.
set handle [open $handoff_dir/constraints/func.sdc]
set sdc_text [string map {"\\\n" " "} [read $handle]]
close $handle
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(set_max_delay|set_false_path|create_generated_clock)} $line]} continue
    if {[regexp {clk_spi|spi_inputs|spi_outputs|^set_load|^set_input_transition} $line]} {
        eval $line
    }
}
set_propagated_clock [all_clocks]

# compare the board's slacks with the chip's paths without derates
set checks {input_max {_from max} input_min {_from min} output_max {_to max}}
set worst 0.0
set compared 0
foreach corner $corners {
    set handle [open ${handoff_dir}_work/arcs_$corner.slacks]
    set expected [dict create]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set expected [lrange $line 0 2] [lindex $line 3]
    }
    close $handle
    foreach port [lmap object [get_ports {spi_io[*] spi_cs_n}] {get_full_name $object}] {
        foreach {check options} $checks {
            lassign $options direction delay
            foreach edge {rise fall} {
                if {![dict exists $expected [list $port $check $edge]]} continue
                set ends [find_timing_paths -${edge}$direction [get_ports $port] -path_delay $delay -corner $corner]
                if {[llength $ends] == 0} {
                    puts "handoff check: FAIL, the board has no $check $edge path at $port at $corner"
                    incr missing
                    continue
                }
                set slack [expr {[get_property [lindex $ends 0] slack] * 1.0}]
                set chip [dict get $expected [list $port $check $edge]]
                set difference [expr {abs($slack - $chip)}]
                set worst [expr {max($worst, $difference)}]
                incr compared
                if {$difference > 0.005} {
                    puts [format "handoff check: FAIL, %s %s %s at %s: board %.5f ns, chip %.5f ns" \
                        $port $check $edge $corner $slack $chip]
                    incr missing
                }
            }
        }
    }
}
puts [format "handoff check: %d board slacks of spi_io and spi_cs_n against the chip's, worst difference %.5f ns" $compared $worst]

if {$missing > 0} {
    puts "handoff check: FAIL, $missing of $compared board slacks off the chip's"
    exit 1
}
puts "handoff check: PASS, every model parses and carries the arcs of spi_io, flash_io and flash_cs_n"
