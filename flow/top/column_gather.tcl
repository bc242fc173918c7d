# Cells outside the column

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set regions [lmap region [geometry::row_regions] {lmap value $region {ord::microns_to_dbu $value}}]

# Return the point nearest to a cell's origin at which it lies wholly in a row region
proc nearest_in_regions {x y width height regions} {
    set best {}
    foreach region $regions {
        lassign $region left bottom right top
        set new_x [expr {min(max($x, $left), $right - $width)}]
        set new_y [expr {min(max($y, $bottom), $top - $height)}]
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $new_x $new_y $distance]
        }
    }
    return $best
}

# Return the mean location of the pins of a net, leaving out one instance
proc pin_centre {net skip} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} {
            continue
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move clock cells outside the column to the middle of what they drive
# The tree builder puts some of its buffers and dummy loads at the die's west edge, far
# from their sinks. Pulled to the nearest edge of the column they would stay on its west
# side, so each goes to the mean of its loads, or for a dummy load to the mean of its net,
# in three passes, so that a buffer follows its loads once they have moved.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[lindex [nearest_in_regions $x $y [$master getWidth] [$master getHeight] $regions] 2] == 0} {
            continue
        }
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set centre {}
        if {$output ne ""} {
            set centre [pin_centre $output $inst]
        }
        if {$centre eq "" && $input ne ""} {
            set centre [pin_centre $input $inst]
        }
        if {$centre ne ""} {
            $inst setLocation {*}$centre
        }
    }
}

# Pull outside cells into the rows
# Each cell outside the rows goes to the nearest point of the column or a notch channel.
# The resizer puts repeaters for the long slice nets over the slices, where there are no
# rows, and legalization would otherwise search hundreds of microns for each of them.
# Giving the pulled repeaters the strongest size was tried, and the column's northeast
# corner then had no room left for 196 cells.
set moved 0
set farthest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [nearest_in_regions $x $y [$master getWidth] [$master getHeight] $regions] new_x new_y distance
    if {$distance > 0} {
        $inst setLocation $new_x $new_y
        set farthest [expr {max($farthest, abs($new_x - $x), abs($new_y - $y))}]
        incr moved
    }
}
puts [format "Moved %d cells from outside the rows into them, the farthest by %.1f um" \
    $moved [ord::dbu_to_microns $farthest]]
