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

# Leave the antennas to the ECO stage, whose rounds give diodes to the nets over the ratio
# before each of their routes. Here a diode round and its reroute took 3,335 of route-27's
# 7,509 s, mostly in single-threaded rounds at one corner of bank 6, and still left 25 nets.
route_unwired detail_route $block $flow_dir/detail_route_drc.rpt
set antenna_nets [check_antennas -report_file $flow_dir/detail_route_antenna.rpt]
puts "detail_route: $antenna_nets nets over the antenna ratio"

global_connect
write_db $flow_dir/detail_route.odb
puts "detail_route: wrote $flow_dir/detail_route.odb"
