# writes an SLVT limit of half a percent, below the share of any repaired netlist
puts "slvt_share_pct 0.5"
