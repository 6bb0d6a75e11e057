# Metal-only ECO: edit the routed top on its spare cells, route the touched nets

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Edit commands
# The edit names instances and nets as the routed netlist writes them. A
# name that the layout lacks stops the run.
proc eco_name {name} {
  return [string map {\\ ""} $name]
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 951 "eco: no instance $name in the routed top"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 952 "eco: no net $name in the routed top"
  }
  return $net
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 953 "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 954 "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net_name]
}

set start_cells [llength [$block getInsts]]
source $::env(EDIT)
if {[llength [$block getInsts]] != $start_cells} {
  utl::error FLW 955 "eco: the edit changed the cell count"
}

# Touched nets lose their wires
set touched [dict create]
set stream [open $::env(NETS)]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [eco_find_net $name]
  dict set touched [eco_name [$net getName]] 1
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    utl::error FLW 956 "eco: the edit touches the [$net getSigType] net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $stream
puts "eco: [dict size $touched] nets touched"

# Hold every other wire
# Each routed net becomes special, with its segments and vias as special
# boxes, so that the router takes them as fixed shapes and routes around.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [eco_name [$net getName]]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  $net setSpecial
  odb::dbWire_destroy $wire
  incr held
}
puts "eco: $held nets held as $boxes special shapes"

# Route the touched nets on the allowed layers
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.rpt

# Wires of the touched nets, layer by layer
set open_nets 0
set layers [dict create]
dict for {name _} $touched {
  set net [eco_find_net $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
      puts "eco: net $name has no wire"
    }
    continue
  }
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict incr layers [$layer getName]
      }
      set cut [[$via getBottomLayer] getUpperLayer]
      dict incr layers [$cut getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
puts "eco: shapes by layer [lsort -stride 2 -index 0 $layers]"
if {$open_nets} {
  utl::error FLW 957 "eco: $open_nets touched nets are left without a wire"
}
write_def $::env(SCRATCH_DEF)
