# DATAPATH REGIONS
# Each pair's decide units and its channels' receive registers are held to the
# datapath column of the pair's band, east of the waveform SRAMs. Left free,
# the placer spreads the decision cycle (branch row, bit selects, table lookup
# and the 4:1 word choice) across the whole band, and its paths cross 1.5 mm.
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
set datapath_left [expr {$datapath_left + 4 * $dbu}]
set band_height [expr {[$core dy] / $pairs}]

proc channel_of {name} {
  if {[regexp {g_pair\\?\[(\d+)\\?\]\.u_pair/g_channel\\?\[(\d+)\\?\]} $name -> pair index]} {
    return [expr {2 * $pair + $index}]
  }
  return ""
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set top [expr {[$core yMax] - $pair * $band_height}]
  set region($pair) [odb::dbRegion_create $block "datapath_$pair"]
  odb::dbBox_create $region($pair) $datapath_left [expr {round($top - $band_height)}] [$core xMax] [expr {round($top)}]
  set group($pair) [odb::dbGroup_create $region($pair) "datapath_$pair"]
}

# Decide units by name, receive registers by the channel that they feed
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set channel ""
  if {[string match */u_decide/* $name]} {
    set channel [channel_of $name]
  } elseif {[string match u_broadcast/* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set channel [channel_of [[$iterm getInst] getName]]
      if {$channel ne ""} { break }
    }
  }
  if {$channel eq ""} { continue }
  $group([expr {$channel / 2}]) addInst $inst
  incr members
}
utl::info FLW 960 "$members cells held to the datapath column in $pairs regions"
