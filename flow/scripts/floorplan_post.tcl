# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace stops on this kit once the grid exists. The chains are stitched
# after the first global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops} {
  utl::error FLW 940 "$plain_flops flops have no scan twin"
}
