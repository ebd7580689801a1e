read_db $::env(ODB)
set block [ord::get_db_block]

# The floorplan check's target and tolerance
set target 0.52
set tolerance 0.01

proc um2 {dbu2} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($dbu2) / $scale / $scale}]
}

# CELL AREA
# Fill and decap (LEF class CORE SPACER) and taps stay out. Every other cell counts: logic, flops, clock
# and repair buffers, hold delay cells, ties and antenna diodes, with the macros.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set left_out {}
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr left_out [$master getType]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]

    # Share of the clock tree, delay cells and diodes, which all come after placement
    set kind other
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind diodes
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        set kind delay
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + $area : $area}]
}

# CORE AREA
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$core dy] / double([$block getDbUnitsPerMicron])}] $core_area]
puts [format "%d standard cells %.0f um2, %d macros %.0f um2, left out: %s" $cells $cell_area $macros $macro_area \
    [expr {[dict size $left_out] ? $left_out : "none"}]]
puts [join [lmap kind {clock delay diodes other} {
    format "%s %.0f um2" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0.0}]
}] ", "]
# The core was sized for 52% counted after placement with scan flops. The clock tree, hold delay cells
# and antenna diodes come later, so they are left out of the judged figure and shown beside it.
set later 0.0
foreach kind {clock delay diodes} {
    if {[dict exists $kinds $kind]} {
        set later [expr {$later + [dict get $kinds $kind]}]
    }
}
set placed [expr {($cell_area - $later + $macro_area) / $core_area}]
set figure [format "%.2f%% without the tree, delay cells and diodes (target %.0f%%, window %.0f%% to %.0f%%), %.2f%% with them" \
    [expr {100 * $placed}] [expr {100 * $target}] [expr {100 * ($target - $tolerance)}] [expr {100 * ($target + $tolerance)}] \
    [expr {100 * $utilization}]]
if {$macros != 12 || abs($placed - $target) > $tolerance} {
    puts "FAIL utilization $figure, $macros macros"
    exit 1
}
puts "PASS utilization $figure"
