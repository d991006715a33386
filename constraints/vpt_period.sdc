# Functional core clock period and the link budget that follows from it, for both levels

# The 125 MHz grade, 8.00 ns, is the period that the layout is closed and signed off at. The environment
# variable CORE_PERIOD times the same layout at another grade, such as the 115 MHz grade at 8.70 ns, the
# longest period that the specification allows.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.00
}

# Every partition link has a register on both sides with only wire between, so each side gets half of the
# period after the 0.26 ns setup uncertainty, rounded down to 10 ps: 3.87 ns at 8.00 ns, 4.22 ns at 8.70 ns.
set link_budget [expr {floor(($core_period - 0.26) / 2 * 100) / 100}]
