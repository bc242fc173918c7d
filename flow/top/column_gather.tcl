# Cells outside the column

set block [ord::get_db_block]

# Find the column from its rows
set left {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}

# Pull outside cells onto the column
# Each cell outside the column goes to the nearest point of its edge. The resizer puts
# repeaters for the long slice nets over the slices, where there are no rows, and
# legalization would otherwise search hundreds of microns for each of them.
set moved 0
set farthest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, $left), $right - [$master getWidth])}]
    set new_y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
    if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        set farthest [expr {max($farthest, abs($new_x - $x), abs($new_y - $y))}]
        incr moved
    }
}
puts [format "Moved %d cells from outside the column onto its edge, the farthest by %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
