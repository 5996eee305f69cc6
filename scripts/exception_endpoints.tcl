# GRANULITE-TCR exception endpoints

source flow/common.tcl
source flow/one_corner.tcl
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
if {![info exists ::env(CHECK_DB)] && ![file exists $database]} {
    set database $flow_dir/scan_chains.odb
}

# read the database
read_views
if {![file readable $database] || [catch {read_db $database} message]} {
    fail exceptions "cannot read $database"
}
read_one_corner slow
puts "exceptions: $mode, $sdc_file on $database"

# Record the path exceptions and leave them out of the timer, because a false path's own
# paths are no longer searched once it is set. Each one is then counted alone, on the mode's
# clocks, delays, case analysis and disabled arcs.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set held_commands {set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}
foreach command [concat $path_commands $held_commands] {
    rename ::$command ::real_$command
    proc ::$command {args} [format {
        lappend ::exceptions [list %1$s $::sdc_line $args]
        if {"%1$s" ni $::path_commands} { real_%1$s {*}$args }
    } $command]
}

# Read the SDC one command at a time, so that a name that matches nothing is traced to its line.
# Its variables go to a namespace of their own, away from this script's.
if {![file readable $sdc_file]} {
    fail exceptions "cannot read $sdc_file"
}
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set command ""
set line_number 0
set unmatched 0
foreach line $lines {
    incr line_number
    if {$command eq ""} {
        set sdc_line $line_number
    }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\$} $line]} continue
    sta::redirect_string_begin
    set failed [catch {namespace eval ::sdc $command} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        fail exceptions "$sdc_file:$sdc_line: $message"
    }
    if {[regexp {not found|matched no|no match} $output]} {
        puts "exceptions: FAIL $sdc_file:$sdc_line names an object that does not exist"
        incr unmatched
    }
    set command ""
}
if {$command ne ""} {
    fail exceptions "$sdc_file ends inside a command at line $sdc_line"
}
if {$unmatched} {
    fail exceptions "$sdc_file names $unmatched objects that do not exist"
}
puts "exceptions: read $sdc_file, [llength $exceptions] exceptions"

# Split a path exception into the search options, the sides it covers and a one-line text.
proc path_search {command arguments} {
    set search {}
    set setup 0
    set hold 0
    set text $command
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            set objects [lindex $arguments [incr index]]
            lappend search $word $objects
            append text " $word {[join [lmap object $objects { get_full_name $object }]]}"
        } elseif {$word eq "-setup"} {
            set setup 1
            append text " $word"
        } elseif {$word eq "-hold"} {
            set hold 1
            append text " $word"
        } elseif {$word eq "-comment"} {
            incr index
        } else {
            append text " $word"
        }
        incr index
    }
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { set sides [expr {$hold ? "min" : "max"}] }
        default {
            set sides {}
            if {$setup || !$hold} { lappend sides max }
            if {$hold || !$setup} { lappend sides min }
        }
    }
    return [list $search $sides $text]
}

# List the pins that a disabled arc or a constant reaches through the timing graph.
proc held_sources {command arguments} {
    set to ""
    set sources {}
    set text $command
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {$word in {-from -to}} {
            set pin_name [lindex $arguments [incr index]]
            append text " $word $pin_name"
            if {$word eq "-to"} { set to $pin_name }
        } elseif {![string match -* $word]} {
            foreach object $word {
                if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
                    append text " [get_full_name $object]"
                    switch $type {
                        Instance {
                            if {$to ne ""} {
                                lappend sources {*}[get_pins [get_full_name $object]/$to]
                            } else {
                                foreach pin [get_pins [get_full_name $object]/*] {
                                    if {[sta::pin_direction $pin] in {output tristate bidirect}} { lappend sources $pin }
                                }
                            }
                        }
                        Pin - Port { lappend sources $object }
                        default { fail exceptions "$command on a $type is not counted" }
                    }
                } else {
                    append text " $object"
                }
            }
        }
        incr index
    }
    return [list $sources $text]
}

# count the endpoints of each exception
# Silence the warning that two clocks share no period, because with the crossing bounds held
# back the timer meets every pair of asynchronous clocks again.
suppress_message STA 1010
set listing ""
if {[info exists ::env(ENDPOINT_LIST)]} {
    set listing [open $::env(ENDPOINT_LIST) w]
}
set reached {}
set total 0
set empty 0
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in $path_commands} {
        lassign [path_search $command $arguments] search sides text
        set ends {}
        foreach side $sides {
            foreach path_end [find_timing_paths {*}$search -path_delay $side -unconstrained \
                    -group_path_count 100000000 -endpoint_path_count 1] {
                dict set ends [get_full_name [$path_end pin]] 1
            }
        }
        set ends [dict keys $ends]
    } elseif {$command eq "set_clock_groups"} {
        fail exceptions "$sdc_file:$line: set_clock_groups is not counted"
    } else {
        lassign [held_sources $command $arguments] sources text
        set ends {}
        if {[llength $sources]} {
            set ends [lmap pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs all] { get_full_name $pin }]
        }
    }
    set count [llength $ends]
    incr total $count
    foreach end $ends {
        dict set reached $end 1
        if {$listing ne ""} { puts $listing "$sdc_file:$line $end" }
    }
    puts [format "exceptions: %-6s %-26s %6d  %s" $mode $sdc_file:$line $count $text]
    if {$count == 0} {
        puts "exceptions: FAIL $sdc_file:$line reaches no endpoint"
        incr empty
    }
}

# summary
if {$listing ne ""} { close $listing }
puts "exceptions: $mode, [llength $exceptions] exceptions reach $total endpoints, [dict size $reached] distinct"
if {$empty} {
    fail exceptions "$empty of [llength $exceptions] exceptions in $sdc_file reach no endpoint"
}
puts "exceptions: $mode PASS"
