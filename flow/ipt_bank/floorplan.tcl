# Bank outline from the synthesized cell area
# The six macros stand in two full-height columns at the west and east core edges, so the rows
# between them must hold the standard cells at BANK_UTILIZATION. Flops still count at the area of
# their scan twin, since scan replacement comes after this step.

# ORFS applies the cell list only from placement on, and the timing repair at the end of this
# step would otherwise size and swap into barred cells.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
if { $site eq "NULL" } {
  error "floorplan: site $::env(PLACE_SITE) not found"
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

# Cell area
set cell_area 0.0
set scan_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour] } {
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if { $twin eq "NULL" } {
      error "floorplan: no scan twin for [$master getName]"
    }
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}
if { [llength $macros] != 6 } {
  error "floorplan: expected 6 macros in ipt_bank, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / $dbu}]
set macro_height [expr {[$macro_master getHeight] / $dbu}]

# Core and die
# The margin is a whole number of rows and of M4 tracks (0.048 um), so macros stacked from the
# core's lower edge keep their pins on track.
set margin 2.16
set halo $::env(MACRO_ROWS_HALO_X)
set rows_area [expr {($cell_area + $scan_area) / ($::env(BANK_UTILIZATION) / 100.0)}]
set core_height [expr {ceil((3 * $macro_height + 2 * $::env(BANK_MACRO_GAP)) / $row_height - 1e-6) * $row_height}]
set logic_width [expr {$rows_area / $core_height}]
set core_width [expr {ceil(($logic_width + 2 * ($macro_width + $halo)) / $site_width - 1e-6) * $site_width}]

# The top floorplan is drawn around a fixed bank outline, so a set width wins while the rows
# stay within one point of the utilization.
if {[info exists ::env(BANK_CORE_WIDTH)] && $::env(BANK_CORE_WIDTH) ne ""} {
  set fixed_rows [expr {($::env(BANK_CORE_WIDTH) - 2 * ($macro_width + $halo)) * $core_height}]
  set fixed_utilization [expr {100.0 * ($cell_area + $scan_area) / $fixed_rows}]
  if {$fixed_utilization > $::env(BANK_UTILIZATION) + 1.0} {
    error [format "floorplan: BANK_CORE_WIDTH %.3f puts the rows at %.1f%%, over %s%%" \
      $::env(BANK_CORE_WIDTH) $fixed_utilization $::env(BANK_UTILIZATION)]
  }
  puts [format "Bank floorplan: fixed core width %.3f um, rows at %.1f%%" $::env(BANK_CORE_WIDTH) $fixed_utilization]
  set core_width $::env(BANK_CORE_WIDTH)
}

set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "Bank floorplan: cells %.1f um2, %d flops add %.1f um2 as scan flops, rows %.1f um2 at %s%%" \
  $cell_area $flops $scan_area $rows_area $::env(BANK_UTILIZATION)]
puts "Bank floorplan: core $::env(CORE_AREA), die $::env(DIE_AREA)"
