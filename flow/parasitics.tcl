# Wire values for estimates before extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Signals stay on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
