# Abstract with a second M6 strap pair that no supply pin covers: drop_pin_obstructions must stop (FLW-0094).
# The first pair is covered by its VSS and VDD pins across their 0.096 um gap.
source flow/scripts/abstract.tcl
set scratch [file tempfile path uncovered_obstruction.lef]
close $scratch
file copy -force tests/cases/flow/uncovered_obstruction.lef $path
drop_pin_obstructions $path {M6}
