# ROUTING LAYERS
# M1 serves pin access only. The global router applies the clock range only to clock nets that clock no
# register or SRAM, which are the trunk nets above the leaf buffers, clock gates included. Leaf nets take the
# signal range.
set_routing_layers -signal M2-M7 -clock M6-M7
# M6 and M7 lose one track in eight and one in four to the reserved-track obstructions, which the router
# already counts, so they take no further adjustment. With 0.25 there, the trunk overflowed in the dense clock
# regions of route-r1; with none it routed without overflow on the same database (probe of route-r1).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0
