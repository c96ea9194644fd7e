source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
source $::env(FLOW_OUTLINE)
source flow/clock_balance.tcl
load_corners 7_repair

set_routing_layers -signal $signal_layers

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [to_microns $x] [to_microns $y]]
}

proc port_xy {name} {
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {name master xy input} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    lassign $xy x y
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::clock_cells $name
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set clock_cells {}
set tree_nets {}
set core_left [expr {[lindex $floorplan_core 0] + 2.0}]

# root gates beside their clock pins, ungated registers on a buffer of their own
set gated_nets {}
foreach port {clk_core clk_fft} {
    set net [port_net $port]
    set gate ""
    set free {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
            set gate [$iterm getInst]
        } else {
            lappend free $iterm
        }
    }
    if {$gate eq ""} {
        error "no root gate on $port"
    }
    lassign [port_xy $port] pin_x pin_y
    if {![$gate isFixed]} {
        $gate setLocation [microns $core_left] [microns $pin_y]
        $gate setPlacementStatus PLACED
    }
    puts "root gate [$gate getName] beside $port at [lmap v [$gate getLocation] { to_microns $v }]"
    set free_net [add_buffer ${port}_free $tap_master [list [expr {$core_left + 8}] $pin_y] $net]
    move_loads $free $free_net
    lappend tree_nets [$free_net getName]
    dict set gated_nets $port [[$gate findITerm GCLK] getNet]
    dict set gate_xy $port [list [expr {$core_left + 4}] $pin_y]
}

# clk_fft and clk_apb: trees from the gate and from the pin. The SRAM clock pins of clk_fft get
# taps of their own straight from the gate, as those of clk_core do from the trunk: inside the
# gate's tree the tree builder put them up to 0.6 ns ahead of the registers. The taps hang on a
# buffer beside the gate, which alone drives their long wires to the FIFO rows. That buffer joins
# the gate's output only after the tree is built, or the tree builder would hang it three levels
# down the tree like a register.
set fft_macros {}
set fft_macro_pins {}
foreach iterm [[dict get $gated_nets clk_fft] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend fft_macro_pins $iterm
    }
}
set fft_gate_inst [[[dict get $gated_nets clk_fft] getFirstOutput] getInst]
if {[llength $fft_macro_pins]} {
    set fft_feed_input [odb::dbNet_create [block] clk_fft_macro_feed_input]
    set fft_macro_feed [add_buffer clk_fft_macro_feed $trunk_master [dict get $gate_xy clk_fft] $fft_feed_input]
}
foreach iterm $fft_macro_pins {
    set name clk_fft_tap_[string map {. _ / _} [[$iterm getInst] getName]]
    set tap [add_buffer $name $macro_tap_master [iterm_xy $iterm] $fft_macro_feed]
    move_loads [list $iterm] $tap
    lappend fft_macros $name
    puts "macro tap $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
lappend tree_nets [[dict get $gated_nets clk_fft] getName] clk_apb

# clk_core trunk on the centre line of the central channel: a buffer beside the gate feeds the
# middle, and the trunk splits in halves from there down to the leaves. It ends above the west
# edge of the pocket, which holds no cells. Taken on to the east end, the trunk added 0.26 ns of
# insertion delay and 0.09 ns of skew.
set gated [dict get $gated_nets clk_core]
set loads {}
set gate_loads {}
foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        lappend gate_loads $iterm
    } else {
        lappend loads $iterm
    }
}
lassign $floorplan_channel trunk_left channel_bottom channel_right channel_top
set trunk_y [expr {($channel_bottom + $channel_top) / 2}]
set trunk_right [lindex $floorplan_pocket 0]
set span [expr {$trunk_right - $trunk_left}]
puts [format "clk_core trunk from %.1f to %.1f at y %.1f" $trunk_left $trunk_right $trunk_y]

set trunk_net [add_buffer clk_core_trunk $trunk_master [dict get $gate_xy clk_core] $gated]
set root $trunk_net
set middle [expr {$trunk_left + $span / 2}]
set root [add_buffer clk_core_trunk_feed $trunk_master [list [expr {($core_left + $middle) / 2}] $trunk_y] $root]
set level [list [list $middle [add_buffer clk_core_trunk_0_0 $trunk_master [list $middle $trunk_y] $root]]]
for {set depth 1} {$depth <= $trunk_levels} {incr depth} {
    set next {}
    set step [expr {$span / (2 ** ($depth + 1))}]
    set index 0
    foreach branch $level {
        lassign $branch x net
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $step}]
            lappend next [list $child_x [add_buffer clk_core_trunk_${depth}_$index $trunk_master [list $child_x $trunk_y] $net]]
            incr index
        }
    }
    set level $next
}
set leaves $level

# The engine's stage and multiplier gates each clock registers spread over the whole engine. One
# tree below each gate came out five levels deep and its registers 0.6 ns after those of the
# trunk's taps. Each gate is therefore cloned once for every trunk leaf that is nearest to some of
# its registers: the clone takes the gate's enable and test enable, sits at the centre of its
# registers and gets its clock from a tap on that leaf, so its tree is as local as a tap's. The
# tree below every gate is a root of the balance below, like a tap's.
proc nearest_leaf {x} {
    set best 0
    set best_gap 1e9
    for {set i 0} {$i < [llength $::leaves]} {incr i} {
        set gap [expr {abs($x - [lindex $::leaves $i 0])}]
        if {$gap < $best_gap} {
            set best $i
            set best_gap $gap
        }
    }
    return $best
}

set stage_gates {}
set leaf_gates {}
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach iterm $gate_loads {
    set gate [$iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isOutputSignal]} continue
        dict lappend groups [nearest_leaf [lindex [iterm_xy $sink] 0]] $sink
    }
    # a group of fewer than gate_group_min registers joins the larger of its neighbours
    foreach leaf [lsort -integer [dict keys $groups]] {
        if {[llength [dict get $groups $leaf]] >= $gate_group_min} continue
        set best ""
        foreach other [list [expr {$leaf - 1}] [expr {$leaf + 1}]] {
            if {[dict exists $groups $other] && ($best eq "" || [llength [dict get $groups $other]] > [llength [dict get $groups $best]])} {
                set best $other
            }
        }
        if {$best ne ""} {
            dict lappend groups $best {*}[dict get $groups $leaf]
            dict unset groups $leaf
        }
    }
    # A group whose registers spread further than gate_group_span from north to south is split
    # at its middle register, one clone for each half: the commit stage's gate on the west leaf
    # held registers beside both the output FIFO and the banks, and its tree came 0.37 ns after
    # the others.
    set parts {}
    dict for {leaf sinks} $groups {
        set ys [lsort -real [lmap sink $sinks { lindex [iterm_xy $sink] 1 }]]
        if {[lindex $ys end] - [lindex $ys 0] > $gate_group_span && [llength $sinks] >= 2 * $gate_group_min} {
            set middle [lindex $ys [expr {[llength $ys] / 2}]]
            set south {}
            set north {}
            foreach sink $sinks {
                if {[lindex [iterm_xy $sink] 1] < $middle} {
                    lappend south $sink
                } else {
                    lappend north $sink
                }
            }
            lappend parts [list $leaf $leaf [llength $south] $south] [list $leaf ${leaf}n [llength $north] $north]
        } else {
            lappend parts [list $leaf $leaf [llength $sinks] $sinks]
        }
    }
    set order [lsort -integer -decreasing -index 2 $parts]
    foreach entry $order {
        lassign $entry leaf label count sinks
        if {$entry eq [lindex $order 0]} {
            set inst $gate
            set net $gated_net
        } else {
            set inst [odb::dbInst_create [block] $gate_master [$gate getName]_leaf$label]
            foreach pin {GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] [$inst getName]_gclk]
            [$inst findITerm GCLK] connect $net
            move_loads $sinks $net
        }
        $net setSigType CLOCK
        lassign [centroid $sinks] x y
        $inst setLocation [microns $x] [microns $y]
        $inst setPlacementStatus PLACED
        dict lappend leaf_gates $leaf [list $y $inst]
        lappend tree_nets [$net getName]
        lappend stage_gates [$inst getName]
        puts "gate [$inst getName] on leaf $leaf: $count registers"
    }
}

# The gates of a leaf hang on feed buffers of at most gate_feed_fanout gates each, taken in the
# order of their height, so that no leaf drives more than the fanout limit.
dict for {leaf entries} $leaf_gates {
    set entries [lsort -real -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $gate_feed_fanout} {
        set insts [lmap entry [lrange $entries $first [expr {$first + $gate_feed_fanout - 1}]] { lindex $entry 1 }]
        set pins [lmap inst $insts { $inst findITerm CLK }]
        set feed [add_buffer clk_core_gate_feed_${leaf}_[expr {$first / $gate_feed_fanout}] $tap_master [centroid $pins] [lindex $leaves $leaf 1]]
        move_loads $pins $feed
    }
}

# each load to the nearest leaf in x; every macro clock pin gets a tap buffer of its own straight
# from the leaf, so that it is clocked ahead of the registers (macro inputs need hold)
set leaf_loads {}
foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set best 0
    set best_gap 1e9
    for {set i 0} {$i < [llength $leaves]} {incr i} {
        set gap [expr {abs($x - [lindex $leaves $i 0])}]
        if {$gap < $best_gap} {
            set best $i
            set best_gap $gap
        }
    }
    dict lappend leaf_loads $best $iterm
}
set core_registers {}
set capture_loads {}
set bank_leaf {}
dict for {i iterms} $leaf_loads {
    set leaf_net [lindex $leaves $i 1]
    set registers {}
    foreach iterm $iterms {
        if {[regexp {^(u_bank[0-9]+)\.read_data} [[$iterm getInst] getName] -> bank]} {
            dict lappend capture_loads $bank $iterm
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            set name clk_core_tap_[string map {. _ / _} [[$iterm getInst] getName]]
            set tap [add_buffer $name $macro_tap_master [iterm_xy $iterm] $leaf_net]
            move_loads [list $iterm] $tap
            puts "macro tap $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(u_bank[0-9]+)\.} [[$iterm getInst] getName] -> bank]} {
                dict set bank_leaf $bank $i
            }
        } else {
            lappend registers $iterm
        }
    }
    if {![llength $registers]} {
        puts "leaf $i at [format %.1f [lindex $leaves $i 0]]: no registers"
        continue
    }
    set tap [add_buffer clk_core_tap_$i $tap_master [centroid $registers] $leaf_net]
    move_loads $registers $tap
    lappend tree_nets [$tap getName]
    lappend core_registers clk_core_tap_$i
    puts "leaf $i at [format %.1f [lindex $leaves $i 0]]: [llength $registers] registers"
}

# The capture registers of each bank SRAM hang on a tap of their own from the leaf of the SRAM's
# tap, so that the balance can clock them capture_clock_lag after the other registers while the
# SRAM leads by bank_clock_lead: the bank read takes the whole 10 ns cycle. With the leaf in
# common, the derates act only on the two branches below it.
set core_captures {}
dict for {bank iterms} $capture_loads {
    set xy [centroid $iterms]
    set name clk_core_capture_$bank
    set tap [add_buffer $name $tap_master $xy [lindex $leaves [dict get $bank_leaf $bank] 1]]
    move_loads $iterms $tap
    lappend tree_nets [$tap getName]
    lappend core_captures $name
    puts "capture tap $name: [llength $iterms] registers"
}
$gated setSigType CLOCK
global_connect

clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size \
    -max_skew $tree_max_skew -apply_ndr none
report_cts -out_file $results/9_cts.tree.txt

if {[llength $fft_macro_pins]} {
    set feed_pin [[[block] findInst clk_fft_macro_feed] findITerm A]
    $feed_pin disconnect
    $feed_pin connect [[$fft_gate_inst findITerm GCLK] getNet]
    odb::dbNet_destroy $fft_feed_input
}

# The trees below the taps, the gates, the ungated registers and the macro taps are built apart,
# so each is padded with delay cells at its root up to the latest register tree of clk_core. The
# other clocks are padded to the same latency, because scan shifts every domain on one clock and the
# ports are timed from the mean arrival of all registers in that mode. Macro taps stay ahead by
# macro_clock_lead, which the macros' input hold needs.
set balance_corner slow
set core_macros [lsearch -all -inline -glob $clock_cells clk_core_tap_u_*]
set latency [balance_roots clk_core [concat $core_registers $stage_gates clk_core_free] $core_macros 0.0 $core_captures]

set fft_gate [[[dict get $gated_nets clk_fft] getFirstOutput] getInst]
balance_roots clk_fft [list clk_fft_free [$fft_gate getName]] $fft_macros $latency

# The tree builder can leave several buffers at the clk_apb pin. One buffer in front of them
# gives the balance below a single root.
set apb_loads [[port_net clk_apb] getITerms]
if {[llength $apb_loads] > 1} {
    set pins [lmap iterm $apb_loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lassign [[[lindex $apb_loads 0] getInst] getLocation] x y
    insert_buffer -buffer_cell $apb_root_master -load_pins [get_pins $pins] \
        -location [list [to_microns $x] [to_microns $y]] -buffer_name clk_apb_root -net_name clk_apb_root_net
    lappend clock_cells clk_apb_root
    set apb_loads [[port_net clk_apb] getITerms]
}
if {[llength $apb_loads] != 1} {
    error "clk_apb has [llength $apb_loads] loads at its pin, not one tree root"
}
balance_roots clk_apb [list [[[lindex $apb_loads 0] getInst] getName]] {} $latency

foreach name $clock_cells {
    set_dont_touch [get_cells $name]
}
set_dont_touch [get_cells *_pad*]
detailed_placement
check_placement -verbose

reload_constraints
estimate_parasitics -placement
report_stage 9_cts

save_stage 9_cts
