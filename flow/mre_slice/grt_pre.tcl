# Reserve for detailed routing by layer, below the platform's quarter. With
# it the detailed router still ends clean within ten passes. M6 over the
# header buffer carries the 512 bits that cross it, the high half's write
# data and the low half's read data, and has no pins to reach there, so it
# keeps none.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M5 0.1
set_global_routing_layer_adjustment M6 0.0
