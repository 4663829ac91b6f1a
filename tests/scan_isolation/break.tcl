# Bad input for scripts/scan_isolation.tcl: one gate input moved onto a scan input's net
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^AND2x} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm A]
    $pin disconnect
    $pin connect $scan_net
    puts "scan isolation break: [$inst getName]/A now on [$scan_net getName]"
    break
  }
}
write_db $::env(SCAN_BROKEN_DB)
