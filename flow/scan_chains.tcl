source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set folder $handoff/$design
set_thread_count $threads

foreach lib [cell_libs TT $vt_list] { read_liberty $lib }
foreach master $macros { read_liberty [macro_lib $master] }
foreach block $blocks { read_liberty $handoff/$block/${block}_TT.lib }
read_verilog $folder/$design.v
link_design $design

# CHAINS OF THE PARTITIONS
# {block {chain {scan_in length inversions flops}}}, where flops holds {name cell inversions}
# for each flop from scan-in to scan-out, as the block's own tables give them
set block_chains {}
foreach block $blocks {
    set flops {}
    set file [open $handoff/$block/scan/${block}_flops.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] chain position flop cell inversions
        dict lappend flops $chain [list $flop $cell $inversions]
    }
    close $file
    set file [open $handoff/$block/scan/${block}_chains.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] chain scan_in scan_out length inversions
        dict set block_chains $block $scan_out [list $scan_in $length $inversions [dict get $flops $chain]]
    }
    close $file
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "scan chains: [get_full_name $pin] is not connected" }
    return $net
}

proc pin_of {cell name} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} { error "scan chains: [get_full_name $cell] has no pin $name" }
    return $pin
}

# WALK FROM SCAN-OUT TO SCAN-IN
# Each net has one driver, so a chain is followed backwards from its scan output: through
# buffers and hold cells, inverters (counted), scan flops (each inverts, since SDFH has only
# QN) and, at the top, the partitions' own chains.
proc walk {scan_out} {
    global block_chains
    set net [get_nets $scan_out]
    set inversions 0
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set port [get_ports -quiet [get_full_name $net]]
            if {$port eq "" || [get_property $port direction] ne "input"} {
                error "scan chains: $scan_out meets [get_full_name $net], which has no driver"
            }
            if {![string match scan_in* [get_full_name $port]]} {
                error "scan chains: $scan_out starts at [get_full_name $port], not at a scan input"
            }
            return [list [get_full_name $port] $inversions [lreverse $flops]]
        }
        set pin [lindex $drivers 0]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {[dict exists $block_chains $master]} {
            set port [get_property $pin lib_pin_name]
            if {![dict exists $block_chains $master $port]} { error "scan chains: $scan_out meets $name/$port" }
            lassign [dict get $block_chains $master $port] inner_in length inner_inversions inner_flops
            foreach flop [lreverse $inner_flops] {
                lassign $flop flop_name flop_cell flop_inversions
                lappend flops [list $name/$flop_name $flop_cell [expr {$flop_inversions + $inversions}]]
            }
            incr inversions $inner_inversions
            set net [net_of [pin_of $cell $inner_in]]
        } elseif {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "QN"} {
            incr inversions
            lappend flops [list $name $master $inversions]
            set net [net_of [pin_of $cell SI]]
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set net [net_of [get_pins -of_objects $cell -filter "direction == input"]]
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            incr inversions
            set net [net_of [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            error "scan chains: $scan_out meets $name ($master), which is no scan flop, buffer or inverter"
        }
    }
    error "scan chains: $scan_out does not reach a scan input"
}

# TABLES
# Position 1 is the flop next to scan-in. A flop's inversions count those between the value it
# holds and the scan-out port, its own output included.
set outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
file mkdir $folder/scan
set chains [open $folder/scan/${design}_chains.csv w]
set order [open $folder/scan/${design}_flops.csv w]
puts $chains "chain,scan_in,scan_out,length,inversions"
puts $order "chain,position,flop,cell,inversions_to_scan_out"
set total 0
foreach scan_out $outputs {
    regexp {\[(\d+)\]$} $scan_out -> chain
    lassign [walk $scan_out] scan_in inversions flops
    regexp {\[(\d+)\]$} $scan_in -> chain_in
    if {$chain_in != $chain} { error "scan chains: $scan_out starts at $scan_in" }
    puts $chains "$chain,$scan_in,$scan_out,[llength $flops],$inversions"
    set position 0
    foreach flop $flops {
        lassign $flop name cell flop_inversions
        puts $order "$chain,[incr position],$name,$cell,$flop_inversions"
    }
    incr total [llength $flops]
    puts "scan chains $design: chain $chain from $scan_in, [llength $flops] flops, $inversions inversions"
}
close $chains
close $order

# Every scan flop, the partitions' included, must lie on exactly one chain.
set scan_flops [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]
foreach block $blocks {
    set count [llength [get_cells -quiet -filter "ref_name == $block" *]]
    set per_block 0
    dict for {port chain} [dict get $block_chains $block] { incr per_block [lindex $chain 1] }
    incr scan_flops [expr {$count * $per_block}]
}
puts "scan chains $design: [llength $outputs] chains, $total flops on them, $scan_flops scan flops in the netlist"
if {$total != $scan_flops} { error "scan chains: $total flops on the chains, $scan_flops in the netlist" }
