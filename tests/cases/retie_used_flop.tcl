# writes a copy of the metal-only database in which one spare flop in use has its scan input tied again to its
# group's tie cell, so that it is neither a spare nor a chained flop
source flow/settings.tcl
set metal_dir $::env(METAL_DIR)
read_db $metal_dir/metal.odb
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_* [$clock getName]]} {
      set flop $inst
      break
    }
  }
}
if {$flop eq ""} {
  error "retie: no spare flop in use"
}
regsub {_flop$} [$flop getName] {_tielo} tie_name
set tie [$block findInst $tie_name]
if {$tie eq "NULL"} {
  error "retie: no tie cell $tie_name"
}
set scan_in [$flop findITerm SI]
$scan_in disconnect
$scan_in connect [[$tie findITerm L] getNet]
puts "retie: [$flop getName]/SI on [[[$tie findITerm L] getNet] getName]"
file mkdir $metal_dir/cases
write_db $metal_dir/cases/retied.odb
