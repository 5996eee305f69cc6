# GRANULITE-TCR synthesis

yosys -import
source flow/common.tcl
file mkdir $flow_dir

# read cell, pad and macro views as black boxes
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# read the RTL list
set design_file [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "design.json"}]
set files [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join("-I" + path for path in design.get("inc", [])))
} $design_file]
lassign [split $files "\n"] file_list include_list
puts "synth: reading [llength $file_list] RTL files from $design_file"
read_slang --top granulite_chip --keep-hierarchy {*}$include_list {*}$file_list
hierarchy -check -top granulite_chip

# Keep the supply pads, because they drive and read no net and would be swept as unused.
setattr -set keep 1 {t:sg13g2_IOPad*}

# Optimise each module on its own and flatten only after mapping. ABC on the flat chip ran
# for more than half an hour, while module by module it takes minutes.
# These are the steps of Yosys's synth command with three changes, so that every register of
# the RTL keeps its name and its bits in the netlist: no state machine is encoded again, the
# optimiser merges no two registers (-keepdc, since no register has an initial value), and
# register arrays become one register per word and bit right after the arithmetic is
# extracted. With synth's own steps the tile store's per-bank address, write and enable
# copies became one register for all eight banks, state machines took new codes, and the
# line codec's word arrays were joined into wider words, which left 536 registers of the RTL
# without a partner in the netlist (run route-15).
yosys proc -norom
yosys check
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc
yosys opt -keepdc
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc
yosys memory_collect
yosys memory_map
yosys opt_clean
yosys opt -fast -full -keepdc
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check
opt_clean -purge

# Name the flops after their registers while each module still has its own wires. Named only
# after flattening, a register that feeds a submodule input took the port's name (read_valid_q[1]
# became u_line_encoder/word_valid_reg), and a set flop, which dfflegalize inverts, kept a number
# (read_line_q[4]). Flops that drive an output port are left to the renaming after flattening,
# which names them after the parent's net, as the crossing entries do.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*LATCH*} {%u} {t:$_SR_*} {%u} {o:*} {%ci1} {%d}

# Gate the clocks of registers that share an enable, because the kit has no enable flop and
# each enabled bit would otherwise take a multiplexer. The gates' test enables are tied low
# here and joined to scan_en at the floorplan.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
opt_clean

# Map every flop onto the reset flops of the kit, because it has no flop without a reset pin.
# A flop without a reset gets its reset tied inactive, a set flop gets inverters around a reset flop.
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_PN0_} 01
set flop_dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp* sg13g2_dlhr_1 sg13g2_dllr*} {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt_clean

# check flop mapping
select -assert-none {t:$_*DFF* t:$_*LATCH* t:$_SR_*}

# map logic at the slow corner
set logic_dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_ebufn* sg13g2_einvn* sg13g2_IOPad*} {
    lappend logic_dont_use -dont_use $cell
}
# Map with a short script, because the default delay script of ABC ran for more than two hours
# on the line encoder alone without finishing.
set abc_script {+strash;dc2;&get,-n;&nf,-D,9710;&put;buffer;upsize,-D,9710;dnsize,-D,9710}
abc -liberty $cell_lib -D 9710 -script $abc_script {*}$logic_dont_use
opt_clean -purge

# report cells by module
tee -q -o $flow_dir/synth_modules.rpt stat -liberty $cell_lib

# Join flattened names with / so that the SDC and the placement scripts name leaf pins as
# u_core/u_clock_reset/... in the same way as in a hierarchical netlist.
flatten -separator /
opt_clean -purge

# tie constants
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# name flops after their registers
yosys rename -wire -suffix _reg t:sg13g2_dfr* t:sg13g2_sdf* t:sg13g2_dl*

# reports and netlist
tee -o $flow_dir/synth_cells.rpt stat -liberty $cell_lib
check -assert
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
