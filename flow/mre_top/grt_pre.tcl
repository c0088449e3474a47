# Reserve for detailed routing by layer. The band's long crossbar and lookup
# wires run on M4 to M7 with few pins to reach, while M2 and M3 take the
# pin access of the dense logic at the die centre. The platform's even
# quarter left 23 tracks over there. M4 keeps 5%: on the layout of the
# mended slice, global routing left one M4 gcell edge in the band, at
# (448, 235) um, one track over 20 with free tracks beside it, and M4 has
# few pins to reach in the band.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0.1

# The tree spans the die, so its wires stay on M5 to M7, as its estimate
# after clock tree synthesis assumed.
set_routing_layers -clock M5-M7 -signal M2-M7
