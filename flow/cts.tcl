# Clock tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 4_place
set_parasitics
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set clock_layers {M5 M6}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Clock wires are estimated on the layers they are routed on. The platform's
# single clock value (51 ohm/um) is M2's, and would give the tree about 60%
# more insertion than it will have.
set_wire_rc -clock -layers $clock_layers

# Macro clock pins
# They leave the tree while it is built, so that the builder does not put the
# 20 macros on a branch of their own, and join the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    if { [[$pin getNet] getName] ne "clk" } {
      error "macro [$inst getName] is clocked from [[$pin getNet] getName]"
    }
    $pin disconnect
    lappend macro_pins $pin
  }
}

# Clock gates in SLVT, like the tree's buffers
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L" } {
    $inst swapMaster $gate_master
  }
}

# Tree
# The root buffer is a BUFx24 and the tree is built of BUFx12, both SLVT: in
# LVT the flops' mean latency came out at 432 ps at the slow corner, against
# the 350 ps that the specification allows, and 372 ps in SLVT. Leaf clusters
# of 30 sinks within 60 um, in place of 20 within 50, cut the spread of the
# flops' latencies from 98 to 71 ps and the tree from 3,600 buffers to 1,600,
# for 7 ps more mean latency.
# The root stands at the centre of the sinks, 250 um from the southwest pin.
# -repair_clock_nets repeats that wire with three BUFx12f, which bring the
# root's input to about 115 ps at the slow corner. Repeating it in BUFx24
# alone was 35 ps slower (run cts-02).
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

write_db $build/5_1_tree.odb
