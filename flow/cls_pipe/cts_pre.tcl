# Before the clock tree of cls_pipe

# Take the SRAMs' clock gates off the clock net. The tree builder would give
# them a tree of their own, clocked well before the registers, so they are hung
# on the register tree once it is built.
set srams [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : "fakeram_256x64"}]
set ::cls_pipe_sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  set gate NULL
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  lappend ::cls_pipe_sram_gates [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect
}
puts "cts: [expr {[llength $::cls_pipe_sram_gates] / 2}] SRAM clock gates taken off the clock net"

# Move the pins that straps shut in
source [file join [file dirname [info script]] pins.tcl]
