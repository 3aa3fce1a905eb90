# ============================================================================
# held_route.tcl
# Route a few nets with every other wire held
# ============================================================================

# Environment: PLATFORM_DIR, DESIGN_DEF, ROUTE_NETS (a net a line),
# BOTTOM_LAYER, TOP_LAYER, ROUTED_DEF and REPORT_DIR.
#
# The router moves the wires of untouched nets near the ones it routes, and
# FIXED wires do not stop it. In this session from the DEF every other net
# is made special, with its wires and vias copied as special shapes, so the
# router sees them only as obstructions. Only the listed nets' wiring is
# taken from the result.

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(DESIGN_DEF)

set block [ord::get_db_block]

set route_nets [dict create]
set handle [open $::env(ROUTE_NETS) r]
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 1210 "held route: net $name is not in the design."
  }
  dict set route_nets $name 1
}
close $handle

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $route_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 1211 "held route: $held nets held with $shapes shapes, [dict size $route_nets] nets to route."

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(BOTTOM_LAYER) -top_routing_layer $::env(TOP_LAYER) \
  -output_drc $::env(REPORT_DIR)/held_route_drc.rpt -verbose 1

set unrouted 0
dict for {name flag} $route_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 1212 "held route: $unrouted nets are left without wires."
}
write_def $::env(ROUTED_DEF)
