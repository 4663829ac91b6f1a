# Signal pins and cell area of the standard cells in square bins (openroad)
# PIN_DB is the database, PIN_BIN the bin edge in um, PIN_CSV the table written. The densest
# bins are printed with their five busiest cell types.

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge $::env(PIN_BIN)
set bin [expr {$edge * $dbu}]
set pins [dict create]
set area [dict create]
set types [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  set box [$inst getBBox]
  set key [list [expr {int(([$box xMin] + [$box xMax]) / 2 / $bin)}] \
                [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]]
  dict incr pins $key $count
  if {![dict exists $area $key]} {
    dict set area $key 0.0
    dict set types $key {}
  }
  dict set area $key [expr {[dict get $area $key] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set type [regsub {x[0-9p]+(f)?_ASAP7.*$} [$master getName] {}]
  set busiest [dict get $types $key]
  dict incr busiest $type $count
  dict set types $key $busiest
}

set die [$block getDieArea]
set rows {}
set table [open $::env(PIN_CSV) w]
puts $table "# bins of $edge um, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
puts $table "x_um,y_um,pins,pins_per_um2,area_percent"
dict for {key count} $pins {
  lassign $key column row
  set share [expr {100.0 * [dict get $area $key] / ($edge * $edge)}]
  puts $table [format "%.1f,%.1f,%d,%.2f,%.1f" [expr {$column * $edge}] [expr {$row * $edge}] \
    $count [expr {$count / double($edge * $edge)}] $share]
  lappend rows [list $key $count $share]
}
close $table

foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
  lassign $row key count share
  lassign $key column row_index
  set busiest [lrange [lsort -stride 2 -integer -decreasing -index 1 [dict get $types $key]] 0 9]
  puts [format "pin density: bin at (%.0f, %.0f) um, %.2f pins/um2, %.1f%% cell area, %s" \
    [expr {$column * $edge}] [expr {$row_index * $edge}] [expr {$count / double($edge * $edge)}] $share $busiest]
}
