# GRANULITE-TCR detailed routing

source flow/common.tcl
source flow/checks.tcl
read_views
set detail_from [expr {[info exists ::env(DETAIL_FROM)] ? $::env(DETAIL_FROM) : "global_route"}]
read_db $flow_dir/$detail_from.odb
set block [ord::get_db_block]

# Fill the rows before routing, because fill cells placed afterwards can land on wires.
# No decap cells go in, since the grid has the macros' and the rails' own capacitance.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# route
set start [clock seconds]
# Stop after ten rounds of repair, because on a congested first pass the later rounds
# clear few violations for their run time.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $flow_dir/detail_route_drc.rpt -save_guide_updates \
    -droute_end_iter 10 -verbose 1
puts "detail_route: took [expr {[clock seconds] - $start}] s"

puts "detail_route: [count_violations $flow_dir/detail_route_drc.rpt] violations left"

# Repair the antennas that routing left, a diode beside each gate on a net over the ratio,
# placed in the free rows, and route the changed nets again, once. On route-21's routed
# database one round took 216 nets to 12 in 26 minutes on three threads.
set antenna_nets [check_antennas -report_file $flow_dir/detail_route_antenna_first.rpt]
puts "detail_route: $antenna_nets nets over the antenna ratio after routing"
set round 0
while {$antenna_nets > 0 && $round < 1} {
    incr round
    set start [clock seconds]
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    # Twenty rounds here, since in route-25 this route still cleared violations at its tenth
    # round (105, 53, 53, 48), all of them at one corner of bank 6's macro, at one to three
    # minutes a round.
    detailed_route -output_drc $flow_dir/detail_route_drc.rpt -save_guide_updates \
        -droute_end_iter 20 -verbose 1
    set antenna_nets [check_antennas -report_file $flow_dir/detail_route_antenna.rpt]
    puts "detail_route: antenna round $round took [expr {[clock seconds] - $start}] s, $antenna_nets nets left, [count_violations $flow_dir/detail_route_drc.rpt] violations"
}
route_unwired detail_route $block $flow_dir/detail_route_drc.rpt
set antenna_nets [check_antennas -report_file $flow_dir/detail_route_antenna.rpt]
puts "detail_route: $antenna_nets nets over the antenna ratio"

global_connect
write_db $flow_dir/detail_route.odb
puts "detail_route: wrote $flow_dir/detail_route.odb"
