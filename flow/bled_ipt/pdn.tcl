# Top power grid: rails and M5 straps in the top's own area, an M8 and M9 mesh over
# everything, and via stacks from M8 down to every M5 strap, the banks' supply pins included

source [file join [file dirname [info script]] geometry.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh pitch
# M8 and M9 straps are 1.92 um wide, just under the deck's 2 um limit, and at least 1 um
# apart, the deck's spacing beside any edge longer than 1 um. The drop analysis puts a bank's
# whole current into the middle of each of its M5 pin straps, and a 0.12 um strap has 3.9 ohm
# per um, so the nearest stacks must sit close to that middle. The M8 pitch is therefore a
# whole fraction of the distance between the two bank rows' middles, with the gap between a
# VDD and a VSS strap centred on both. Each net's nearest stack is then 1.46 um from the
# middle of every bank pin.
set mesh_width 1.92
set row_middle [expr {$fp::bank_height / 2.0}]
set row_distance [expr {$fp::die_height - $fp::bank_height}]
set mesh_pairs [expr {int($row_distance / (2 * ($mesh_width + 1.0)))}]
set mesh_pitch [expr {floor($row_distance / $mesh_pairs * 1000.0) / 1000.0}]
set mesh_spacing [expr {floor(($mesh_pitch / 2.0 - $mesh_width) * 1000.0) / 1000.0}]
if {$mesh_spacing < 1.0} {
  error "pdn: M8 straps only $mesh_spacing um apart"
}
set first_ground [expr {fmod($row_middle + ($mesh_width + $mesh_spacing) / 2.0, $mesh_pitch)}]

# Standard cell rails, straps and mesh
# M6 and M7 carry no straps, because the pass-through and the crossbars need their tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $first_ground
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 2.0

# Vias
# Cuts above M5 must stand further apart than pdngen's default arrays (V6 and V7 need 78 nm
# of pitch, V8 114 nm), so those connections get an explicit cut pitch. The top's own stacks
# from M5 to M8 keep two rows of cuts, because taller M6 pads would close tracks in the band.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Each bank brings its supply on M5 straps, and the stacks from the mesh land on them
# directly. Four rows of cuts on a 0.12 um strap bring the worst drop with each bank at the
# specification's SRAM power to 1.81%, against 2.19% with two rows and 1.60% with seven.
# Seven rows would close about a fifth of the M6 tracks over the banks, which the
# pass-through and the crossbars need, so the stacks stop at four.
define_pdn_grid -name bank -macro -cells ipt_bank -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
