# Fill keep-outs of the low-power derivative
# A buffer output of its own went from under 0.25 pF unfilled to 0.33 pF against 0.30 with the shared
# margin, so nets within 1/1.4 of a limit keep fill away here (205 nets instead of 21).
set fill_limit_margin 1.4
