source $::env(FLOW_DIR)/common.tcl

read_kit_corners
read_db $::env(ECO_FINAL_FROM)
set block [ord::get_db_block]

# FILL CELLS
# Gaps that the new cells left in the rows get fill cells on the supply of the region around them.
# Metal fill comes back on the routing layers only, since TopMetal1 kept its own.
set before [cell_names]
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
set added 0
set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    incr added
    set box [$inst getBBox]
    if {[$box xMin] >= [$link_box xMin] && [$box xMax] <= [$link_box xMax]} {
        set pin [$inst findITerm VDD]
        $pin disconnect
        $pin connect [$block findNet VDD_LINK]
    }
}
connect_link_supply
check_placement -verbose

# METAL FILL
density_fill -rules $::env(ECO_FILL_RULES)

# VIEWS
set handle [open $out/final.txt w]
puts $handle "fill_cells_added $added"
close $handle
write_db $out/$design.final.odb
write_def $out/$design.final.def
write_verilog -remove_cells [list {*}$::env(FINAL_FILL_CELLS)] $out/$design.final.v
file copy -force $::env(ECO_BASE_SCANDEF) $out/$design.scandef
