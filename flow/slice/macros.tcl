# Slice SRAM column

set block [ord::get_db_block]
set core [$block getCoreArea]
set column_x [ord::dbu_to_microns [$core xMin]]
set column_y [ord::dbu_to_microns [$core yMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the SRAMs by master
set operand_stores {}
set line_buffers {}
set wait_lists {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x28"} {
        lappend wait_lists $name
    } elseif {$master eq "fakeram7_64x256" && [string match -nocase *operand* $name]} {
        lappend operand_stores $name
    } elseif {$master eq "fakeram7_64x256"} {
        lappend line_buffers $name
    }
}
if {[llength $operand_stores] != 1 || [llength $line_buffers] != 2 || [llength $wait_lists] != 1} {
    error "expected one operand store, two line buffers and one wait list, found\
        [llength $operand_stores], [llength $line_buffers] and [llength $wait_lists]"
}

# Stack them on the west edge, pins facing east.
# The line buffers sit lowest, beside the link pins, and the wait list sits on top of the
# operand store, next to the pending table. The gap between SRAMs is two row halos, so
# no row is left between them.
set y $column_y
set order [concat [lsort $line_buffers] $operand_stores $wait_lists]
foreach name $order {
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $column_x $y] -orientation MY -exact
    $inst setPlacementStatus LOCKED
    puts [format "Placed %s (%s) at %.3f %.3f MY" $name [[$inst getMaster] getName] $column_x $y]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {ceil(($y + $height + 2 * $halo_y - $column_y) / $row_height - 1e-6) * $row_height + $column_y}]
}

# Keep ordinary cells out of a strip in front of each pin edge.
# The strip is a soft blockage, so that the global placer leaves it to the SRAM hold
# buffers, which legalization can still put there.
set hold_width $::env(HOLD_KEEPOUT_WIDTH)
foreach name $order {
    set box [[$block findInst $name] getBBox]
    set x_low [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
    set x_high [expr {$x_low + [ord::microns_to_dbu $hold_width]}]
    set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
    $blockage setSoft
    puts [format "Hold buffer keep-out %.3f um wide beside %s" $hold_width $name]
}
