# settings: the ORFS-style files are read here so that make and the
# scripts agree; a value already in the environment wins
proc read_settings {path} {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]
        && ![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  close $file
}

set level $::env(DESIGN_NAME)
read_settings flow/$level.mk
read_settings flow/common.mk
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# libraries
read_lef $platform/lef/$::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $platform/lef/$lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(LIB_CORNER)_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
  read_lef $::env(BUILD_DIR)/$block/views/$block.lef
  read_liberty $::env(BUILD_DIR)/$block/views/${block}_ss.lib
}

source flow/reports.tcl

source flow/loop_reserve.tcl

proc read_constraints {} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  source flow/set_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  loop_reserve
}
