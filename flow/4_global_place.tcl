source flow/common.tcl
source flow/ties.tcl
source flow/spares.tcl
load_stage 3_pdn

set_routing_layers -signal $signal_layers

# The revision ties and their nets stay as synthesized, so that a metal-only change can move a
# revision bit's load from one level to the other.
set revision_count 0
foreach inst [[block] getInsts] {
    if {[string match $revision_ties [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision_count
    }
}
if {$revision_count != $revision_bits} {
    error "$revision_count revision ties match $revision_ties, not $revision_bits"
}

# buffers of synthesis go, so that repair buffers by place
remove_buffers

# Each bank SRAM output drives its capture register alone and stays free of repair buffers: a
# buffer there raised the slew at the register and its setup by 0.25 ns, which the one-cycle read
# at 10 ns cannot spare.
set read_nets 0
foreach inst [[block] getInsts] {
    if {![string match u_bank*.u_sram.u_sram [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            incr read_nets
        }
    }
}
if {$read_nets != 4 * 64} {
    error "$read_nets bank SRAM output nets, not 256"
}

# The root clock gates stand fixed beside their clock pins on the west edge, so that each tree
# starts at the edge and its enable register is placed near the gate.
foreach port $root_clock_ports {
    set bterm [[block] findBTerm $port]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set west [[[block] getCoreArea] xMin]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $west && [$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
            set gate_row $row
        }
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set box [$gate_row getBBox]
            $inst setOrient [$gate_row getOrient]
            $inst setLocation [expr {[$box xMin] + [microns $root_gate_offset]}] [$box yMin]
            $inst setPlacementStatus FIRM
            puts "root gate [$inst getName] beside $port"
        }
    }
}

# the tie nets are split by place below, so placement must not buffer them
set ties [tie_nets $tie_ports]
set_dont_touch $ties
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Tie cells by place, a few loads each, in place of one tie cell for each value with a buffer
# tree across the die. The loads are SRAM bit-mask and BIST pins and the reset pins of flops
# without a reset.
unset_dont_touch $ties
set count [group_ties $tie_ports $tie_span $tie_fanout]
puts "ties: $count tie cells"

set count [add_spare_cells $spare_regions $spare_group $tie_fanout]
puts "spares: $count cells"
global_connect

save_stage 4_global_place
