set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_OUT)/naivasha_qff_$corner.spef
}

# All three corners are loaded, so that each port budget refers to the
# register nearest the mean clock arrival at every corner.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
