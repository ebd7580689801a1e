# Links one netlist: the logic netlist against the kit's LEF and Liberty, the supply netlist against
# the LEF alone, since only the LEF has the supply pins
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set supply [expr {$::env(VIEW_NETLIST_KIND) eq "supply"}]
if {!$supply} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}
read_verilog $::env(VIEW_NETLIST)
link_design spfi_port
set block [ord::get_db_block]

set cells 0
set masters {}
set open_supplies 0
set instances [open $::env(VIEW_INSTANCES) w]
foreach inst [$block getInsts] {
    incr cells
    dict incr masters [[$inst getMaster] getName]
    puts $instances "[$inst getName] [[$inst getMaster] getName]"
    if {$supply} {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                incr open_supplies
                puts "OPEN_SUPPLY [$inst getName] [[$pin getMTerm] getName]"
            }
        }
    }
}
close $instances
set missing 0
if {!$supply} {
    foreach name [dict keys $masters] {
        if {[llength [get_lib_cells -quiet */$name]] == 0} {
            puts "NO_LIBERTY $name"
            incr missing
        }
    }
}
set ports {}
foreach net {VDD_CORE VDD_LINK VSS} {
    if {[$block findBTerm $net] ne "NULL"} {
        lappend ports $net
    }
}
puts "LINKED cells $cells masters [dict size $masters] without_liberty $missing open_supply_pins $open_supplies supply_ports {$ports}"
