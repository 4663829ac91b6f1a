# Scan flop replacement for the top, as in the bank's scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  error "scan_swap: bled_ipt has no scan_en port"
}
set enable_net [$scan_enable getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Synchronizer stages
# The two stages of each synchronizer stay plain flops. The wrappers (ipt_sync, ipt_reset_sync)
# both name them sync_stage, and flat synthesis keeps that name in the instance path.
set synchronizers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential]
       && [regexp {^(.*)\.sync_stage\\?\[(\d+)\\?\]} [$inst getName] -> wrapper stage] } {
    dict lappend synchronizers $wrapper $stage
  }
}
if { ![dict size $synchronizers] } {
  error "scan_swap: no synchronizer flops (*.sync_stage) found"
}
dict for {wrapper stages} $synchronizers {
  if { [lsort -integer $stages] ne {0 1} } {
    error "scan_swap: synchronizer $wrapper has stages {$stages}, expected {0 1}"
  }
}

# Swap
# An instance keeps its place, so that the script also serves a placed database.
set dont_use {}
if { [info exists ::env(DONT_USE_CELLS)] } {
  set dont_use $::env(DONT_USE_CELLS)
}
set swapped {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [regexp {^SDF[HL]x} [$master getName]] || [regexp {^ICGx} [$master getName]]
       || [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  if { [regexp {\.sync_stage\\?\[} $name] } {
    incr kept
    continue
  }
  if { ![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour] } {
    error "scan_swap: $name is a [$master getName], which has no scan twin"
  }
  set twin_name SDFHx${drive}_$flavour
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    error "scan_swap: no scan twin $twin_name for $name"
  }
  foreach pattern $dont_use {
    if { [string match $pattern $twin_name] } {
      error "scan_swap: scan twin $twin_name of $name is a dont-use cell"
    }
  }
  if { [$inst getGroup] ne "NULL" } {
    error "scan_swap: $name belongs to group [[$inst getGroup] getName]"
  }

  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "scan_swap: $twin_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  if { $status ne "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr swapped $twin_name
}

if { ![dict size $swapped] } {
  error "scan_swap: no DFFHQN flop found"
}
set total 0
dict for {name count} $swapped {
  puts [format "Scan swap: %-24s %6d" $name $count]
  incr total $count
}
puts "Scan swap: $total flops replaced, $kept synchronizer flops in [dict size $synchronizers] synchronizers kept"
