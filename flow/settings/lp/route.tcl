# Routing settings of the low-power derivative
