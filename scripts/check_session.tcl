set root [file normalize [file join [file dirname [info script]] ..]]
set base ihp-sg13g2/naivasha_qff/base
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(FLOW_VARS)]} { set ::env(FLOW_VARS) $root/build/flow/objects/$base/vars.tcl }
if {![file exists $::env(FLOW_VARS)]} {
  puts "FAIL flow variables $::env(FLOW_VARS) missing"
  exit 1
}
source $root/flow/scripts/flow_vars.tcl

# A derivative's scratch files go to a folder of their own.
set checks_dir $root/build/checks
if {$::env(FLOW_VARIANT) ne "base"} { append checks_dir _$::env(FLOW_VARIANT) }
file mkdir $checks_dir

set failures 0

proc check {ok label} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $label]
  if {!$ok} { incr failures }
}

proc figure {label} {
  puts [format "%-4s %s" info $label]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures targets missed"
    exit 1
  }
  exit 0
}

# CHECK_DB, or else the newest of the stages given
proc pick_database {stages} {
  if {[info exists ::env(CHECK_DB)]} { return $::env(CHECK_DB) }
  foreach stage $stages {
    if {[file exists $::env(RESULTS_DIR)/$stage.odb]} { return $::env(RESULTS_DIR)/$stage.odb }
  }
  return ""
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fill, decap, antenna and tap cells are left out of every cell count and area.
proc physical_only {master} {
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    return 1
  }
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
}

# Each corner is timed in a session of its own, so that no clock latency is
# taken from the other corner. The session runs the calling script again with
# CHECK_CORNER set and passes its result lines on.
proc run_corners {script database} {
  global failures
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_DB) $database
    set status [catch {exec openroad -no_init -no_splash -exit -threads 3 $script 2>@1} output]
    set lines [regexp -all -inline -line {^(?:ok|FAIL|info) .*$} $output]
    foreach line $lines { puts $line }
    set missed [llength [lsearch -all -regexp $lines {^FAIL}]]
    incr failures $missed
    if {$status && !$missed} {
      puts [join [lrange [split $output \n] end-10 end] \n]
      check 0 "$corner: timing session stopped"
    }
  }
  unset ::env(CHECK_CORNER)
}

proc ::qff_source_layer_rc {file} {
  source $file
}

# Liberty of the corner, the database, the functional SDC and parasitics. The
# SDC is read with propagated clocks once the database has a clock tree.
proc load_corner {corner database} {
  global root checks_dir tree routed
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $database
  set block [ord::get_db_block]

  set tree 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { set tree 1; break }
  }
  if {$tree} { set ::clock_tree_built 1 }
  read_sdc $::env(CONSTRAINTS_DIR)/naivasha_qff_func.sdc

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  # The flow's parasitics file: the technology LEF's cut resistance, and
  # the sign-off's capacitance factor of the corner on the extraction. It
  # is sourced in a procedure of its own, because its loop over the corners
  # would overwrite a variable named corner in the scope that sources it.
  ::qff_source_layer_rc $root/flow/scripts/layer_rc.tcl
  if {$routed} {
    set spef $checks_dir/[file rootname [file tail $database]]_$corner.spef
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner $corner [qff_corner_spef $spef $corner [file rootname $spef]_scaled.spef]
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  return [expr {$routed ? "extracted" : "placement estimate"}]
}
