# Trial reading: the cells in a box of the top and the slice link that each repeater carries
# (runs/top-27-present.rst, Overflow trials). Each cell in the box is followed back through
# its input nets, up to eight cells, to a link buffer (linkbuf_N_up or _dn), a slice or a
# port, and the cells are counted by name pattern, master and origin. Run with
#   HOT_ODB=build/flow_top/results/asap7/rau_top/base/5_1_grt.odb HOT_BOX="195 225 279 305" \
#     openroad -exit -no_init scripts/trials/top_hot_spot_cells.tcl
read_db $::env(HOT_ODB)
lassign $::env(HOT_BOX) box_x0 box_x1 box_y0 box_y1
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < $box_x0 || $x >= $box_x1 || $y < $box_y0 || $y >= $box_y1} {
        continue
    }
    set cell $inst
    set origin "none found"
    for {set step 0} {$step < 8} {incr step} {
        if {[regexp {^linkbuf_([0-9]+)_(up|dn)} [$cell getName] -> slice direction]} {
            set origin "link buffer of slice $slice ($direction)"
            break
        }
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            break
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set origin port
            break
        }
        if {[[$driver getMaster] isBlock]} {
            set origin "slice [$driver getName]"
            break
        }
        set cell $driver
    }
    regsub -all {[0-9]+} [$inst getName] N pattern
    dict incr counts "$pattern [$master getName], $origin"
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "$count $key"
}
