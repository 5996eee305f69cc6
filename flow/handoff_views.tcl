# GRANULITE-TCR hand-off views

source flow/common.tcl
source flow/handoff_corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
read_views
read_db $flow_dir/final.odb

# write the netlists
write_verilog $handoff_dir/granulite_chip.v
write_verilog -include_pwr_gnd $handoff_dir/granulite_chip_pg.v
puts "handoff: wrote the netlists with and without supply pins"

# write the abstract
write_abstract_lef $handoff_dir/granulite_chip.lef
puts "handoff: wrote the LEF abstract"

# Extract after the other views, because the extractor reorders the routed wires in the
# database that they are written from.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
file mkdir $handoff_dir/spef
set nominal $handoff_dir/spef/nominal.spef
write_spef $nominal

# Scale the capacitance unit for each corner, because the kit gives one rule set for all.
dict for {corner settings} $handoff_corners {
    set scale [dict get $settings scale]
    set spef $handoff_dir/spef/granulite_chip_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
        fail handoff "$spef has no capacitance unit of $scale PF"
    }
    puts "handoff: wrote $spef, capacitance scaled by $scale"
}
file delete $nominal
