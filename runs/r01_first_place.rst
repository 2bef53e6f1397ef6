r01: first placement of the full RTL
====================================

The first complete top (``rtl/pyroxene_l2c.v`` with its units) was taken
through ``make place``: synthesis, floorplan, scan swap, power grid, first
placement, chain stitching, timing-driven placement and setup repair. The
inputs of synthesis had the content stamp ``bf3c2e84a723...``
(``build/pyroxene_l2c/synth.sha256``). The RTL was still being written at the
time, so these figures are a first look, not the design's.

Synthesis
---------

Synthesis gave 51,036 cells, of which 1,460 are buffers, so 49,576 without
buffers, with 15,250 registers and the 18 SRAMs. That is well under the 95,000
of the plan. Counted with their scan flops the cells take 1.33 mm2, which is
just below the plan's breakpoint of 1.35 mm2. At 62% and 3:2 the core would be
2,740 um wide, less than the 2,980 um that the macro rows need, so the
floorplan script widened it to the full arrangement:

================ ================================
Item             Value
================ ================================
core             2,980.32 x 1,988.28 um
die              3,000.48 x 2,010.96 um, 6.03 mm2
utilization      52.4% at the floorplan, 55.4% placed
bands            259 um each
corridor         115 um
spine            250 um
scan chains      15 of 985 or 986 flops on core_clk, 1 of 470 on fab_clk
================ ================================

Placed timing
-------------

Setup at the slow corner, with ideal clocks and estimated wires:

==================== ======== ======== ========= ======== =====================
Mode                 WNS (ns) TNS (ns) Hold (ns) Overflow Cell area (um2)
==================== ======== ======== ========= ======== =====================
func, after repair   -0.294   -17.2    -0.542    0.0996   1,511,085
shift, after repair  +1.004   0        -0.542    0.0996   1,511,085
==================== ======== ======== ========= ======== =====================

Repair started from 1,688 failing endpoints and left 179. The worst path of
each group of endpoints:

============================ ======== ======================================
Endpoint                     Slack    Start
============================ ======== ======================================
``u_port2.head_word``        -0.294   ``u_port2.head_index_q[1]``
``u_port0.head_word``        -0.287   ``u_port0.head_index_q[0]``
``u_port0.rsp_data``         -0.263   ``u_bank0.capture_high_q[41]``
``u_port1.rsp_data``         -0.257   ``u_bank0.capture_high_q[41]``
``u_port2.rsp_data``         -0.243   ``u_bank0.capture_high_q[41]``
``u_port3.rsp_data``         -0.242   ``u_bank0.capture_high_q[41]``
``u_port3.head_word``        -0.217   ``u_port3.head_index_q[2]``
``u_bank1.capture_check_q``  -0.146   ``u_bank1.u_check.u_macro/A_DOUT[5]``
``u_bank2.capture_check_q``  -0.120   ``u_bank2.u_check.u_macro/A_DOUT[5]``
``u_wq.mc_wr_addr``          -0.086   ``u_bank0.capture_high_q[41]``
``u_port1.head_word``        -0.061   ``u_port1.head_index_q[1]``
``u_port2.req_ready``        -0.029   ``u_bank0.capture_high_q[41]``
``u_port3.req_ready``        -0.011   ``u_bank0.capture_high_q[41]``
============================ ======== ======================================

Two kinds of path set the worst slack. In each port the head index selects one
of 16 entries and the SEC-DED check and correction follows in the same cycle,
so about 30 levels of logic remain after repair::

    u_port2.head_index_q[1]/Q (sg13g2_sdfrbpq_2)         0.364
    _061783_/Y (sg13g2_nor2_1), slew 1.06 ns             3.110
    ... 14 xnor2/xor2 levels of the syndrome ...
    u_port2.head_word[67]/D                              7.689   required 7.750 less setup

The other kind runs from a bank's captured read word through its correction to
the response registers of all four ports, across the die in one cycle. The
same captured word also reaches ``mc_wr_addr`` and ``req_ready``. Registering
the selected entry before the decoder, and the corrected word once in the
spine before the ports, should take both off the critical list. The check-bit
capture of banks 1 and 2 misses by up to 0.15 ns. The 6.4 ns read leaves
about 0.8 ns for the wire to the capture flop, and we have not yet looked at
where those flops were placed.

What was not checked
--------------------

Hold is shown before the clock tree and with ideal clocks, so its figure only
marks the SRAM inputs that will need delay. No clock tree, routing, extraction
or fast corner was run. The early sign-off check was not run on this layout,
because the sign-off configuration still names a single SDC. The plan's narrow
arrangement for a design below 1.35 mm2 (check-bit macros in the bands) is not
implemented in the floorplan script, so this run used the full-width
arrangement at 52% utilization.

.. image:: r01_placed.png
   :width: 600
