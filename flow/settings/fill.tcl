# Fill keep-outs by net, in um from the net's own metal
# The kit's least space from fill to metal (0.42 um) serves every net not named here.
set fill_keepout_clock 2.0
# Nets of paths with little setup slack at the slow corner, unfilled: {slack_ns keepout_um} pairs,
# the first that a net's worst slack lies under applies.
set fill_keepout_slack {{0.4 2.0} {0.8 1.0}}
# Nets that break a slew, capacitance or fanout limit or fail setup on a trial fill's extraction
set fill_keepout_limit 2.0
