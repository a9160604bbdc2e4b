# Before the clock tree of cls_pipe

# Take the SRAMs' clock pins off the clock net. The tree builder would give them
# a macro tree of their own, clocked well before the registers, so they are hung
# on the register tree once it is built.
set ::cls_pipe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::cls_pipe_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $::cls_pipe_sram_clocks] / 2}] SRAM clock pins taken off the clock net"

# Move the pins that straps shut in
source [file join [file dirname [info script]] pins.tcl]
