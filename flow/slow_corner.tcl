# ============================================================================
# slow_corner.tcl
# Layout views and slow-corner Liberty for own timing sessions
# ============================================================================

# Sessions of our own read a saved step alone: technology and cell LEF, the
# slow-corner Liberty of the three flavours in use and the macros' view,
# then the database, the constraints and the wire values.
proc load_slow_corner {platform_dir design_odb sdc} {
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_db $design_odb
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
