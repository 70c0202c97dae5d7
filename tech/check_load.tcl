# Seven-layer load check

set tech_dir $::env(TECH_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $tech_dir/asap7_tech_7m.lef
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
               $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef] {
  read_lef $lef
}
source $tech_dir/setRC.tcl

# List the routing layers
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
puts "routing layers: $routing"

# Fail on a dropped layer or a missing one
set failed 0
foreach name {M8 M9 V7 V8} {
  if {[$tech findLayer $name] ne "NULL"} {
    puts "FAIL: layer $name is still defined"
    set failed 1
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  if {[$tech findLayer $name] eq "NULL"} {
    puts "FAIL: layer $name is missing"
    set failed 1
  }
}
foreach master {fakeram_256x128 fakeram_256x64 TAPCELL_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R} {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    puts "FAIL: master $master did not load"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "load check passed: [llength [$tech getLayers]] layers, [llength [$tech getVias]] vias"
