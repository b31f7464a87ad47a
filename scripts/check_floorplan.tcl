source [file join [file dirname [info script]] .. flow scripts flow_vars.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set placed_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DB)]} { set placed_db $::env(CHECK_DB) }
set failures 0

# SIZE
# The channel count of the build's size and its sign-off configuration,
# whose locked limits give the die area
set channels_wanted 7
if {[info exists ::env(CHECK_CHANNELS)]} { set channels_wanted $::env(CHECK_CHANNELS) }
set signoff_config signoff/naivasha_qff.toml
if {[info exists ::env(CHECK_SIGNOFF)]} { set signoff_config $::env(CHECK_SIGNOFF) }

proc check {ok label} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $label]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $placed_db
read_sdc $::env(CONSTRAINTS_DIR)/naivasha_qff_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking [file tail $placed_db]"

# FLOW SETTINGS
check [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to Metal5"
check [expr {"slow" in $::env(CORNERS) && "fast" in $::env(CORNERS)}] \
  "corners $::env(CORNERS)"

# CORE SIZE
# The starting utilization is read on the floorplan database, which holds
# the scan flops and a tie cell for every constant pin: the cells and SRAMs
# there against the core, at 52% and 1.5:1. Fill, tap, antenna and decap
# cells are left out.
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb} message]} {
  check 0 "2_floorplan.odb unreadable: $message"
  set floorplan_db ""
}
set used_area 0.0
if {$floorplan_db ne ""} {
  foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} { continue }
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($utilization - 52.0) <= 1.0}] [format "utilization %.2f%% at the floorplan, target 52%%" $utilization]
check [expr {abs($aspect - 1.5) <= 0.02}] [format "aspect ratio %.3f, target 1.5 with the long side west to east" $aspect]

# DIE AREA
# The limit is the die_area_um2 goal of the configuration or of the files it
# includes, read with Python's TOML parser.
proc die_area_limit {config} {
  global root
  return [exec python3 -c {
import pathlib, sys, tomllib
root = pathlib.Path(sys.argv[1])
pending = [sys.argv[2]]
limits = []
while pending:
    data = tomllib.loads((root / pending.pop()).read_text())
    include = data.get("include", [])
    pending += [include] if isinstance(include, str) else include
    limits += [goal["max"] for goal in data.get("goal", [])
               if goal.get("figure") == "die_area_um2" and "max" in goal]
if len(limits) != 1:
    sys.exit(f"{len(limits)} die_area_um2 limits in {sys.argv[2]} and its includes")
print(limits[0])
} $root $config]
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {[catch {die_area_limit $signoff_config} die_limit]} {
  check 0 "die area [format %.0f $die_area] um2, no limit read from $signoff_config:\
    [lindex [split [string trim $die_limit] \n] end]"
} else {
  check [expr {$die_area <= $die_limit}] [format "die area %.0f um2, limit %s um2 (%s)" $die_area $die_limit $signoff_config]
}

# SRAMS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# One waveform SRAM for each channel and one timeline SRAM for each pair
set channels 0
foreach bterm [$block getBTerms] {
  if {[string match smp_vld* [$bterm getName]]} { incr channels }
}
check [expr {$channels == $channels_wanted}] "$channels sample channels, $channels_wanted wanted"
set pairs [expr {($channels_wanted + 1) / 2}]
check [expr {[llength $macros] == $channels_wanted + $pairs}] \
  "[llength $macros] SRAMs for $channels_wanted channels in $pairs pairs"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set turned {}
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} { lappend turned [$inst getName] }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend outside [$inst getName] }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend off_grid [$inst getName] }
}
check [expr {[llength $turned] == 0}] "SRAM orientations R0 or MX only $turned"

# Each band holds its timeline SRAM and even channel's waveform SRAM in R0,
# and its odd channel's waveform SRAM mirrored about x (MX), the last band
# too when the channel count is even.
set roles {}
set misoriented {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_pair\\?\[(\d+)\\?\]\.u_pair/u_timeline/} $name -> pair]} {
    set role timeline
    set wanted R0
  } elseif {[regexp {g_pair\\?\[(\d+)\\?\]\.u_pair/g_channel\\?\[(\d+)\\?\]\.u_channel/u_wave/} $name -> pair index]} {
    set role wave$index
    set wanted [expr {$index ? "MX" : "R0"}]
  } else {
    lappend misoriented "$name:unknown"
    continue
  }
  dict set roles $pair,$role 1
  if {[$inst getOrient] ne $wanted} { lappend misoriented "$name:[$inst getOrient]" }
}
set missing {}
for {set channel 0} {$channel < $channels_wanted} {incr channel} {
  foreach role [list timeline wave[expr {$channel % 2}]] {
    set key [expr {$channel / 2}],$role
    if {![dict exists $roles $key] && $key ni $missing} { lappend missing $key }
  }
}
check [expr {![llength $misoriented] && ![llength $missing]}] \
  "SRAMs by band, timeline and even channel R0, odd channel MX ([llength $misoriented] wrong,\
   [llength $missing] missing) [lrange $misoriented 0 3] $missing"
check [expr {[llength $outside] == 0}] "SRAMs inside the core $outside"
check [expr {[llength $off_grid] == 0}] "SRAMs on the manufacturing grid $off_grid"
set closest 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set closest [expr {min($closest, max($dx, $dy))}]
  }
}
check [expr {[um $closest] >= 2.0}] [format "closest SRAMs %.2f um apart, at least 2 um" [um $closest]]

# KEEP-OUTS
# No cell lies within 2 um of an SRAM.
set intruders 0
set keepout [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $keepout && [$box xMin] < [$m xMax] + $keepout
        && [$box yMax] > [$m yMin] - $keepout && [$box yMin] < [$m yMax] + $keepout} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside an SRAM keep-out"

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} { return unplaced }
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  res_* west  smp_* east  clk north  rst_n north  tbase_start north  pclk north
  presetn north  apb_* north  scan_* south  test_mode south
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} { set expected $side; break }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $expected} { lappend misplaced "[$bterm getName]:$edge" }
}
check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# SAMPLE GROUPS
# A channel's smp_vld and its 32 smp_dat bits form one group on the east
# edge. The groups follow each other in channel order north to south, each
# within the rows of its band's datapath region.
set groups {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^smp_(vld|dat)\[(\d+)\]$} [$bterm getName] -> kind bit]} { continue }
  set channel [expr {$kind eq "vld" ? $bit : $bit / 32}]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || ![llength [$pin getBoxes]]} {
    dict set unplaced $channel 1
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  dict lappend groups $channel [$box yMin] [$box yMax]
}
set out_of_order {}
set strays {}
set above ""
for {set channel 0} {$channel < $channels_wanted} {incr channel} {
  if {![dict exists $groups $channel] || [dict exists $unplaced $channel]} {
    lappend strays $channel:unplaced
    continue
  }
  set bottom [tcl::mathfunc::min {*}[dict get $groups $channel]]
  set top [tcl::mathfunc::max {*}[dict get $groups $channel]]
  if {$above ne "" && $top > $above} { lappend out_of_order $channel }
  set above $bottom
  set region [$block findRegion datapath_[expr {$channel / 2}]]
  if {$region eq "NULL"} {
    lappend strays $channel:no_region
    continue
  }
  set rows [lindex [$region getBoundaries] 0]
  if {$bottom < [$rows yMin] || $top > [$rows yMax]} { lappend strays $channel }
}
check [expr {[dict size $groups] == $channels_wanted && ![llength $out_of_order] && ![llength $strays]}] \
  "[dict size $groups] sample groups for $channels_wanted channels in channel order north to south\
   ([llength $out_of_order] out of order), each within its band's datapath rows ([llength $strays] outside)\
   $out_of_order $strays"

# POWER GRID
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set grid_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set grid_layers pin:[[$box getTechLayer] getName] 1 }
    }
  }
}
check [expr {[lsort [dict keys $grid_layers]] eq {Metal1 Metal5 TopMetal1 pin:TopMetal1}}] \
  "grid layers [lsort [dict keys $grid_layers]], expected Metal1 followpins, Metal5, TopMetal1 and TopMetal1 pins"

# SCAN CHAINS
# Each chain is traced from scan_in through the scan data pins to scan_out.
# Cells with one input and one output (repair buffers) are passed through.
proc pass_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} { return [[lindex $outputs 0] getNet] }
  return ""
}

proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
    } elseif {[set output [pass_through $inst]] ne ""} {
      lappend found {*}[next_loads $output]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [$net getBTerms] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set output [pass_through [$iterm getInst]]
    if {$output ne "" && [reaches_port $output $port]} { return 1 }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name]} { incr plain_flops }
}
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"

# Eight chains: the last one holds the pclk flops, every other one clk flops.
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chains }
}
check [expr {$chains == 8}] "$chains scan chains, 8 wanted"
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set expected [expr {$chain < $chains - 1 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set broken ""
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [next_loads $net]}]
    if {[llength $loads] == 0} { break }
    if {[llength $loads] > 1} { set broken "forks after $length flops"; break }
    set last [[lindex $loads 0] getInst]
    incr length
    foreach clock [sta::pin_property [sta::find_pin "[$last getName]/CLK"] clocks] {
      dict set clocks [sta::get_name $clock] 1
    }
    set net [[$last findITerm Q] getNet]
    if {$length > $scan_flops} { set broken "loops"; break }
  }
  if {$broken eq "" && ($last eq "" || ![reaches_port $net [$block findBTerm "scan_out\[$chain\]"]])} {
    set broken "does not reach scan_out\[$chain\]"
  }
  incr stitched $length
  check [expr {$broken eq "" && [dict keys $clocks] eq $expected}] \
    "chain $chain: $length flops on [dict keys $clocks] $broken"
  check [expr {$last eq "" || ![string match *stage1_q* [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
}
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the $chains chains"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
