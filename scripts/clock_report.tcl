# GRANULITE-TCR clock report

source flow/common.tcl
source flow/one_corner.tcl

# check inputs
foreach name {CLOCK_DB CLOCK_PARASITICS CLOCK_CORNER CLOCK_MODE CLOCK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail clock_report "$name is not set"
    }
}
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_PARASITICS)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc_files [split $::env(CLOCK_SDC) ,]
if {$corner ni {slow fast}} {
    fail clock_report "corner $corner is neither slow nor fast"
}
foreach file [concat [list $database] $sdc_files] {
    if {![file isfile $file]} {
        fail clock_report "$file does not exist"
    }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} {
    fail clock_report "$parasitics does not exist"
}

# read the design
puts "clock_report: reading $database"
read_views
read_db $database
read_one_corner $corner
if {$parasitics eq "placement"} {
    set_parasitics
    estimate_parasitics -placement
} else {
    puts "clock_report: reading $parasitics"
    read_spef $parasitics
}

# read constraints
foreach file $sdc_files {
    if {[read_checked_sdc $file] > 0} {
        fail clock_report "$file names objects that do not exist"
    }
}
set_propagated_clock [all_clocks]

# Drop the SDC's 5% derates, because sign-off's clocks check reads arrivals without them.
unset_timing_derate
sta::find_timing

# collect sinks
# Macro clock pins are found by the clocks that reach them, because the BIST clock pins of
# the memories are not register clock pins in their Liberty views.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    dict set sinks [get_full_name $pin] [list $pin $kind]
}
foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        dict set sinks [get_full_name $pin] [list $pin gate]
    } elseif {[$master isBlock]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![dict exists $sinks [get_full_name $pin]]} {
                dict set sinks [get_full_name $pin] [list $pin macro]
            }
        }
    }
}

# Take the rising edge at each sink, on which all registers, gates and memories of the kit
# clock, and subtract the time of the clock edge that started it.
proc sink_latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {[\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} continue
        set waveform [[sta::find_clock $clock] waveform]
        set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {[dict exists $found $clock]} {
            set latency [expr {max([dict get $found $clock], $latency)}]
        }
        dict set found $clock $latency
    }
    $paths finish
    return $found
}

set per_clock {}
dict for {name entry} $sinks {
    lassign $entry pin kind
    dict for {clock latency} [sink_latencies $pin] {
        dict lappend per_clock $clock [list $name $kind $latency [get_property $pin slew_max_rise]]
    }
}

# report each clock
puts ""
puts "clock_report: mode $mode, corner $corner, [file tail $database], parasitics from [file tail $parasitics]"
puts "Insertion delay from the clock's source port to the active edge of each sink, late arrivals without"
puts "derates. Skew is the latest minus the earliest sink. Mean and from mean count registers alone, as"
puts "sign-off's port skew does, and from mean is the largest distance of a register from their mean."
puts ""
puts [format "%-10s %6s %6s %5s %6s %9s %9s %9s %9s %9s %9s" clock sinks regs gates macros \
    "min ns" "max ns" "skew ns" "mean ns" "from mean" "slew ps"]
set empty {}
set details {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $per_clock $clock_name]} {
        set forwarded 0
        foreach source [$clock sources] {
            if {[$source is_top_level_port] && [get_property $source direction] eq "output"} { set forwarded 1 }
        }
        if {$forwarded} {
            puts [format "%-10s forwarded on an output port, no sinks" $clock_name]
        } else {
            puts [format "%-10s no sinks" $clock_name]
            lappend empty $clock_name
        }
        continue
    }
    set entries [dict get $per_clock $clock_name]
    set counts [dict create register 0 gate 0 macro 0]
    set sum 0.0
    set registers {}
    set slew 0.0
    set slew_sink ""
    foreach entry $entries {
        lassign $entry name kind latency pin_slew
        dict incr counts $kind
        if {$kind eq "register"} {
            set sum [expr {$sum + $latency}]
            lappend registers $latency
        }
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_sink "$kind $name"
        }
    }
    set by_late [lsort -real -index 2 $entries]
    set earliest [lindex $by_late 0 2]
    set latest [lindex $by_late end 2]
    set mean 0.0
    set apart 0.0
    if {[llength $registers] > 0} {
        set mean [expr {$sum / [llength $registers]}]
        set apart [expr {max([tcl::mathfunc::max {*}$registers] - $mean, $mean - [tcl::mathfunc::min {*}$registers])}]
    }
    puts [format "%-10s %6d %6d %5d %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.0f" $clock_name \
        [llength $entries] [dict get $counts register] [dict get $counts gate] [dict get $counts macro] \
        $earliest $latest [expr {$latest - $earliest}] $mean $apart [expr {$slew * 1000.0}]]
    lappend details $clock_name [lrange $by_late 0 2] [lreverse [lrange $by_late end-2 end]] \
        [format "%.0f ps at %s" [expr {$slew * 1000.0}] $slew_sink]
}

# list the extreme sinks
foreach {clock_name first last worst_slew} $details {
    puts ""
    puts "$clock_name, latest sinks:"
    foreach entry $last {
        lassign $entry name kind latency pin_slew
        puts [format "  %8.3f ns  %-8s %s" $latency $kind $name]
    }
    puts "$clock_name, earliest sinks:"
    foreach entry $first {
        lassign $entry name kind latency pin_slew
        puts [format "  %8.3f ns  %-8s %s" $latency $kind $name]
    }
    puts "$clock_name, largest slew $worst_slew"
}
puts ""

if {[llength $empty] > 0} {
    fail clock_report "no sinks in mode $mode for [join $empty {, }]"
}
puts "clock_report: mode $mode done"
