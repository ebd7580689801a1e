source $::env(FLOW_DIR)/common.tcl

# The touched nets' routes from the scratch session go into the patched database as they were laid
read_kit
read_db $::env(ECO_PATCHED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc eco_wire {name paths replace} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name is missing"
    }
    if {$replace && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ::replaced
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name is already routed"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        $encoder newPath [$::tech findLayer [lindex $path 0]] ROUTED
        foreach item [lrange $path 1 end] {
            switch [lindex $item 0] {
                point {
                    $encoder addPoint [lindex $item 1] [lindex $item 2]
                }
                via {
                    set via [$::tech findVia [lindex $item 1]]
                    if {$via eq "NULL"} {
                        error "net $name: via [lindex $item 1] is not a technology via"
                    }
                    $encoder addTechVia $via
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 4]
                }
            }
        }
    }
    $encoder end
    incr ::spliced
}

set spliced 0
set replaced 0
source $::env(ECO_WIRES)
puts "nets spliced $spliced, of which $replaced replace a wire over a new cell"

# ANTENNAS
# A diode would need a new route, so an antenna fault on a laid net stops the ECO here
set handle [open $out/splice.txt w]
puts $handle "nets_spliced $spliced"
puts $handle "nets_replaced $replaced"
if {[check_antennas -report_file $out/antennas.rpt]} {
    puts $handle "antenna faults found"
    close $handle
    error "antenna faults on the ECO's nets, see $out/antennas.rpt"
}
puts $handle "antenna faults none"
close $handle
write_db $out/$design.$::env(ECO_TAG).odb
