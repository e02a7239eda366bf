# writes a copy of the placed design whose die is 10 um too narrow for five bump columns
source flow/settings.tcl
read_db $build_dir/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 210 * $dbu}] [$die yMax]]
file mkdir $build_dir/cases
write_db $build_dir/cases/die_small.odb
write_def $build_dir/cases/die_small.def
