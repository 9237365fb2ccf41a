# the frozen layout and the goals of the ECO, the same for the ECO of every grade

# The base layout of the same grade is the start. The change is bound to spare cells of
# the base and routed in metal alone, so base layers, placement and the clock tree stay.
[frozen]
start = "$build/final/snoop_filter_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# cells added or moved by the change, and the figures recorded with them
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
