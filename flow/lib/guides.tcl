# ============================================================================
# guides.tcl
# Congested global-route guides
# ============================================================================

# An incremental global route can end over capacity, and the detailed
# router stops on the guides that it marks as congested (DRT-0352). Where
# a stage leaves such congestion to the detailed router, the marked guides
# are written again unmarked.
proc unmark_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set marked {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                    [$guide isJumper] [$guide isConnectedToTerm]]
                odb::dbGuide_destroy $guide
            }
        }
        foreach item $marked {
            lassign $item layer via box jumper term
            set guide [odb::dbGuide_create $net $layer $via $box 0]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
            incr count
        }
    }
    if {$count} {
        utl::warn FLW 23 "$count congested global-route guides left to the detailed router"
    }
}
