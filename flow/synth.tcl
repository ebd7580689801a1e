yosys -import
package require json

set top spfi_port
set out $::env(STAGE_DIR)
set rtl_files [lsort [glob $::env(RTL_PATH)/*.v]]
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# LIBERTY
foreach lib $::env(SLOW_LIBS) {
    read_liberty -lib $lib
}

# RTL
read_verilog -sv {*}$rtl_files
chparam -set NUM_VC $::env(SYNTH_NUM_VC) $top
hierarchy -check -top $top

# Clamps, clock gates and every other kit cell that the RTL instantiates stay as written
setattr -set keep 1 t:sg13g2_*

# The link domain and the clamp array are mapped apart from the rest, so no logic moves across the
# domain boundary and every cell of theirs keeps its instance prefix for the floorplan's regions
foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 *$module*
}

# GENERIC SYNTHESIS
# FSM recoding stays off, so state registers keep the RTL's encoding and names; the pass also crashed
# Yosys at NUM_VC 4. Adders get Kogge-Stone carry trees: with the default chains the 32-bit packet
# counters missed by 0.4 ns after placement.
synth -flatten -nofsm -top $top -run :fine
opt -full
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v

# Registers take the name of the signal that they drive, so later stages and proofs find them
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# MAPPING
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load [expr {$::env(SYNTH_ABC_LOAD_FF) / 1000.0}]"
close $handle
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(SYNTH_CLOCK_PS) -script $::env(FLOW_DIR)/abc.script

# Mapped cells get public names before flattening, so they too carry their instance path
yosys rename -enumerate t:*
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# CHECKS
tee -o $out/check.txt check -mapped
check -assert -mapped

# CELL COUNT
tee -q -o $out/stat.json stat -json -liberty $cell_lib
tee -o $out/stat.txt stat -liberty $cell_lib

set stat [json::json2dict [read [open $out/stat.json]]]
set cells [dict get [dict get $stat modules] "\\$top" num_cells_by_type]
set counts {total 0 buffers 0 ties 0 flops 0 macros 0}
foreach {type count} $cells {
    dict incr counts total $count
    if {[string match sg13g2_buf_* $type] || [string match sg13g2_dlygate* $type]} {
        dict incr counts buffers $count
    } elseif {[string match sg13g2_tie* $type]} {
        dict incr counts ties $count
    } elseif {[string match RM_IHPSG13_* $type]} {
        dict incr counts macros $count
    }
    if {[regexp {^sg13g2_s?df} $type]} {
        dict incr counts flops $count
    }
}
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set handle [open $out/cells.txt w]
puts $handle "num_vc $::env(SYNTH_NUM_VC)"
foreach key {total buffers ties macros logic flops} {
    puts $handle [format "%-8s %d" $key [dict get $counts $key]]
}
close $handle

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out/$top.synth.v
