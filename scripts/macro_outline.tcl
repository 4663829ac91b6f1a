# Outlines of the hard macros of a database, as name,x0,y0,x1,y1 in um (openroad, OUTLINE_DB)
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
