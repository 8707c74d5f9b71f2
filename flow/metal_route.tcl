# Metal change: changed nets routed with every other wire held

source flow/settings.tcl

# Read the patched design from its DEF, since a scratch session from the database crashes the router
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $env(STAGE_DIR)/patched.def
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set changed [dict create]
set channel [open $env(STAGE_DIR)/changed_nets.txt]
while {[gets $channel name] >= 0} {
  dict set changed $name 1
}
close $channel

# Hold every other net as special wiring, so that the router neither moves nor reroutes it
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, $shapes shapes"

# Route the changed nets on the layers of the flow, the clock leaves on the tree's layers
set_routing_layers -signal $signal_layers -clock M5-M6
global_route -congestion_report_file $env(STAGE_DIR)/congestion.rpt -verbose
detailed_route -output_drc $env(STAGE_DIR)/route_drc.rpt -verbose 1

write_def $env(STAGE_DIR)/routed.def
