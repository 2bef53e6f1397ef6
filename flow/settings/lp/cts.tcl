# Clock tree settings of the low-power derivative
