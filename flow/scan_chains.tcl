# GRANULITE-TCR scan chains

source flow/common.tcl
read_views
read_db $flow_dir/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# net on a pad's core pin
proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        fail scan_chains "pad $pad not found"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail scan_chains "$pad/$pin has no net"
    }
    return $net
}

# driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a net back through buffers to the flop that drives it.
proc driving_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $inst
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# chain ends: the display output flops
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
    set flop [driving_flop [pad_net u_pad_disp_rgb_$k c2p]]
    if {$flop eq ""} {
        fail scan_chains "disp_rgb\[$k\] is not driven by a flop"
    }
    lappend tails $flop
}

# chain heads: the SPI and flash data pads
set heads {}
for {set k 0} {$k < 4} {incr k} {
    lappend heads [pad_net u_pad_spi_io_$k p2c]
}
for {set k 0} {$k < 4} {incr k} {
    lappend heads [pad_net u_pad_flash_io_$k p2c]
}

# Start each chain on a flop that captures its head pad in operation, found through at most
# four gates from the pad. The pad to scan input path is then no longer than a functional
# path of the same domain, so it meets that domain's input budget in mode func as well.
proc capture_flop {net taken} {
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $taken $inst] < 0} {
                        return $inst
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}
set first_flops {}
for {set k 0} {$k < $chain_count} {incr k} {
    set flop [capture_flop [lindex $heads $k] [concat $tails $first_flops]]
    if {$flop eq ""} {
        fail scan_chains "no flop captures [[lindex $heads $k] getName] within four gates"
    }
    lappend first_flops $flop
    puts "scan_chains: chain $k starts on [$flop getName]"
}

# Sort the other flops by clock edge. A flop whose clock comes through an inverter captures
# on the falling edge, and those go first in chain 4 after its head, so that every later flop
# of that chain takes their value a half cycle after they capture it.
set falling {}
set rising {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $tails $inst] >= 0 || [lsearch -exact $first_flops $inst] >= 0} continue
    set clock_driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$clock_driver ne "" && [string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
        lappend falling $inst
    } else {
        set location [$inst getLocation]
        lappend rising [list $inst [lindex $location 0] [lindex $location 1]]
    }
}
set flop_count [expr {[llength $falling] + [llength $rising] + 2 * $chain_count}]
puts "scan_chains: $flop_count scan flops, [llength $falling] on the falling edge"

# distance between two instances
proc link_length {from to} {
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# chain lengths, tails included, balanced to one flop
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# Split the rising-edge flops into horizontal bands, one a chain from the south edge up, with
# chains 0 to 3 (west heads) in the south half and 4 to 7 (north heads) in the north half.
set rising [lsort -real -index 2 $rising]
set band_start 0
set order {}
for {set k 0} {$k < $chain_count} {incr k} {
    set band_length [expr {[lindex $lengths $k] - 2 - ($k == 4 ? [llength $falling] : 0)}]
    if {$band_length < 1} {
        fail scan_chains "chain $k has no room for its band"
    }
    set band [lrange $rising $band_start [expr {$band_start + $band_length - 1}]]
    incr band_start $band_length

    # Walk the band in strips of 20 um, west to east and back, to keep each link short.
    set strip_height [expr {round(20.0 * $dbu)}]
    set band_low [lindex [lindex $band 0] 2]
    set strips {}
    foreach entry $band {
        set strip [expr {([lindex $entry 2] - $band_low) / $strip_height}]
        dict lappend strips $strip $entry
    }
    # Of the four ways to walk the strips, take the one with the shortest links to the head
    # and the tail flop.
    set best_walk {}
    set best_length -1
    foreach upward {1 0} {
        foreach east_first {1 0} {
            set walk {}
            set east $east_first
            set strip_order [lsort -integer [dict keys $strips]]
            if {!$upward} {
                set strip_order [lreverse $strip_order]
            }
            foreach strip $strip_order {
                set entries [lsort -integer -index 1 [dict get $strips $strip]]
                if {!$east} {
                    set entries [lreverse $entries]
                }
                foreach entry $entries {
                    lappend walk [lindex $entry 0]
                }
                set east [expr {!$east}]
            }
            set length [expr {[link_length [lindex $first_flops $k] [lindex $walk 0]] \
                + [link_length [lindex $walk end] [lindex $tails $k]]}]
            if {$best_length < 0 || $length < $best_length} {
                set best_walk $walk
                set best_length $length
            }
        }
    }
    set walk $best_walk
    if {$k == 4} {
        set walk [concat $falling $walk]
    }
    set walk [concat [list [lindex $first_flops $k]] $walk [list [lindex $tails $k]]]
    lappend order $walk
}
if {$band_start != [llength $rising]} {
    fail scan_chains "[expr {[llength $rising] - $band_start}] flops left out of the chains"
}

# stitch
# Each scan input takes the net of the previous flop's Q, and the first takes its head pad.
set chain_file [open $flow_dir/scan_chains.txt w]
set wire_total 0.0
for {set k 0} {$k < $chain_count} {incr k} {
    set walk [lindex $order $k]
    set previous_net [lindex $heads $k]
    set previous_location ""
    set chain_wire 0.0
    foreach inst $walk {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        set location [$inst getLocation]
        if {$previous_location ne ""} {
            set chain_wire [expr {$chain_wire + (abs([lindex $location 0] - [lindex $previous_location 0])
                + abs([lindex $location 1] - [lindex $previous_location 1])) / double($dbu)}]
        }
        set previous_location $location
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            fail scan_chains "[$inst getName] has no net on Q"
        }
        puts $chain_file "$k [$inst getName]"
    }
    set wire_total [expr {$wire_total + $chain_wire}]
    puts [format "scan_chains: chain %d from %s to disp_rgb\[%d\], %d flops, %.0f um between flops" \
        $k [[lindex $heads $k] getName] $k [llength $walk] $chain_wire]
}
close $chain_file
puts [format "scan_chains: %.0f um of links in all" $wire_total]

# share tie cells
# Let one tie cell drive up to eight nearby pins, because the tie fanout repair before
# placement gave every constant pin its own cell, most of them on the reset pins of flops
# without a reset. Ties are walked in strips of 20 um like the chains, since Tcl's sort is
# stable.
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        lassign [$inst getLocation] x y
        lappend ties [list $inst [expr {$y / round(20.0 * $dbu)}] $x]
    }
    set ties [lsort -integer -index 2 $ties]
    set ties [lsort -integer -index 1 $ties]
    set before [llength $ties]
    set removed 0
    set keeper ""
    set keeper_loads 0
    foreach entry $ties {
        set inst [lindex $entry 0]
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        if {$keeper eq "" || $keeper_loads + [llength $loads] > 8} {
            set keeper $net
            set keeper_loads [llength $loads]
            continue
        }
        foreach load $loads {
            $load disconnect
            $load connect $keeper
        }
        incr keeper_loads [llength $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts "scan_chains: $tie_master cells from $before to [expr {$before - $removed}], at most eight pins each"
}

write_db $flow_dir/scan_chains.odb
puts "scan_chains: wrote $flow_dir/scan_chains.odb"
