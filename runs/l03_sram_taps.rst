l03: the derivative's SRAM taps
================================

The plan bounds the SRAMs' clock lead over the flops' mean to 0.2 to 0.8 ns
on the filled extraction at both corners. The clock-tree check judged the
lead at the slow corner only, where the derivative reads 0.242 to 0.723 ns.
``make check-sram-lead``, which judges each SRAM group at both corners, found
two of the derivative's nine groups under 0.2 ns at the fast corner, on the
filled and the unfilled extraction alike::

    FAIL sram_clock_channel_a_lo33727: 2 SRAMs clocked 0.1681 to 0.1685 ns ahead of the flops' mean (1.274 ns) at the fast corner, within 0.2 to 0.8 ns
    FAIL sram_clock_compare_lower33723: 2 SRAMs clocked 0.0954 to 0.0954 ns ahead of the flops' mean (1.274 ns) at the fast corner, within 0.2 to 0.8 ns

The tree stage aims each group at 0.5 ns at the slow corner, and the lead
shrinks to about 0.4 of its slow figure at the fast corner. compare_lower
had the least lead at the slow corner too (0.242 ns). Its feed buffer stood
in the compare_upper band, and its output wire ran 1.2 mm out of that band
and into the compare_lower band through its east mouth. channel_a_lo took
its tap from a net one level later than the leaf beside its feed.

The fix
-------

``lp/sram_taps.tcl`` is a stage of the derivative between the route and the
GDS (``make taps LEVEL=lp``, run by ``make lp``). On the routed database it
moves two feeds to earlier nets of the ungated tree, routes only the changed
nets again with every other routed net held, and places the fill cells again:

============= ===================================== ======================== ============================
Group         Tap before                            Tap after                Other change
============= ===================================== ======================== ============================
channel_a_lo  ``clknet_3_0_0_clock_region_933336``  ``clknet_leaf_0_clock_   none, 13 um of new stub
                                                    region_933336``
compare_lower ``clknet_0_clock_region_333330``      ``clknet_leaf_7_core_    feed buffer moved from
                                                    clk``, the input of      (316.80, 1474.20) to
                                                    ``clock_region_333710``  (836.16, 1466.64) um
============= ===================================== ======================== ============================

Five nets are routed again and one cell moves. The router reports no DRC and
no antenna violation. Every flop's clock path is as before. The other seven
groups keep their taps.

Before and after
----------------

On the unfilled extraction, from ``checks/sram_lead.tcl``,
``checks/clock_tree.tcl`` and ``checks/fill_timing.tcl``:

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
SRAM lead, slow                 0.247-0.719 ns   0.493-0.721 ns
SRAM lead, fast                 0.098-0.331 ns   0.225-0.331 ns
channel_a_lo, slow and fast     0.462, 0.169 ns  0.706, 0.267 ns
compare_lower, slow and fast    0.247, 0.098 ns  0.617, 0.271 ns
core_clk skew, slow and fast    0.285, 0.195 ns  0.285, 0.195 ns
setup, functional, slow         +0.291 ns        +0.270 ns
setup, shift, slow              +0.734 ns        +0.734 ns
hold, least over corners        +0.094 ns        +0.094 ns
electrical misses               0                0
=============================== ================ ================

The setup loss is the price of the earlier SRAM clock: the path into
``u_bank0.u_data_lo.u_macro/A_DIN[58]`` went from +0.488 to +0.270 ns and is
now the worst, while the paths out of those SRAMs gained 0.24 ns.
compare_lower's SRAMs keep at least 2.4 ns of slack in and out.

With fill, after the fill stage of release 1.3:

=============================== ================ ================
Figure, with fill               Release 1.2      Release 1.3
=============================== ================ ================
SRAM lead, slow                 0.242-0.723 ns   0.496-0.724 ns
SRAM lead, fast                 0.095-0.330 ns   0.223-0.330 ns
core_clk skew, slow and fast    0.298, 0.201 ns  0.299, 0.201 ns
setup, functional, slow         +0.275 ns        +0.213 ns
setup, shift, slow              +0.532 ns        +0.505 ns
hold, least over corners        +0.096 ns        +0.097 ns
electrical misses               0                0
=============================== ================ ================

Release 1.2's column is its shipped fill on the routed layout before this
change (run l02), and release 1.3's is ``make check-fill-timing LEVEL=lp``
and ``make check-sram-lead LEVEL=lp`` on the build that this stage made. The denser fill
costs another 0.057 ns on the worst path into
``u_bank0.u_data_lo.u_macro/A_DIN[58]``.

Sign-off of the derivative with these taps and its fill (release 1.3's record
run of f626d18) reads setup +0.270 ns (+0.291 ns before), hold +0.094 ns
(+0.094 ns), power 45.12 mW on the workload (45.13 mW) and IR drop 0.165%,
and its wire length is 540 um shorter.

What was not run
----------------

The lead is read on the rising clock edge, as the clock-tree check reads it.
The released revisions' trees were not changed. Their groups at the fast
corner are 0.190 to 0.239 ns (frozen) and 0.188 ns at the least (ECO), so
compare_lower on both, and channel_a_lo and channel_b_lo on the frozen
revision, stay under 0.2 ns. The plan holds their clock trees as built.
