read_db $::env(PLACED_DB)
set spare_ring_register u_ring_node.u_registers.sticky_missing
source flow/spares.tcl
