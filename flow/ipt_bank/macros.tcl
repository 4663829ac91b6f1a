# Macro columns
# T0's three macros stack at the west core edge, mirrored (MY) so that their left-edge pins face
# east. T1's three stack at the east core edge at R0, pins facing west. Word 0 sits at the south.
# Stacked macros stand BANK_MACRO_GAP apart, a whole number of M4 tracks: abutted, the lowest
# pin of the upper macro (48 nm above its edge) could not be reached without a spacing
# violation against the macro below.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set west {}
set east {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set name [$inst getName]
  if { [string match $::env(BANK_T0_MACROS) $name] } {
    lappend west $name
  } elseif { [string match $::env(BANK_T1_MACROS) $name] } {
    lappend east $name
  } else {
    error "macros: $name belongs to neither table"
  }
}
if { [llength $west] != 3 || [llength $east] != 3 } {
  error "macros: expected three macros a table, found T0 [llength $west] and T1 [llength $east]"
}

set master [[$block findInst [lindex $west 0]] getMaster]
set macro_width [expr {[$master getWidth] / $dbu}]
set macro_height [expr {[$master getHeight] / $dbu}]
set west_x [expr {[$core xMin] / $dbu}]
set east_x [expr {[$core xMax] / $dbu - $macro_width}]

set y [expr {[$core yMin] / $dbu}]
foreach name [lsort -dictionary $west] {
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  set y [expr {$y + $macro_height + $::env(BANK_MACRO_GAP)}]
}

set y [expr {[$core yMin] / $dbu}]
foreach name [lsort -dictionary $east] {
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  set y [expr {$y + $macro_height + $::env(BANK_MACRO_GAP)}]
}
