# Routing tracks on the cells' grid
# The platform's tracks start at the die corner, so the cells' pins miss
# them by the core margin. Start each layer at the core origin instead.
set core [ord::get_db_core]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x_pitch 0.48
set y_pitch 0.42
set x_offset [expr {([$core xMin] % round($x_pitch * $dbu)) / double($dbu)}]
set y_offset [expr {([$core yMin] % round($y_pitch * $dbu)) / double($dbu)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
