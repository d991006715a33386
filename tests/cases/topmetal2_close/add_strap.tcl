# Bad input for the floorplan check: the placed top with a ground strap 3 um beside a supply strap

source $::env(FLOW_DIR)/common.tcl
read_physical_views
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > 100000} {
      set strap $box
    }
  }
}
set gap [expr {3 * [$block getDbUnitsPerMicron]}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $layer [$strap xMin] [expr {[$strap yMax] + $gap}] \
  [$strap xMax] [expr {[$strap yMax] + $gap + [$strap getDY]}] STRIPE
write_def $::env(BAD_DEF)
