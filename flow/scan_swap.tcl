# Scan flip-flops

# Swap each plain flip-flop for the scan flip-flop of the same drive, with SE on scan_en.
# The kit's scan flip-flops have QN alone, like the plain ones, so no output changes sense.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swap_count 0
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![dict exists $scan_targets $plain_name]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_targets $plain_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swap_count
}
global_connect
puts "scan: $swap_count flip-flops swapped for scan flip-flops"

# Refuse a flip-flop that has no scan twin
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {![string match SDFH* [$master getName]] && ![$master isBlock]} {
    error "scan: [get_full_name $register] is a [$master getName], which has no scan twin"
  }
}
