# GRANULITE-TCR synthesis

yosys -import
source flow/common.tcl

# read macro and pad views as black boxes
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]
foreach lib [lrange $slow_libs 1 end] {
    read_liberty -lib $lib
}
read_liberty -lib $cell_lib

# read the RTL list
set handle [open design.json]
set design [read $handle]
close $handle
set files {}
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
foreach {- name} [regexp -all -inline {"([^"]+)"} $file_list] {
    lappend files $name
}
puts "synth: reading [llength $files] RTL files"
read_slang --top granulite_chip {*}$files

# flatten and optimise
hierarchy -check -top granulite_chip
synth -flatten -top granulite_chip
opt_clean -purge

# map flops and logic to the slow corner
dfflibmap -liberty $cell_lib
abc -liberty $cell_lib -D 9710
opt_clean -purge

# tie constants and keep flop names
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -ports -format __
rename -wire
opt_clean -purge

# reports and netlist
tee -o $flow_dir/synth_cells.rpt stat -liberty $cell_lib
check -assert
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
