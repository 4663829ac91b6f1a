# Die and core outline from the bank outline and the frozen band

source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $fp::die_width $fp::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "floorplan: cells %.0f um2, die %.3f x %.3f um, bank %.3f x %.3f um, band %.3f um (%.1f%% of it in cells), channels %.3f um, end columns %.3f um" \
  $fp::cell_area $fp::die_width $fp::die_height $fp::bank_width $fp::bank_height $fp::band_height \
  [expr {100.0 * $fp::cell_area / ($fp::band_height * $fp::bank_span)}] $fp::channel_width $fp::end_column]
