# SRAM placement of cls_pipe_large

source [file join [file dirname [info script]] grid.tcl]

set grid [cls_pipe_grid]
set sram_width [dict get $grid sram_width]
set channel [dict get $grid channel]
puts "macros: strip [format %.2f [dict get $grid strip]] um, channels [format %.2f $channel] um, rows [dict get $grid rows]"

# Sort the SRAMs into slots by their hierarchical names. A goes west of its
# channel and B east. The tables face west, into the strip where the merge and
# the result registers stand.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeram_256x64}} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_pipe\.level\[(\d+)\]\.u_level\.u_sram_([ab])\.u_macro$} $plain -> level bank]} {
    set slot level$level
    set east [expr {$bank eq "b"}]
    set wanted fakeram_256x128
  } elseif {[regexp {^u_pipe\.u_(range|exact)_table\.u_macro$} $plain -> table]} {
    set slot ${table}_table
    set east 0
    set wanted fakeram_256x64
  } else {
    error "macros: no slot for SRAM $plain"
  }
  if {$master ne $wanted} {
    error "macros: $plain is a $master, expected $wanted"
  }
  if {![dict exists $grid corners $slot]} {
    error "macros: no slot $slot for SRAM $plain"
  }
  if {[info exists taken($slot,$east)]} {
    error "macros: $plain and $taken($slot,$east) both fall on one side of $slot"
  }
  set taken($slot,$east) $plain

  # Face the pins into the channel: the west SRAM of a pair is mirrored
  lassign [dict get $grid corners $slot] x y
  if {[string match *_table $slot]} {
    set orientation R0
  } elseif {$east} {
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
