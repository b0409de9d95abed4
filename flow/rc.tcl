# Parasitic estimates and routing layers
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
