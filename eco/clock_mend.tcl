# CLOCK WIRE MEND
# Sourced by eco.tcl, whose globals it uses: block, base_db, out,
# clock_wires (each clock net's base wire as wire_shapes reads it), and the
# procs note, wire_shapes, has_eco_diode and route_kept.
#
# The detailed router's repair passes rip up the nets around each violation,
# held clock nets among them, and route them again inside their guides, so
# after a route some clock nets' wires are not the base's, even with their
# guides widened along the base wires. So after every detailed route of the
# ECO:
#   1. each clock net whose wire differs from the base's gets the base's
#      wire back, replayed from the base database and compared with it
#      opcode by opcode;
#   2. the router's own checker (check_drc) reads the whole block; the
#      signal nets that a violation names lose their wires and are routed
#      again with the round's arguments, which may again reroute some clock
#      nets;
#   3. steps 1 and 2 repeat until the check reads no violation and no clock
#      net differs (ECO_MEND_ATTEMPTS checks, 5 by default). A violation
#      that names no signal net cannot be mended this way and fails the
#      ECO, as does a violation left after the last check.
# Run record eco-04 gives the sequences tried before this one and what
# each left.

# The base database, read a second time for its clock nets' wires
proc read_base_copy {} {
  set ::base_copy [odb::dbDatabase_create]
  odb::read_db $::base_copy $::base_db
  set ::base_copy_block [[$::base_copy getChip] getBlock]
  if {$::base_copy_block eq "NULL"} { error "base database $::base_db read without a block" }
}

# A wire's opcodes and data, entry by entry
proc wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# Replays the base wire of one clock net into the block. The Tcl interface
# cannot call dbWireDecoder getRect, so a patch rectangle is read from the
# wire's entries (the rectangle opcode, 14, and its four offsets in the
# data). getRule crashes on a path without a rule, so it is called only
# where the next opcode is a rule; the clock tree's paths carry the block's
# non-default rules (CTS_NDR_n), found again by name. Any opcode that the router does not write
# (junctions, terminals, virtual wires) is refused as well, and the
# replayed wire must equal the base's entry by entry.
proc restore_clock_wire {name} {
  global block
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  set source_net [$::base_copy_block findNet $name]
  if {$net eq "NULL" || $source_net eq "NULL"} { error "clock net $name is not in both databases" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set source [$source_net getWire]
  if {$source eq "NULL"} { return }
  set raw [wire_raw $source]
  set rects {}
  set count [$source length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$source getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$source getData $i] [$source getData [expr {$i + 1}]] \
        [$source getData [expr {$i + 2}]] [$source getData [expr {$i + 3}]]]
    }
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $source
  set rect 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
        # The clock tree's non-default rules (CTS_NDR_n) are the block's.
        $decoder next
        set rule_name [[[$decoder getRule] getNonDefaultRule] getName]
        set rule [$block findNonDefaultRule $rule_name]
        if {$rule eq "NULL"} { error "clock net $name: rule $rule_name is not in the block" }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} { error "clock net $name: rule $rule_name has no rule on [$layer getName]" }
        $encoder newPath $layer $type $layer_rule
      } else {
        $encoder newPath $layer $type
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      $encoder addPoint $x $y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      $encoder addPoint $x $y $ext
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} { error "clock net $name: via [[$decoder getVia] getName] is not in the block" }
      $encoder addVia $via
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$rect >= [llength $rects]} { error "clock net $name: more rectangles decoded than its entries hold" }
      $encoder addRect {*}[lindex $rects $rect]
      incr rect
    } else {
      error "clock net $name: wire opcode $op is not replayed"
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  odb::delete_dbWireDecoder $decoder
  if {[wire_raw [$net getWire]] ne $raw} { error "clock net $name: the replayed wire differs from the base's" }
}

# Gives every clock net whose wire differs from the base's (and that has no
# antenna diode of the ECO, whose pin the base wire would not reach) the
# base's wire; returns how many
proc restore_clock_wires {} {
  global block
  if {![info exists ::base_copy_block]} { read_base_copy }
  set restored 0
  dict for {name wire} $::clock_wires {
    set net [$block findNet $name]
    if {[lindex [wire_shapes $net] 2] eq [lindex $wire 2] || [has_eco_diode $net]} { continue }
    restore_clock_wire $name
    incr restored
  }
  return $restored
}

# Reads a report of the router's checker: returns {violations signal_nets
# unmended}, signal_nets a dict of name to net, unmended the violations
# that name no signal net
proc read_drc_report {file} {
  global block
  if {![file exists $file]} { error "checker report $file not written" }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set violations 0
  set nets {}
  set unmended {}
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    incr violations
    set signal 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      dict set nets [$net getName] $net
      set signal 1
    }
    if {!$signal} { lappend unmended [string trim [lindex [split $entry \n] 0]] }
  }
  if {!$violations && [string trim $text] ne ""} { error "checker report $file not read" }
  return [list $violations $nets $unmended]
}

# The mend after a detailed route; sets ::violations to what the last check
# found
proc mend_clock_wires {route_args} {
  global block
  set attempts [expr {[info exists ::env(ECO_MEND_ATTEMPTS)] ? $::env(ECO_MEND_ATTEMPTS) : 5}]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set restored [restore_clock_wires]
    set report $::out/mend_drc.rpt
    file delete $report
    drt::check_drc -output_file $report
    lassign [read_drc_report $report] ::violations nets unmended
    note "clock wire mend, check $attempt: $restored clock nets given their base wires; checker: $::violations violations, [dict size $nets] signal nets named"
    if {!$::violations} { return }
    if {[llength $unmended]} {
      note "clock wire mend: [llength $unmended] violations name no signal net: [join [lrange $unmended 0 10] {; }]"
      file copy -force $report $::out/mend_drc_failed.rpt
      return
    }
    if {$attempt == $attempts} { break }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_kept $route_args
  }
  note "clock wire mend: $::violations violations left after $attempts checks"
  file copy -force $report $::out/mend_drc_failed.rpt
}
