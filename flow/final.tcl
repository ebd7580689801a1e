source $::env(FLOW_DIR)/common.tcl

load_stage $::env(FINAL_FROM) both
set block [ord::get_db_block]

# DIODE DOMAINS
set regrouped [regroup_diodes]

# FILL CELLS
# Filler only, with no decap cells, which break Metal1 spacing beside routed pins. Fill in the link
# region takes its rail from VDD_LINK like the cells around it.
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
set link_supply [$block findNet VDD_LINK]
set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
set link_fill 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$link_box xMin] && [$box xMax] <= [$link_box xMax]
        && [$box yMin] >= [$link_box yMin] && [$box yMax] <= [$link_box yMax]} {
        set pin [$inst findITerm VDD]
        $pin disconnect
        $pin connect $link_supply
        incr link_fill
    }
}
connect_link_supply
check_placement -verbose

# METAL FILL
density_fill -rules $out/fill.json

# VIEWS
set handle [open $out/final.txt w]
puts $handle "link_fill_cells $link_fill"
puts $handle "diodes_regrouped $regrouped"
close $handle
write_db $out/$design.final.odb
write_def $out/$design.final.def
write_verilog -remove_cells [list {*}$::env(FINAL_FILL_CELLS)] $out/$design.final.v
file copy -force $build/$::env(FINAL_FROM)/$design.scandef $out/$design.scandef
