source $::env(QFF_SCRIPTS)/region_members.tcl
qff_wrap_detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net before the tree is built, so that
# the tree balances the registers alone. They wait on net sram_clk until
# sram_clock.tcl gives each SRAM an early branch.
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block sram_clk]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm A_CLK]
  $iterm disconnect
  $iterm connect $sram_clock
  incr detached
}
utl::info FLW 984 "$detached SRAM clock pins held off the tree"
