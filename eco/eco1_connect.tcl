# Hessian-TSA metal fix 1, spare connections

# Read the final drop's routed design as released
source flow/libraries.tcl
read_db build/snr/build/flow/6_final.odb
set block [ord::get_db_block]
set touched {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: net $name is not in the drop's layout"
    }
    return $net
}

# Move one pin onto a net, creating the net if it is new
# A spare and its tie net lose their dont_touch once a pin of theirs changes.
proc reconnect {instance pin net_name} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco1: instance $instance is not in the drop's layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: $instance has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::touched [$old getName]
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net_name
    puts "eco1: $instance/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# Check that each tapped net still carries the signal that the patch plan reads from it
# The names come from the drop's netlist, so a rebuilt drop with other names stops here.
foreach {net_name instance pin} {
    _052402_ _090966_ Y
    _052403_ _090967_ Y
    _020332_ _062337_ Y
    net4967 rebuffer4967 Y
    net3306 rebuffer3306 Y
    _010937_ u_regs.irq_enable$_SDFF_PP0_ QN
    _052693_ _091237_ Y
    _052780_ _091314_ Y
    net7618 hold7749 Y
    _045757_ _085173_ Y
    _032650_ _073656_ Y
    _032631_ _073637_ Y
    _045741_ _085157_ Y
} {
    set driver [[[$block findInst $instance] findITerm $pin] getNet]
    if {$driver eq "NULL" || [$driver getName] ne $net_name} {
        error "eco1: $net_name is not driven by $instance/$pin"
    }
}

# Build the abort enable's next state in the register file's cluster
# The OR of its hold and write terms is inverted, so the write takes !hwdata[1] and the hold the flop's QN.
reconnect spare_22_ao22_0 A1 _052402_
reconnect spare_22_ao22_0 A2 eco1_abort_enable_n
reconnect spare_22_ao22_0 B1 _052403_
reconnect spare_22_ao22_0 B2 _020332_
reconnect spare_22_ao22_0 Y eco1_abort_hold_n
reconnect spare_22_nor2_0 A eco1_abort_hold_n
reconnect spare_22_nor2_0 B net4967
reconnect spare_22_nor2_0 Y eco1_abort_enable_next

# Take the spare flop as the abort enable, between irq_enable and busy on the fabric chain
reconnect spare_22_flop_0 D eco1_abort_enable_next
reconnect spare_22_flop_0 SE net3306
reconnect spare_22_flop_0 SI _010937_
reconnect spare_22_flop_0 QN eco1_abort_enable_n
reconnect {u_regs.busy$_SDFFE_PP0P_} SI eco1_abort_enable_n

# Add the abort term to the interrupt's next state
# The AND gate that fed irq_done gets the new term on both inputs and passes it on, so its wire to the flop stays.
reconnect spare_22_ao22_1 A1 _052693_
reconnect spare_22_ao22_1 A2 _052780_
reconnect spare_22_ao22_1 B1 net7618
reconnect spare_22_ao22_1 B2 eco1_abort_enable_next
reconnect spare_22_ao22_1 Y eco1_irq_next
reconnect _091315_ A eco1_irq_next
reconnect _091315_ B eco1_irq_next

# Read the abort enable back as bit 1 of IRQ_ENABLE, in the cluster beside the read multiplexer
# _045757_ is the inverted bit 1 of words 5 to 7, and the read address is decoded bit by bit in its cone:
# _032631_ is !addr[4], _032650_ addr[2] | addr[3] and _045741_ addr[5] | addr[6]. The two NOR gates
# select word 4 with the enable set, and the AOI gate adds that to the inverted read bit.
reconnect spare_18_nor2_0 A _032631_
reconnect spare_18_nor2_0 B _032650_
reconnect spare_18_nor2_0 Y eco1_word4
reconnect spare_18_nor2_1 A _045741_
reconnect spare_18_nor2_1 B eco1_abort_enable_n
reconnect spare_18_nor2_1 Y eco1_word4_abort
reconnect spare_18_inv_0 A _045757_
reconnect spare_18_inv_0 Y eco1_read_bit1
reconnect spare_18_aoi22_0 A1 eco1_word4
reconnect spare_18_aoi22_0 A2 eco1_word4_abort
reconnect spare_18_aoi22_0 B1 eco1_read_bit1
reconnect spare_18_aoi22_0 B2 eco1_read_bit1
reconnect spare_18_aoi22_0 Y eco1_read_bit1_n
reconnect _090419_ B eco1_read_bit1_n

# Take the wires off every net whose pins changed
set touched [lsort -unique $touched]
set unrouted 0
foreach name $touched {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco1: [llength $touched] nets changed, $unrouted of them had wires: $touched"

# Save the patched design with its changed nets unrouted
file mkdir build/eco1/build/flow
set channel [open build/eco1/build/flow/eco1_nets.txt w]
puts $channel [join $touched \n]
close $channel
write_db build/eco1/build/flow/5_eco_netlist.odb
write_def build/eco1/build/flow/5_eco_netlist.def
