# ============================================================================
# cts.tcl
# Clock tree: trunk from the corner pin and balanced tree
# ============================================================================

# core_clk enters at the southwest corner and reaches every register, every
# clock gate (the banks' read and write gates included) and the divider
# gate of axi_clk. The macros' rclk and wclk sit behind their banks' gates,
# so they are sinks of the register tree and are balanced with the
# registers, without an offset. The flow's own tree step runs afterwards
# with -keep_tree and builds nothing.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire values and cells
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5
# and above, with about 19.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)
set clock_flavour   SL
set clock_buffers   [lmap size {12f 16f 24} { format BUFx%s_ASAP7_75t_%s $size $clock_flavour }]
set root_buffer     BUFx24_ASAP7_75t_$clock_flavour

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# A buffer at least every 60 um makes the run from the corner pin to the
# middle of the core a buffered trunk. Skew is bounded at half the
# specification's 80 ps, which leaves the rest to routing and repair.
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -distance_between_buffers 60 \
  -max_skew 40 \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Trunk and branch layers
# ----------------------------------------------------------------------------

# The trunk is the chain of single loads from the clock pin to the first
# branching buffer. It gets double width and spacing on M6 and M7. The
# nets between tree buffers below it route on M5 and M6, and the nets into
# registers, gates and macros are left to the router.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

proc clock_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_tree_buffer {inst} {
  return [string match "BUFx*_ASAP7_75t_*" [[$inst getMaster] getName]]
}

set trunk {}
set net [$block findNet core_clk]
while {1} {
  lappend trunk $net
  set loads [clock_buffer_loads $net]
  if {[llength $loads] != 1 || ![is_tree_buffer [lindex $loads 0]]} {
    break
  }
  set net [[[lindex $loads 0] findITerm Y] getNet]
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
set trunk_end [[lindex [clock_buffer_loads [lindex $trunk end]] 0] getName]
utl::info FLW 960 "Clock trunk: [llength $trunk] nets on M6 and M7 up to $trunk_end."

# Nets that drive only tree buffers
set branches 0
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || ![string match "clkbuf*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net == "NULL" || [lsearch -exact $trunk $net] >= 0} {
    continue
  }
  set loads [clock_buffer_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  set inner 1
  foreach load $loads {
    if {![is_tree_buffer $load]} {
      set inner 0
    }
  }
  if {$inner} {
    set_net_routing -layers M5-M6 [get_nets [$net getName]]
    incr branches
  }
}
utl::info FLW 961 "Clock tree: $branches branch nets on M5 and M6."
