# Metal change: spare pins joined

source flow/settings.tcl
read_db $env(METAL_BASE_DB)
set block [ord::get_db_block]

# Return a cell of the base by its netlist name
proc metal_find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

# Note the cells and their masters, which the change must leave as they are
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Apply the joins: new nets first, then each pin on its net
set changed [dict create]
set joined 0
foreach path $env(METAL_JOINS) {
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $fields] == 0} {
      continue
    }
    switch -- [lindex $fields 0] {
      net {
        set name [lindex $fields 1]
        if {[$block findNet $name] ne "NULL"} {
          error "metal: $path line $number: net $name exists"
        }
        odb::dbNet_create $block $name
        dict set changed $name 1
      }
      connect {
        lassign $fields - cell pin net_name
        set inst [metal_find_inst $cell]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "metal: $path line $number: $cell has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "metal: $path line $number: no net $net_name"
        }
        # Spares are kept from the flow's repair by dont_touch, which also bars the edit
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set changed [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $kept
        dict set changed $net_name 1
        incr joined
      }
      default {
        error "metal: $path line $number is not 'net NAME' or 'connect CELL PIN NET'"
      }
    }
  }
  close $channel
}
puts "metal: $joined pins joined, [dict size $changed] nets changed"

# Check that no cell was added, removed, moved or resized
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "metal: the cells differ from the base"
}
puts "metal: [dict size $cells_after] cells, each as in the base"

# Take the wires off the changed nets, which are routed again whole
set unrouted 0
set channel [open $env(STAGE_DIR)/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts $channel $name
}
close $channel
puts "metal: $unrouted changed nets lose their wires"

write_def $env(STAGE_DIR)/patched.def
