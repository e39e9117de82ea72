# ------------------------------------------------------------------
# faults.tcl    planted faults for the landing checks
# ------------------------------------------------------------------

# SRAM on top of its neighbour
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set first  [lindex $srams 0]
set second [lindex $srams 1]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]

# One cell off its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                break
            }
        }
        break
    }
}
