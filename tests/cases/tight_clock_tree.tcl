# writes clock tree limits far below what the core clock tree reaches, the ring clock's left as specified
puts "clk_insertion_ps 100
clk_skew_ps 5
ring_clk_insertion_ps 350
ring_clk_skew_ps 80"
