# Entry of the ECO: sources eco.tcl and prints the Tcl stack if it stops on
# an error. Run as openroad's main script, eco.tcl stopped twice after the
# setup repair with a Tcl list error and no stack ("list element in braces
# followed by ]"), where the same script sourced from here ran on.
if {[catch {source [file join [file dirname [info script]] eco.tcl]} message]} {
  puts "ECO stopped: $::errorInfo"
  exit 1
}
