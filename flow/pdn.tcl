# Power grid

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the mesh whose M9 straps are the block's supply pins.
# M6 and M8 run the same way, so M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $joint_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $joint_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Dense M5, M6 and M7 straps over each SRAM. Its whole current enters through its M4 rails, and
# with M5 alone over it the drop at the SRAM was 5% at the slow corner.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width_m5 -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_stripe -grid sram -layer M6 -width $sram_strap_width_m6 -pitch $sram_strap_pitch_m6 -offset [expr {$sram_strap_pitch_m6 / 2.0}]
add_pdn_stripe -grid sram -layer M7 -width $sram_strap_width_m7 -pitch $sram_strap_pitch_m7 -offset [expr {$sram_strap_pitch_m7 / 2.0}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $joint_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
