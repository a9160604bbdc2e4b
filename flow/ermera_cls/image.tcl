# Picture of the placed top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PIPE_LEF)
read_def $::env(PLACED).def

# Show cells, partitions, fences and blockages, without the power grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true

# Colour the top's cells by where the data flow puts them
select -type Inst -name {_*} -highlight 0
select -type Inst -name {u_decoder*} -highlight 3
select -type Inst -name {u_reset_sync*} -highlight 3
select -type Inst -name {g_port*} -highlight 2
select -type Inst -name {g_row*} -highlight 1

# Draw the whole die
# Without an area the picture is empty while the window has no size yet.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 640 $::env(IMAGE)
puts "image: wrote $::env(IMAGE), [file size $::env(IMAGE)] bytes"
