# SRAM CLOCK LEAD
# The SRAMs take their clock about 0.3 ns before the registers that they feed,
# because A_DOUT needs 5.26 ns of the 6.0 ns cycle at the slow corner while
# their address and enable inputs have slack to spare (1.05 ns at 6.0 ns). laypnr's tree builder
# turns the negative pin latency into real skew under -latency_as_skew and
# then removes the latency (CTS-9357).
set sram_lead 0.3
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins "[$inst getName]/A_CLK"]
  }
}
set_clock_latency [expr {-$sram_lead}] $sram_clock_pins

# CLOCK TREE
# No buffer distance is given. At 160 um the trunk from the clock pin took 43
# levels and 4.7 ns, at 400 um 21 levels, against 16 levels and 2.9 ns without.
clock_tree_synthesis -sink_clustering_size 8 -latency_as_skew
