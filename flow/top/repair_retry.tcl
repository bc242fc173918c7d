# Timing repair that goes on past a failed buffer insertion
#
# In a tree stage on placeholder slice views (four threads, the flow of commit 1e92a16) the
# hold repair stopped the stage with RSZ-3009, "insert_buffer failed on drvr_pin
# 'u_slice4/dn_credit[1]'", right after RSZ-3015, "insertBufferBeforeLoads: no loads
# specified", 2,680 iterations in. The resizer then has made no change for that pin.
#
# The wrapper copies the resizer's messages into a string while they are printed. On that error
# it marks the net of the named driver pin dont_touch, so that the repair leaves it, and runs
# the repair again, at most REPAIR_RETRIES times (10). Each net so marked is printed, and its
# mark is lifted once the repair has ended, so that later repairs may work on it. Any other
# error stops the stage as before.
if {[info commands ::repair_timing_alone] eq ""} {
    rename ::repair_timing ::repair_timing_alone
    proc ::repair_timing {args} {
        set retries [expr {[info exists ::env(REPAIR_RETRIES)] ? $::env(REPAIR_RETRIES) : 10}]
        set marked {}
        for {set attempt 0} {1} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {::repair_timing_alone {*}$args} result options]
            set messages [utl::teeStringEnd]
            if {!$failed} {
                break
            }
            if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $messages -> pin_name]
                || $attempt >= $retries} {
                foreach net $marked {
                    unset_dont_touch $net
                }
                return -options $options $result
            }
            set net [get_nets -quiet -of_objects [get_pins $pin_name]]
            if {$net eq "" || [lsearch -exact $marked $net] >= 0} {
                foreach net $marked {
                    unset_dont_touch $net
                }
                return -options $options $result
            }
            puts "Repair stopped at a failed buffer insertion on $pin_name; its net\
                [get_full_name $net] is left alone and the repair runs again"
            set_dont_touch $net
            lappend marked $net
        }
        foreach net $marked {
            unset_dont_touch $net
        }
        if {$marked ne {}} {
            puts "Repair left [llength $marked] nets alone after failed buffer insertions:\
                [join [lmap net $marked {get_full_name $net}] {, }]"
        }
        return $result
    }
}
