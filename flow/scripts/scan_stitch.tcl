set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# A synchronizer's two stages travel as one unit, first stage ahead, so that no
# chain ends on a first stage and a first stage feeds only its second stage.
# The second stage is the flop whose D the first stage drives, since synthesis
# may name it after the module's output.
proc second_stage {first} {
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  utl::error FLW 951 "[$first getName] drives no second stage"
}

set flops {}
set seconds {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  lappend flops $inst
  if {[string match *stage1_q* [$inst getName]]} {
    set second [second_stage $inst]
    dict set seconds $second 1
    set pair($inst) [list $inst $second]
  }
}

set units(clk) {}
set units(pclk) {}
foreach inst $flops {
  if {[dict exists $seconds $inst]} { continue }
  set name [$inst getName]
  set clocks {}
  foreach clock [sta::pin_property [sta::find_pin $name/CLK] clocks] {
    lappend clocks [sta::get_name $clock]
  }
  if {$clocks ni {clk pclk}} {
    utl::error FLW 950 "$name is clocked by '$clocks', not by clk or pclk alone"
  }
  set members [expr {[info exists pair($inst)] ? $pair($inst) : [list $inst]}]
  lappend units($clocks) [list {*}[$inst getLocation] $members]
}

# ORDER
# Chains 0 to 6 take the clk flops in seven horizontal slabs of equal flop
# count, south to north, and chain 7 takes the pclk flops. A clk chain runs
# through its slab in 20 um rows, east and west in turn, so that it steps from
# row to row at the core's sides, beside the SRAM columns. The SRAMs block
# Metal2 to Metal4, and chains in vertical stripes crossed every SRAM row
# there. The pclk flops sit in the west column, where a chain runs north
# through the west half of it and back south through the east half, so that
# both of its ends lie near the south edge with the scan pins.
set clk_chains 7
set band_height [expr {20.0 * $dbu}]

proc row_order {units band_height} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 1] / $band_height)}] $unit
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc stripe_order {units band_height} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set north [row_order [lrange $units 0 [expr {$half - 1}]] $band_height]
  set south [lreverse [row_order [lrange $units $half end] $band_height]]
  return [concat $north $south]
}

set clk_units [lsort -integer -index 1 $units(clk)]
set per_chain [expr {double([llength $clk_units]) / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  set chains($chain) [row_order [lrange $clk_units $first $last] $band_height]
}
set chains(7) [stripe_order $units(pclk) $band_height]

# CHAIN HEADS
# A chain's first flop takes the scan input port and so counts as a port
# register, which sign-off holds within 0.5 ns of the port registers' mean
# clock arrival. In run route-02 chain 0 began at a sequencer flop at the
# foot of the clock trunk, clocked 0.590 ns before that mean. Each clk chain
# therefore begins at an input register of its slab (a single flop whose D
# an input port drives), which is a port register already and is clocked
# with the others; the southmost one is taken, and the rest of the slab
# follows in rows.
proc input_register {unit} {
  set members [lindex $unit 2]
  if {[llength $members] != 1} { return 0 }
  set net [[lindex $members 0] findITerm D]
  set net [$net getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set head -1
  set index 0
  foreach unit $chains($chain) {
    if {[input_register $unit]} {
      if {$head < 0 || [lindex $unit 1] < [lindex $chains($chain) $head 1]} { set head $index }
    }
    incr index
  }
  if {$head < 0} {
    utl::warn FLW 953 "Scan chain $chain: no input register in its slab, the chain begins at its first row"
    continue
  }
  set unit [lindex $chains($chain) $head]
  set chains($chain) [linsert [lreplace $chains($chain) $head $head] 0 $unit]
  utl::info FLW 954 "Scan chain $chain begins at input register [[lindex $unit 2 0] getName]"
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain <= 7} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set length 0
  foreach unit $chains($chain) {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_${chain}_$length"]
        $output connect $previous
      }
      lassign [$inst getLocation] x y
      puts $report [format "%d %5d %8.2f %8.2f %s" $chain $length \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
      incr length
    }
  }

  # RTL ties scan_out low; the chain's last flop drives it instead
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 952 "Scan chain $chain: $length flops"
}
close $report
