# Slice abstract writer

# Write a LEF abstract of rau_slice that blocks M1 to M5 and shows only the M6 straps on M6,
# so the top can route over the slice on M6 and M7.
# pins: {name direction layer left bottom right top}, supplies: {net use layer left bottom right top},
# all in um. On a layer that carries pins, the blockage stops short of each edge with pins,
# so that every pin is reached from outside the slice.
proc write_slice_lef {file_name width height pins supplies title} {
    set lef [open $file_name w]
    puts $lef "# $title"
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO rau_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rau_slice 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

    # Write the signal pins and note, for each layer and edge, how deep they reach in and
    # the span that they cover along the edge
    set edges [dict create]
    foreach name [lsort -unique [lmap pin $pins { lindex $pin 0 }]] {
        set shapes [lsearch -all -inline -exact -index 0 $pins $name]
        lassign [lindex $shapes 0] - direction
        puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT"
        foreach shape $shapes {
            lassign $shape - - layer left bottom right top
            puts $lef "      LAYER $layer ;"
            puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
            foreach {edge touches depth low high} [list \
                west [expr {$left < 0.001}] $right $bottom $top \
                east [expr {$right > $width - 0.001}] [expr {$width - $left}] $bottom $top \
                south [expr {$bottom < 0.001}] $top $left $right \
                north [expr {$top > $height - 0.001}] [expr {$height - $bottom}] $left $right] {
                if {!$touches} {
                    continue
                }
                if {[dict exists $edges $layer $edge]} {
                    lassign [dict get $edges $layer $edge] known_depth known_low known_high
                    set depth [expr {max($depth, $known_depth)}]
                    set low [expr {min($low, $known_low)}]
                    set high [expr {max($high, $known_high)}]
                }
                dict set edges $layer $edge [list $depth $low $high]
            }
        }
        puts $lef "    END\n  END $name"
    }

    # Write the straps as the supply pins
    foreach net [lsort -unique [lmap supply $supplies { lindex $supply 0 }]] {
        set shapes [lsearch -all -inline -exact -index 0 $supplies $net]
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [lindex $shapes 0 1] ;\n    PORT"
        foreach shape $shapes {
            lassign $shape - - layer left bottom right top
            puts $lef "      LAYER $layer ;"
            puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
        }
        puts $lef "    END\n  END $net"
    }

    # Block M1 to M5, leaving open only a strip in front of the pins on each pin layer
    set clearance 0.2
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5} {
        set left 0.0
        set bottom 0.0
        set right $width
        set top $height
        set strips {}
        if {[dict exists $edges $layer]} {
            dict for {edge span} [dict get $edges $layer] {
                lassign $span depth low high
                set open [expr {$depth + $clearance}]
                set low [expr {$low - $clearance}]
                set high [expr {$high + $clearance}]
                switch $edge {
                    west {
                        set left $open
                        lappend strips [list 0 0 $open $low] [list 0 $high $open $height]
                    }
                    east {
                        set right [expr {$width - $open}]
                        lappend strips [list $right 0 $width $low] [list $right $high $width $height]
                    }
                    south {
                        set bottom $open
                        lappend strips [list 0 0 $low $open] [list $high 0 $width $open]
                    }
                    north {
                        set top [expr {$height - $open}]
                        lappend strips [list 0 $top $low $height] [list $high $top $width $height]
                    }
                }
            }
        }
        puts $lef "    LAYER $layer ;"
        foreach box [concat [list [list $left $bottom $right $top]] $strips] {
            lassign $box box_left box_bottom box_right box_top
            if {$box_right > $box_left && $box_top > $box_bottom} {
                puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box]
            }
        }
    }
    puts $lef "  END\nEND rau_slice\n\nEND LIBRARY"
    close $lef
}
