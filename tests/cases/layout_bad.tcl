# ----------------------------------------------------------------------
# layout_bad.tcl
# Placed design broken for the layout check
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Store macro turned with its pins east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

# Chain 3 cut after its first flop
set first [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms]
foreach iterm $first {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        set next [[$flop findITerm QN] getNet]
        foreach load [$next getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                $load disconnect
            }
        }
    }
}

# Signals allowed onto M8
set signal_layer_high M8
