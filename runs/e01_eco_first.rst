e01: first layout step of the early-slot-release ECO
====================================================

``eco/cones.py``, ``eco/eco.tcl`` and ``eco/eco.mk`` apply ``eco/rtl.patch``
to the frozen routed database of r13h. The make include is not yet read by the
Makefile, and the run was made by hand with it added on the command line, in a
build folder outside the checkout, with four threads.

``eco/cones.py`` synthesizes nothing itself. It compares the frozen routed
netlist with a synthesis of the patched RTL by simulating both on 4,096 random
vectors (``scan_en`` and ``test_mode`` at 0), matching registers, ports and
SRAM pins by name, and writes the new and changed logic as an edit list, which
it proves against the patched netlist with a SAT solver before writing it.
It found the four new registers and 17 changed sinks (the slot-state registers
behind ``ended``, both tag SRAMs' enables and ``u_regs.rdata_q[0]``). The 21
``u_regs.inject_fields_q`` registers, which the whole synthesis had put behind
new clock gates, stay as frozen.

``eco/eco.tcl`` removes the fill, applies the edits, places the new cells with
every other cell locked, joins the new flops to a nearby clock leaf, reset net
and scan chain of their own clock, repairs only the new cells and nets, and
routes the touched nets again.

============================== =================================================
Item                           Result
============================== =================================================
cells added                    82 (69 logic cells, 4 scan flops, 9 buffers)
cells removed                  10
cells resized, moved           2, 0 (84 changed in all, against the limit of 300)
nets routed again              501
router DRC, antennas           none
new flops                      ``u_regs.esr_en_q`` in chain 15 on
                               ``clknet_leaf_4_fab_clk``, the two synchronizer
                               stages and ``u_seq.release_q`` in chain 6 on
                               existing core_clk leaves
scan shift                     all 16 chains pass in the routed netlist
equivalence                    routed netlist proved equal to the patched RTL
                               with ``scan_en`` and ``test_mode`` at 0
setup, slow corner             -0.563 ns on core_clk (``u_op.op2_cmd[0]`` to
                               ``u_seq.release_q``), -0.341 ns on fab_clk
                               (``ahb_haddr[2]`` to ``u_regs.rdata_q[0]``)
hold                           as frozen (+0.052 ns)
============================== =================================================

The timing is the flow's own extraction, scaled per corner. Setup is not met,
so the step is not finished. The equivalence job needs a template and make
variables in ``tools/``, which are not committed yet, so ``eco-equiv`` stops
with a message. The router also moved the wires of 37 clock nets whose
connections did not change, which a frozen clock tree may not allow. The ECO's
sign-off configuration, GDS, views, clock-tree check, DRC and LVS have not
been run. A wrong gate swapped into the patch left the equivalence check
undecided after 1,104 s (exit 2), so that bad input was not passed, but it was
not refuted either.
