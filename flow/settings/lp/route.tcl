# Routing settings of the low-power derivative

# Port buffers
set keep_port_buffers 1
