# CI check of a placed level in one mode; every finding is listed and fails the run

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set findings {}

# Constraints
# The timer only warns of a name that matches nothing, so the messages of reading are kept and any
# warning or error among them counts.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        lappend findings "constraints: $line"
    }
}
if {![check_setup -verbose]} {
    lappend findings "constraints: check_setup finds unconstrained endpoints, ports without delays or unclocked registers"
}

# Standard cells
if {[catch {check_placement -verbose} message]} {
    lappend findings "placement: $message"
}

# Macros: fixed, inside the core, on the manufacturing grid, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend findings "macro $name: placement status [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend findings "macro $name: off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend findings "macro $name: orientation [$macro getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend findings "macro $name: overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on a net, every supply net in one piece with the grid
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend findings "supply: [$inst getName]/[[$pin getMTerm] getName] is on no net"
        }
    }
}
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supplies
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend findings "supply: [$net getName]: $message"
        }
    }
}
if {!$supplies} {
    lappend findings "supply: the layout has no supply net"
}

puts "Checked [llength [$block getInsts]] instances, [llength $macros] macros and $supplies supply nets with [file tail $::env(SDC_FILE)]"
foreach finding $findings {
    puts "FINDING $finding"
}
if {[llength $findings]} {
    puts "[llength $findings] findings"
    exit 1
}
puts "No findings"
