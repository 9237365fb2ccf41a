# the frozen layout and the goals of the ECO, the same for the ECO of every grade

# the base layout of the same grade is the start, and only the two new registers join its clock tree
[frozen]
start = "$build/final/snoop_filter_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring_node.u_registers.sticky[4]*", "u_tracker.ev_dma_reserve_refuse*"]
reason = "STICKY[4] and its event register are new flops, and each joins the clock leaf of a neighbouring register"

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
