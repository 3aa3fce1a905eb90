# ============================================================================
# scan_replace.tcl
# Scan twin swap of every flop after the floorplan
# ============================================================================

# Each DFFHQNx1..3 becomes the SDFHx1..3 of its flavour, with D, CLK and QN
# kept and SE on scan_en. SI stays open until the chains are stitched by
# location after global placement. Synthesis bars every flop without such a
# twin, so any other register cell here is an error.

set db    [ord::get_db]
set block [ord::get_db_block]
set def_dir $::env(FLOW_DEF_DIR)
file mkdir $def_dir

write_def $def_dir/1_floorplan.def
write_db  $def_dir/1_floorplan.odb

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en == "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin."
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] != "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates inferred by synthesis have their test enable tied low; in shift
# every register must see the clock, so they take scan_en too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if {$net != "NULL"} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {[$net getBTerms] != {}} {
      set tied 0
    }
  }
  if {$tied} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 920 "Scan replacement: $swapped flops swapped, $gates clock gates on scan_en."

write_def $def_dir/2_scan_replaced.def
write_db  $def_dir/2_scan_replaced.odb
