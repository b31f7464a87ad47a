# DATAPATH REGIONS
# Each pair's decide units and its channels' receive registers are held to the
# datapath column of the pair's band, east of the waveform SRAMs. Left free,
# the placer spreads the decision cycle (branch row, bit selects, table lookup
# and the 4:1 word choice) across the whole band, and its paths cross 1.5 mm.
# The playback output stage (sample-1 register, output multiplexer and output
# register) joins them, while its read register stays at the SRAM pins. Left
# in the strip, the output stage drew all 64 decision bits out of the column
# and back to the east pins, and global routing overflowed where the column
# meets the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set datapath_left 0
set pairs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set datapath_left [expr {max($datapath_left, [[$inst getBBox] xMax])}]
  if {[string match *u_timeline/* [$inst getName]]} { incr pairs }
}
# The datapath column begins east of the row-free edge channel (tapcell.tcl).
set edge_channel [expr {round($::env(QFF_EDGE_CHANNEL) * $dbu)}]
set datapath_left [expr {$datapath_left + $edge_channel}]
set band_height [expr {[$core dy] / $pairs}]

proc channel_of {name} {
  if {[regexp {g_pair\\?\[(\d+)\\?\]\.u_pair/g_channel\\?\[(\d+)\\?\]} $name -> pair index]} {
    return [expr {2 * $pair + $index}]
  }
  return ""
}

set timeline_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set timeline_left [expr {min($timeline_left, [[$inst getBBox] xMin])}] }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_snap {y origin pitch} {
  return [expr {$origin + $pitch * round(double($y - $origin) / $pitch)}]
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set top [expr {$pair == 0 ? [$core yMax] : [row_snap [expr {[$core yMax] - $pair * $band_height}] [$core yMin] $row_height]}]
  set bottom [expr {$pair == $pairs - 1 ? [$core yMin] : [row_snap [expr {[$core yMax] - ($pair + 1) * $band_height}] [$core yMin] $row_height]}]
  set region($pair) [odb::dbRegion_create $block "datapath_$pair"]
  odb::dbBox_create $region($pair) $datapath_left $bottom [$core xMax] $top
  set group($pair) [odb::dbGroup_create $region($pair) "datapath_$pair"]
}

# WEST COLUMN
# The SRAM rows block Metal2 to Metal4, so a net whose pins lie on both sides
# of an SRAM row detours to the nearest passage: the west column, the channel
# between the SRAM columns or the datapath column, up to 1.6 mm for pins
# 140 um apart. Left free, the placer spread ingress and APB cells into the
# strips, and global routing gave such nets 10 to 18 times their half
# perimeter. The shared units are therefore held to the west column. Pair
# cells are not fenced to their bands here: the placer does not see the SRAMs
# inside a region that holds them (4,438 cells came out on SRAMs, and with
# placement blockages over the SRAMs it diverged). They are pulled back into
# their bands after global placement instead (band_members.tcl).
set west_region [odb::dbRegion_create $block west]
odb::dbBox_create $west_region [$core xMin] [$core yMin] [expr {$timeline_left - $edge_channel}] [$core yMax]
set west_group [odb::dbGroup_create $west_region west]

# Decide units and output stages by name, receive registers by the channel
# that they feed, and the shared units and the top-level logic to the west
# column. QFF_DATAPATH_CELLS names further channel cells (glob patterns) for
# their channel's datapath region.
set extra_patterns [expr {[info exists ::env(QFF_DATAPATH_CELLS)] ? $::env(QFF_DATAPATH_CELLS) : ""}]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set channel ""
  set extra 0
  foreach pattern $extra_patterns {
    if {[string match $pattern $name]} { set extra 1 }
  }
  if {[string match */u_decide/* $name] || $extra} {
    set channel [channel_of $name]
  } elseif {[string match */u_playback/* $name] && ![string match */u_playback/read_data* $name]} {
    set channel [channel_of $name]
  } elseif {[string match u_broadcast/* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set channel [channel_of [[$iterm getInst] getName]]
      if {$channel ne ""} { break }
    }
  }
  if {$channel ne ""} {
    $group([expr {$channel / 2}]) addInst $inst
  } elseif {[string match u_* $name]} {
    $west_group addInst $inst
  } elseif {![regexp {^g_pair} $name] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    # Top-level logic: the OR of the pairs' APB read data, which feeds the
    # APB slave. Left free, the placer put it mid-core, and every pair's
    # read data crossed SRAM rows to reach it.
    $west_group addInst $inst
  } else {
    continue
  }
  incr members
}
utl::info FLW 960 "$members cells held to the west and datapath columns"
