# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets. The tree builder would give the
# SRAMs a macro tree of their own, clocked well ahead of the registers, and
# the post-tree hook hangs them on the register tree instead.
set ::fft_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::fft_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "fft: [expr {[llength $::fft_sram_clocks] / 2}] SRAM clock pins held out of the tree"
