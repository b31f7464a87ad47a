source $::env(QFF_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value pitch origin direction} {
  set steps [expr {round(($value - $origin) / $pitch * 1e6) / 1e6}]
  set steps [tcl::mathfunc::$direction $steps]
  return [expr {$origin + $pitch * $steps}]
}

# SRAMS BY PAIR AND CHANNEL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  if {![regexp {g_pair\\?\[(\d+)\\?\]} $name -> pair]} {
    utl::error FLW 901 "SRAM $name belongs to no pair"
  }
  if {[regexp {u_timeline/} $name]} {
    set sram($pair,timeline) $inst
  } elseif {[regexp {g_channel\\?\[(\d+)\\?\]\.u_channel/u_wave/} $name -> channel]} {
    set sram($pair,wave$channel) $inst
  } else {
    utl::error FLW 902 "SRAM $name is neither a timeline nor a waveform memory"
  }
}
set pairs [llength [array names sram *,timeline]]

# COLUMNS
# West column for ingress and APB, then the timeline column and the waveform
# column, each one SRAM wide, and the datapath column against the east edge.
# The SRAMs block Metal2 to Metal4, so a net between bands can cross an SRAM
# row only beside the SRAM columns or between them. A 30 um channel between
# the timeline and waveform columns gives the middle of the die a passage. With the
# columns 2 um apart, global routing left about 23,000 vertical overflows
# inside the SRAMs.
set master [$sram(0,timeline) getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set sram_gap 2.0
set channel_width 30.0
set west_width 160.0

set timeline_x [snap [expr {$core_left + $west_width}] $site_width $core_left ceil]
set wave_x [snap [expr {$timeline_x + $sram_width + $channel_width}] $site_width $core_left ceil]
puts [format "Columns: west %.1f, timeline %.1f, waveform %.1f, datapath %.1f um wide" \
  [expr {$timeline_x - $core_left}] [expr {$wave_x - $timeline_x}] $sram_width \
  [expr {$core_right - $wave_x - $sram_width}]]

# BANDS
# Pair bands stack north to south. The timeline SRAM and the even channel's
# waveform SRAM sit at the top of the band with their pins facing south. The
# odd channel's SRAM sits at the bottom, mirrored about the x axis so that its
# pins face north into the logic strip. Bands stand back to back, each SRAM
# 1 um inside its band edge, which keeps 2 um between neighbouring bands.
set band_height [expr {($core_top - $core_bottom) / $pairs}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set band_top [expr {$core_top - $pair * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  set top_inset [expr {$pair == 0 ? 0.0 : $sram_gap / 2}]
  set bottom_inset [expr {$pair == $pairs - 1 ? 0.0 : $sram_gap / 2}]

  set top_y [snap [expr {$band_top - $top_inset - $sram_height}] $row_height $core_bottom floor]
  set bottom_y [snap [expr {$band_bottom + $bottom_inset}] $row_height $core_bottom ceil]

  place_macro -macro_name [$sram($pair,timeline) getName] \
    -location [list $timeline_x $top_y] -orientation R0 -exact
  place_macro -macro_name [$sram($pair,wave0) getName] \
    -location [list $wave_x $top_y] -orientation R0 -exact
  if {[info exists sram($pair,wave1)]} {
    place_macro -macro_name [$sram($pair,wave1) getName] \
      -location [list $wave_x $bottom_y] -orientation MX -exact
  }
}

foreach key [array names sram] {
  $sram($key) setPlacementStatus FIRM
}

qff_check_macros $sram_gap
