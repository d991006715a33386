# Scan flops and power grid of either level

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan

source $flow_dir/scan_swap.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Drop budget
# Each level gets 1.5% of 1.2 V, 18 mV on each rail, since the drops of the two levels add.
# A placed partition draws about 47 mW at an input activity of 0.2. The grid allows 60 mW with its clock
# tree, 50 mA over 1.5 mm2 (34 nA/um2). A Metal1 rail (0.44 um, 0.31 ohm/um) then carries 130 nA/um
# between TopMetal1 straps p apart, and drops 130e-9 * 0.31 * p^2 / 8 at mid-span: 0.03 mV at
# p = 75.6 um. A TopMetal1 strap fed every 100 um by the top's TopMetal2 drops under 0.02 mV more.
# So the drop sets no pitch in the partition. Its straps are as dense as the top's TopMetal2 needs
# to land on them anywhere, and 4 um wide, for 60 mA each against a share of 2 mA.
# The whole block draws 300 mW with 60 mW for the top's cells and SRAMs, 250 mA over 11 mm2
# (23 nA/um2). Fed only at the east and west edges, a TopMetal2 strap (0.0145 ohm/sq) of width w
# every p um drops J * Rs * W^2 * p / (8 w) at the middle of the W = 4 mm outline, 0.69 mV times
# p / w: 6.9 mV at 10 um every 100 um. Each strap carries 9 mA against the 160 mA its width allows.
# TopMetal2 lines over 5 um wide need 5 um of space where they run side by side for 50 um (TM2.bR),
# and the VDD and VSS straps of a pitch stand 40 um apart.

# Standard cell grid
# The partition's TopMetal1 straps are its supply pins, and the top drops onto them from TopMetal2.
# At the top, TopMetal1 is cut where a partition covers it, and TopMetal2 runs over the whole outline.
if {$design eq "vpt_part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch \
    -offset $grid_tm1_offset -extend_to_boundary
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch \
    -offset $grid_tm1_offset
  add_pdn_stripe -grid core -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch \
    -offset $grid_tm2_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid_sram_m5_width -pitch $grid_sram_m5_pitch \
  -offset [expr {$grid_sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid
# The partitions' TopMetal1 supply pins take vias from the TopMetal2 straps that cross them.
if {$design eq "vpt_top"} {
  define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen
save_stage 2_pdn
