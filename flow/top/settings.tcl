set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M7
