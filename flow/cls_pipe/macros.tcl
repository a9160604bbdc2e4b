# SRAM placement of cls_pipe

source [file join [file dirname [info script]] grid.tcl]

set grid [cls_pipe_grid]
set sram_width [dict get $grid sram_width]
set channel [dict get $grid channel]
puts "macros: strip [format %.2f [dict get $grid strip]] um, channels [format %.2f $channel] um, rows [dict get $grid rows]"

# Sort the SRAMs into slots by their hierarchical names. A and the range table go
# west of their channel, B and the exact table east.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^level\[(\d+)\]\.u_level\.u_sram_([ab])\.u_macro$} $plain -> level bank]} {
    set slot level$level
    set east [expr {$bank eq "b"}]
  } elseif {[regexp {^u_(range|exact)_table\.u_macro$} $plain -> table]} {
    set slot tables
    set east [expr {$table eq "exact"}]
  } else {
    error "macros: no slot for SRAM $plain"
  }
  if {![dict exists $grid corners $slot]} {
    error "macros: no slot $slot for SRAM $plain"
  }

  if {[info exists taken($slot,$east)]} {
    error "macros: $plain and $taken($slot,$east) both fall on one side of $slot"
  }
  set taken($slot,$east) $plain

  # Face the pins into the channel: the west SRAM is mirrored
  lassign [dict get $grid corners $slot] x y
  if {$east} {
    set x [expr {$x + $sram_width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "macros: $plain in $slot at [format {%.3f %.3f} $x $y] $orientation"
  incr placed
}

if {$placed != 22} {
  error "macros: placed $placed SRAMs, expected 22"
}
