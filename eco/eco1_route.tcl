# Hessian-TSA metal fix 1, routing of the changed nets

# Read the patched design from its DEF
# The held nets are turned into special wiring below, which fails on a design read from a database.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def build/eco1/build/flow/5_eco_netlist.def
set block [ord::get_db_block]

set channel [open build/eco1/build/flow/eco1_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
    set changed_net($name) 1
}

# Hold every other net as special wiring of its own name
# The router neither routes nor moves special wiring, so these shapes stay exactly as released.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed_net([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco1: [$net getName] has a generated via, which this step does not hold"
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco1: held $held nets as $shapes special shapes"

# Route the changed nets on M2 to M4 alone
# Their pins may still be reached on M1. The masks of M5 and up and of V4 and up stay as released.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc build/eco1/build/flow/5_eco_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M4

# Fail on a routing violation or an open net
if {[file size build/eco1/build/flow/5_eco_route_drc.rpt] != 0} {
    error "eco1: the router left violations, listed in build/eco1/build/flow/5_eco_route_drc.rpt"
}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco1: $name was not routed"
    }
}

# Write the changed nets' routes
write_def build/eco1/build/flow/5_eco_routes.def
