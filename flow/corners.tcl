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
read_settings flow/closing.mk
read_settings flow/common.mk
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# libraries, slow (ss) for setup and fast (ff) for hold
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  # the memories have a typical view only, which stands in at every corner
  foreach memory {fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $build/$block/views/${block}_$corner.lib
  }
}

source flow/loop_reserve.tcl

# the SDC fixes scan_en for each mode, and the layout leaves it free, so that
# the shift paths into the scan inputs get hold repair in the same session
proc read_constraints {} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  source flow/set_rc.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  loop_reserve
}

proc load_stage {odb} {
  read_db $odb
  read_constraints
}

# extracted parasitics reach the timer through their SPEF file
proc extract_to {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# slack of a stage, one corner a line, then the worst paths
proc report_stage {stage} {
  set out [open $::reports/${stage}_timing.rpt w]
  foreach corner $::corners {
    puts $out [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  if {[info exists ::env(LOOP_REGISTERS)]} {
    puts $out [format "loop setup_wns %.1f" [loop_slack]]
  }
  puts $out [cell_count]
  close $out
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded >> $::reports/${stage}_timing.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    >> $::reports/${stage}_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports/${stage}_timing.rpt
  report_design_area > $::reports/${stage}_area.rpt
}

# the PE loop: worst setup at ss on paths into or out of its registers
proc loop_slack {} {
  set loop {}
  foreach cell [all_registers -cells] {
    if {[string match $::env(LOOP_REGISTERS) [get_full_name $cell]]} {
      lappend loop $cell
    }
  }
  set worst {}
  foreach direction {-from -to} {
    set path [lindex [find_timing_paths $direction $loop -path_delay max -scenes ss] 0]
    if {$path ne ""} {
      lappend worst [get_property $path slack]
    }
  }
  tcl::mathfunc::min {*}$worst
}

# placed cells and their area, fill, taps and memories aside
proc cell_count {} {
  set count 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  format "cells %d cell_area %.1f" $count $area
}
