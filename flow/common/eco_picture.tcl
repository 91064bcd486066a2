# Layout picture of a metal-only change

set platform_dir $::env(PLATFORM_DIR)

# Read the views and the changed design
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
if {$::env(LEVEL) eq "riesa_tss"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(PICTURE_DEF)

# Highlight the edited nets and every spare cell that the change took
set handle [open $::env(PICTURE_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  select -type Net -name $name -highlight 0
}
set handle [open $::env(PICTURE_SPARES)]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields end] eq "yes"} {
    select -type Inst -name [lindex $fields 0] -highlight 1
  }
}
close $handle

# Draw the cells and macros with every other wire hidden
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] > 2 * [$die dy] ? 1600 : 900}]
set options {}
lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]
lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]
lappend options -display_option [list Tracks/Pref false] -display_option [list "Tracks/Non Pref" false]
lappend options -display_option [list Misc/Instances/Names false]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
            [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width {*}$options $::env(PICTURE)
puts "Picture: $::env(PICTURE), [llength $names] nets"
