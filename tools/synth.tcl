# ============================================================================
# synth.tcl
# Synthesis of vpu by gatesyn at the slow corner
# ============================================================================

# Words: PLATFORM_DIR SDC OUT_DIR RTL_FILES..
lassign $argv platform_dir sdc out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the main flavour and SLVT may take the late paths. RVT is read only
# so that the constraints' port driver (BUFx2_ASAP7_75t_R) is known, and is
# never used. The macros' Liberty comes last, since the first file sets the
# units (ps).
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {L SL R} {
  set tag [dict get {L LVT SL SLVT R RVT} $vt]
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The placer's barred sizes, RVT, and every flop or latch without a plain
# SDFH scan twin: each flop must then be a DFFHQNx1..3, which the layout
# swaps for SDFHx1..3 of the same footprint class. DFFHQx4 is the one that
# would otherwise be chosen for large loads.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_R
  DFFHQx4_* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF* ICG*
}
set_dont_use $barred

# Inferred clock gates use the same cell as the instantiated ones
set clock_gate ICGx2_ASAP7_75t_L
unset_dont_use $clock_gate

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL for sign-off, keep their polarity for
# equivalence checking, and are kept even where constant or equal, so that
# the scan chains and the outline count every register of the text.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $clock_gate

read_rtl -top vpu {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/vpu.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
