# ============================================================================
# clock_branch.tcl
# Clock branch of a flop, from its clock net
# ============================================================================

# A flop's clock net is traced up through load-enable gates and buffers to
# the first branch gate or domain mux, which names its branch.
proc clock_branch {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set name [string map {\\/ /} [$inst getName]]
        foreach {pattern branch} $::scan_branch_roots {
            if {[string match $pattern $name]} {
                return $branch
            }
        }
        set input NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} {
                set input [$term getNet]
            }
        }
        if {$input eq "NULL"} {
            error "clock trace stops at $name"
        }
        set net $input
    }
    error "clock trace from [$net getName] is too deep"
}
