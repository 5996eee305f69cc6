# Tile decoder equivalence

# The revised module registers the bypass condition a cycle early, from the next state. That
# register has no partner in the frozen module, and eqy's partitions start every unpaired
# register from any value, so the check uses Yosys's equivalence cells instead. Each one is
# proved with the matched signals of the cycle before taken as equal, which carries the early
# register from the next state. Both sides start from equal reset values, which the tool does
# not prove. Both sides read the line decoder of rtl/, whose own check
# compares it to its frozen version.

# read the frozen module
read_slang --top tile_decoder granulite_pkg.sv line_decoder.sv reference.sv
prep -top tile_decoder
memory_map
opt_clean
async2sync
rename tile_decoder gold
design -stash gold

# read the revised module
read_slang --top tile_decoder granulite_pkg.sv line_decoder.sv revised.sv
prep -top tile_decoder
memory_map
opt_clean
async2sync
rename tile_decoder gate
design -stash gate

# pair the signals by name and prove every pair
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
