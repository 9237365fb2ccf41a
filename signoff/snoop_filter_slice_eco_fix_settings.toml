# the frozen layout and the goals of the reserve disable, the same for the fix of every grade

# The ECO revision of the same grade is the start. The fix is bound to spare cells left
# by the ECO and routed in metal alone, so base layers, placement and the clock tree stay.
[frozen]
start = "$build/eco/final/snoop_filter_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# cells added or moved by the fix, and the figures recorded with them
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
