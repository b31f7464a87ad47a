# After the last global placement: pair cells back into their bands, then the
# shared tie cells, which stand at the centre of the pins that they serve.
source $::env(QFF_SCRIPTS)/band_members.tcl
source $::env(QFF_SCRIPTS)/tie_share.tcl
