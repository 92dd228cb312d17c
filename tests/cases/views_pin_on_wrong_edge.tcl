# ---------------------------------------------------------------------------
# views_pin_on_wrong_edge.tcl : one LEF pin moved to the south edge
# ---------------------------------------------------------------------------
# expect: VIEWS lef.pin_shapes FAIL
# lane0_valid keeps its layer and size in the abstract but sits at the
# south edge, away from where the layout has it.
lassign [dict get $lef_pins lane0_valid] direction shapes
lassign [lindex $shapes 0] layer x1 y1 x2 y2
set moved [list $layer 100000 0 [expr {100000 + $y2 - $y1}] [expr {$x2 - $x1}]]
dict set lef_pins lane0_valid [list $direction [list $moved]]
