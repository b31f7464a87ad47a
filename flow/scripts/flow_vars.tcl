# The platform's REMOVE_CELLS_FOR_LEC carries its own quotes, which leaves its
# lines in vars.tcl unreadable. The file is read line by line and those lines
# are skipped.
set vars [open $::env(FLOW_VARS)]
while {[gets $vars line] >= 0} {
  catch {eval $line}
}
close $vars
