# Placement regions

# Keep the AHB-Lite slave's registers against the east edge beside its pins
set fabric_region [odb::dbRegion_create $block fabric_slave]
$fabric_region setRegionType INCLUSIVE
set region_left [expr {round(($core_right - $fabric_region_width) * $dbu)}]
set region_bottom [expr {round($fabric_start * $dbu)}]
set region_top [expr {round($hclk_position * $dbu)}]
odb::dbBox_create $fabric_region $region_left $region_bottom [expr {round($core_right * $dbu)}] $region_top
set fabric_group [odb::dbGroup_create $fabric_region fabric_slave]
set member_count 0
foreach inst [$block getInsts] {
  if {[string match $fabric_slave_pattern [$inst getName]]} {
    $fabric_group addInst $inst
    incr member_count
  }
}
if {$member_count == 0} {
  error "regions: no instance matches $fabric_slave_pattern"
}
puts "regions: $member_count registers of the AHB-Lite slave kept beside its pins"
