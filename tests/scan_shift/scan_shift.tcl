# Scan shift simulation of the ipt_bank or bled_ipt netlist on Icarus
#
# Usage: tclsh tests/scan_shift/scan_shift.tcl NETLIST CHAINS WORK_DIR [-break]
#        tclsh tests/scan_shift/scan_shift.tcl -top NETLIST CHAINS BANK_NETLIST BANK_CHAINS WORK_DIR [-break]
# CHAINS is the stitcher's scan_chains.txt. The cell models are written from the kit's SS
# Liberty files under $FLOW_HOME. With -top, NETLIST is the top's and the banks' chains run
# through BANK_NETLIST. With -break, one flop in the middle of the second chain of the netlist's
# own level has its SI tied low, and the run must then fail. Exits 0 only when every chain shifts.

set top [expr {[lindex $argv 0] eq "-top"}]
if {$top} {
    set argv [lrange $argv 1 end]
    set fixed 5
} else {
    set fixed 3
}
if {[llength $argv] < $fixed} {
    puts stderr "usage: tclsh scan_shift.tcl NETLIST CHAINS WORK_DIR \[-break\]"
    puts stderr "       tclsh scan_shift.tcl -top NETLIST CHAINS BANK_NETLIST BANK_CHAINS WORK_DIR \[-break\]"
    exit 2
}
if {$top} {
    lassign $argv netlist_file chain_file bank_netlist_file bank_chain_file work_dir
} else {
    lassign $argv netlist_file chain_file work_dir
    set bank_netlist_file $netlist_file
    set bank_chain_file $chain_file
}
set break_chain [expr {"-break" in [lrange $argv $fixed end]}]
set here [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $here]]

proc fail {message} {
    puts stderr "scan_shift: $message"
    puts "scan_shift: 0 passed, 1 failed"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

foreach path [lsort -unique [list $netlist_file $chain_file $bank_netlist_file $bank_chain_file]] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $work_dir

# Chains
proc read_chains {chain_file} {
    set chains {}
    set members {}
    foreach line [split [read_text $chain_file] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain - - length]} {
            dict set chains $chain $length
            set current $chain
        } elseif {[string trim $line] ne ""} {
            dict lappend members $current [string trim $line]
        }
    }
    dict for {chain length} $chains {
        if {[llength [dict get $members $chain]] != $length} {
            fail "chain $chain has $length flops in its header and [llength [dict get $members $chain]] listed"
        }
    }
    return [list $chains $members]
}

# Every scan flop of a netlist must be on a chain.
proc check_count {netlist chains netlist_file} {
    set chained 0
    dict for {chain length} $chains {
        incr chained $length
    }
    set flops [llength [regexp -all -inline {\mSDF[HL]x\d+_ASAP7_75t_[A-Z]+\s} $netlist]]
    if {$flops != $chained} { fail "$netlist_file has $flops scan flops and the chains $chained" }
}

lassign [read_chains $bank_chain_file] bank_chains bank_members
if {[dict keys $bank_chains] ne {0 1 2 3}} { fail "$bank_chain_file lists chains {[dict keys $bank_chains]}, not 0 to 3" }
set bank_netlist [read_text $bank_netlist_file]
check_count $bank_netlist $bank_chains $bank_netlist_file

# The top's chains follow the banks' on the scan ports.
if {$top} {
    set netlist [read_text $netlist_file]
    set banks [llength [regexp -all -inline -line {^\s*ipt_bank\s+\S+\s*\(} $netlist]]
    if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $netlist -> msb]} { fail "$netlist_file has no scan_in bus" }
    lassign [read_chains $chain_file] own_chains members
    set first [expr {$banks * 4}]
    set expected {}
    for {set chain $first} {$chain <= $msb} {incr chain} {
        lappend expected $chain
    }
    if {$banks == 0 || [dict keys $own_chains] ne $expected} {
        fail "$chain_file lists chains {[dict keys $own_chains]}, the netlist's $banks banks leave {$expected}"
    }
    check_count $netlist $own_chains $netlist_file
    set chains {}
    for {set chain 0} {$chain < $first} {incr chain} {
        dict set chains $chain [dict get $bank_chains [expr {$chain % 4}]]
    }
    set chains [dict merge $chains $own_chains]
    set victim_chain [expr {$first + 1}]
} else {
    set netlist $bank_netlist
    set chains $bank_chains
    set members $bank_members
    set victim_chain 1
}

# Broken chain
if {$break_chain} {
    set victim [lindex [dict get $members $victim_chain] [expr {[dict get $chains $victim_chain] / 2}]]
    set victim [string map [list "\\\[" "\[" "\\\]" "\]"] $victim]
    set start [string first "\\$victim " $netlist]
    if {$start < 0} {
        set start [string first " $victim (" $netlist]
    }
    if {$start < 0} { fail "cannot find $victim in the netlist" }
    set stop [string first ");" $netlist $start]
    set instance [string range $netlist $start $stop]
    if {![regsub {\.SI\([^()]*\)} $instance ".SI(1'b0)" broken]} { fail "$victim has no SI connection" }
    set netlist [string replace $netlist $start $stop $broken]
    set netlist_file [file join $work_dir broken.v]
    set channel [open $netlist_file w]
    puts -nonewline $channel $netlist
    close $channel
    puts "scan_shift: SI of $victim tied low in $netlist_file"
}

# Cell models from Liberty
# Flops and latches get a 1 ns clock-to-output, so that a flop behind a longer buffer chain of
# the zero-delay clock tree still samples its neighbour's old state.
set masters {}
foreach text [lsort -unique [list $netlist $bank_netlist]] {
    foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $text] {
        dict set masters $master 1
    }
}
set libraries {}
foreach path [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
    if {![string match *SRAM* $path] && ![string match *FAKE* $path]} {
        lappend libraries [read_text $path]
    }
}
if {![llength $libraries]} { fail "no SS Liberty files under $::env(FLOW_HOME)" }

proc expression {text} {
    set text [string map {! ~ * & + |} $text]
    return [regsub -all {\m([01])\M} $text {1'b\1}]
}

proc cell_text {libraries name} {
    foreach library $libraries {
        set start [string first "cell ($name)" $library]
        if {$start >= 0} {
            set stop [string first "\n  cell (" $library [expr {$start + 1}]]
            if {$stop < 0} { set stop end }
            return [string range $library $start $stop]
        }
    }
    return ""
}

set models {}
dict for {master -} $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { continue }
    set text [cell_text $libraries $master]
    if {$text eq ""} { fail "no Liberty cell $master" }
    set inputs {}
    set outputs {}
    set pin_starts {}
    foreach {whole name} [regexp -all -inline -indices {\n\s*pin \((\w+)\)} $text] {
        lappend pin_starts [lindex $whole 0] [string range $text {*}$name]
    }
    set body {}
    for {set i 0} {$i < [llength $pin_starts]} {incr i 2} {
        set from [lindex $pin_starts $i]
        set to [expr {$i + 2 < [llength $pin_starts] ? [lindex $pin_starts [expr {$i + 2}]] : "end"}]
        set chunk [string range $text $from $to]
        set pin [lindex $pin_starts [expr {$i + 1}]]
        if {![regexp {direction : (\w+);} $chunk -> direction]} { fail "$master/$pin has no direction" }
        if {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
            if {[regexp {function : "([^"]*)";} $chunk -> function]} {
                lappend body "  assign $pin = [expression $function];"
            }
        }
    }
    if {[regexp {ff \((\w+),(\w+)\)\s*\{([^{}]*)\}} $text -> state inverse group]} {
        regexp {clocked_on : "([^"]*)";} $group -> clock
        regexp {next_state : "([^"]*)";} $group -> next
        set edge [expr {[string match !* $clock] ? "negedge [string range $clock 1 end]" : "posedge $clock"}]
        set body [linsert $body 0 "  reg $state;" "  wire $inverse = ~$state;" \
            "  always @($edge) $state <= #1 [expression $next];"]
    } elseif {[regexp {latch \((\w+),(\w+)\)\s*\{([^{}]*)\}} $text -> state inverse group]} {
        regexp {data_in : "([^"]*)";} $group -> data
        regexp {enable : "([^"]*)";} $group -> enable
        set body [linsert $body 0 "  reg $state;" "  wire $inverse = ~$state;" \
            "  always @* if ([expression $enable]) $state <= #1 [expression $data];"]
    } elseif {[regexp {clock_gating_integrated_cell : "?latch_posedge_precontrol"?;} $text]} {
        set enables [lsearch -all -inline -not -exact $inputs CLK]
        set body [list "  reg latched;" \
            "  always @* if (!CLK) latched <= [join $enables { | }];" \
            "  assign [lindex $outputs 0] = CLK & latched;"]
    } elseif {[regexp {\m(ff|latch|statetable)\s*\(} $text]} {
        fail "$master is sequential in a way this model writer does not know"
    }
    set ports [concat $outputs $inputs]
    set model "module $master ([join $ports {, }]);\n"
    foreach pin $inputs { append model "  input $pin;\n" }
    foreach pin $outputs { append model "  output $pin;\n" }
    append model [join $body \n] "\nendmodule\n"
    lappend models $model
}
set model_file [file join $work_dir cells.v]
set channel [open $model_file w]
puts $channel "// Written by tests/scan_shift/scan_shift.tcl from the kit's Liberty files\n`timescale 1ns/1ps\n"
puts $channel [join $models \n]
close $channel

# Simulation
set simulation [file join $work_dir scan_shift.vvp]
set sources [list $model_file $netlist_file [file join $project tb models fakeram_256x64.sv]]
if {$top} {
    lappend sources $bank_netlist_file [file join $project rtl common ipt_pkg.sv] \
        [file join $here scan_shift_top_tb.sv]
    set bench scan_shift_top_tb
} else {
    lappend sources [file join $here scan_shift_tb.sv]
    set bench scan_shift_tb
}
if {[catch {exec iverilog -g2012 -o $simulation -s $bench {*}$sources 2>@1} message]} {
    fail "iverilog: [string range $message 0 2000]"
}
set arguments {}
dict for {chain length} $chains {
    lappend arguments "+length$chain=$length"
}
if {[catch {exec vvp -n $simulation {*}$arguments 2>@1} output]} {
    fail "vvp: [string range $output 0 2000]"
}
puts $output

set passed [llength [regexp -all -inline -line {^PASS: chain} $output]]
set failed [llength [regexp -all -inline -line {^FAIL:} $output]]
if {$passed + $failed != [dict size $chains]} {
    incr failed [expr {[dict size $chains] - $passed - $failed}]
}
puts "scan_shift: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
