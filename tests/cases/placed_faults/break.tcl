# Bad input for the check of the placed partition: the second context SRAM on top of the first,
# and one cell cut from its supplies

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
    }
}
set names [lsort $names]
set first [$block findInst [lindex $names 0]]
set second [$block findInst [lindex $names 1]]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$second setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] eq "POWER"} {
                $pin disconnect
            }
        }
        puts "cut the supply of [$inst getName]"
        break
    }
}

write_db $::env(BAD_DATABASE)
