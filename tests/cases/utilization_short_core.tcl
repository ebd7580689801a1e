read_db $::env(ODB)
set block [ord::get_db_block]

# The rows of the north tenth of the core are removed, so the same cells and macros stand on a core
# one tenth smaller, as after a floorplan sized for the wrong utilization
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax]] x0 y0 x1
set cut [expr {int([$core yMax] - [$core dy] / 10)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed == 0} {
    error "no rows removed"
}
$block setCoreArea [odb::new_Rect $x0 $y0 $x1 $cut]
puts "removed $removed rows above y [expr {$cut / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(BAD_ODB)
