# GRANULITE-TCR hand-off interface arcs

# report one arc's worst path into the arc file
proc report_arc {arc_file header args} {
    set handle [open $arc_file a]
    puts $handle "handoff arc $header"
    close $handle
    report_checks {*}$args -format full -fields {cap slew} -digits 5 >> $arc_file
}

set arc_ports [get_ports {spi_io[*] flash_io[*] flash_cs_n}]
set reference_ports [get_ports spi_cs_n]
set arc_file ${handoff_dir}_work/arcs_$corner.txt
file delete $arc_file

# read the writer's load index and pin capacitances
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
if {![regexp {lu_table_template\(template_1\) \{[^\}]*index_1\("([^"]*)"\)} $lib_text -> index]} {
    fail handoff "$lib_file has no load index in template_1"
}
set loads [lmap value [split $index ","] {string trim $value}]

# list the clocks with their sources
set handle [open $arc_file a]
foreach clock [all_clocks] {
    puts $handle "handoff clock [get_full_name $clock] [get_full_name [get_property $clock sources]]"
}
close $handle
report_clock_properties >> $arc_file

# find each output's pad and its enable
set outputs {}
foreach port $arc_ports {
    if {[get_property $port direction] eq "input"} continue
    set name [get_full_name $port]
    set iterms [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
    if {[llength $iterms] != 1} {
        fail handoff "$name connects to [llength $iterms] cell pins, not to its pad alone"
    }
    set pad [[[lindex $iterms 0] getInst] getName]
    set pin_pattern [string map {[ \\[ ] \\]} $name]
    set pin_pattern "pin\\(\"$pin_pattern\"\\) .\\s*direction : \\w+;\\s*capacitance : (\[0-9.\]+);"
    if {![regexp $pin_pattern $lib_text -> capacitance]} {
        fail handoff "$lib_file gives no capacitance for $name"
    }
    set kinds [list data [list -through [get_pins $pad/c2p]]]
    if {[llength [get_pins -quiet $pad/c2p_en]] > 0} {
        lappend kinds enable [list -rise_through [get_pins $pad/c2p_en]]
        lappend kinds disable [list -fall_through [get_pins $pad/c2p_en]]
    }
    lappend outputs [list $port $name $capacitance $kinds]
}

# report every input and output path at one load
proc report_ports {arc_file ports outputs load} {
    foreach port $ports {
        if {[get_property $port direction] eq "output"} continue
        set name [get_full_name $port]
        foreach edge {rise fall} {
            report_arc $arc_file "$name setup $edge $load" -${edge}_from $port -path_delay max
            report_arc $arc_file "$name hold $edge $load" -${edge}_from $port -path_delay min
        }
    }
    foreach output $outputs {
        lassign $output port name capacitance kinds
        foreach {kind through} $kinds {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    report_arc $arc_file "$name $kind $edge $load $delay" {*}$through \
                        -${edge}_to $port -path_delay $delay
                }
            }
        }
    }
}
report_ports $arc_file [concat $arc_ports $reference_ports] $outputs report

# Remove the derates before the arcs are taken, as write_timing_model does for its own arcs.
# The loads are changed as well, so nothing may be timed in this session after this step.
unset_timing_derate
report_ports $arc_file [concat $arc_ports $reference_ports] $outputs constraint

# Take each output at every load of the writer's index. The index counts the model pin's own
# capacitance, so that much less is set as the load.
foreach load $loads {
    foreach output $outputs {
        lassign $output port name capacitance
        set_load [expr {$load - $capacitance}] $port
    }
    report_ports $arc_file {} $outputs $load
}
puts "handoff: reported the interface paths of [llength $arc_ports] ports at [llength $loads] loads"

# add the arcs to the model and compare them with the paths
if {[catch {exec python3 scripts/handoff_arcs.py $lib_file $arc_file $report $sdc_file 2>@1} output]} {
    puts $output
    fail handoff "interface arcs not added to $lib_file"
}
puts $output
