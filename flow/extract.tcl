# GRANULITE-TCR routed timing

source flow/common.tcl
source flow/one_corner.tcl
read_views
read_db $flow_dir/$::env(EXTRACT_STAGE).odb
read_one_corner slow

# read constraints on the routed tree
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail extract "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]

# Extract in a session whose database is not written, because the extractor reorders the
# routed wires, and the router then stopped on diagonal steps in them (DRT-1010).
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The cuts get the resistances that sign-off's extraction gives them, in ohms a cut.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $rcx_rules
set spef $flow_dir/$::env(EXTRACT_STAGE).spef
write_spef $spef

# Scale the capacitance by 1.12 for the slow corner and by 0.88 for the fast one (written as
# STAGE_fast.spef, which the ECO's fast-corner round reads), as sign-off does.
set fast_spef $flow_dir/$::env(EXTRACT_STAGE)_fast.spef
exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 0.88 PF/} $spef > $fast_spef
exec sed -i {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} $spef
foreach {file unit} [list $spef 1.12 $fast_spef 0.88] {
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $file}]} {
        fail extract "$file has no capacitance unit line of 1 PF to scale"
    }
}
read_spef $spef
puts "extract: wrote $spef"

# report
report_corner extract "$::env(EXTRACT_STAGE), extracted" slow
write_corner_reports $::env(EXTRACT_STAGE)_extracted slow
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $flow_dir/$::env(EXTRACT_STAGE)_extracted_electrical.rpt
