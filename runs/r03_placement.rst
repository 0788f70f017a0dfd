r03: placement at 6 lanes
=========================

The whole flow ran from synthesis to detailed placement on the 6-lane RTL:
47,140 synthesized cells (44,972 logic), a core of 3,142.72 by 2,094.40 um
(die 3,162.72 by 2,114.40 um) sized for 45%, eight scan chains, and
timing-driven global placement after high-fanout buffering. The stage report
reads::

    scan_chain 0 pix_clk flops 822
    scan_chain 6 reg_clk flops 47
    scan_chain 7 servo_clk flops 58
    worst_setup_slack_ns 1.177 tns_ns 0.000
    placed_cells 100756 cell_area_um2 441551 utilization 0.4709

``placed_cells`` counts the 49,443 tap cells too, so 51,323 cells and macros
are placed. The early sign-off run on this database passes lock,
constrained, exceptions, sdc and the tap rule.

.. image:: r03_placement.png

The worst path is a bank read, from the falling edge at the SRAM to its read
register::

    u_ref_banks.g_bank[3].u_bank.u_macro/dout1[10] (sky130_sram_2kbyte_1rw1r_32x512_8)
    wire15184 ... wire15174 (eleven buffers)
    rd_data[106]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)     1.177   slack (MET)

The read register was placed far from its bank, so the 3.4 ns half-cycle
budget is spent on wire. The plan wants every read registered within 100 um
of the ``dout1`` pins. This slack has ideal clocks, and a macro clocked
earlier or later than its register by the tree will move it by the skew. The
read registers are not yet held next to their banks by a region, so this
stays open.

==========================  =========  ===========
figure                      r02 (8)    r03 (6)
==========================  =========  ===========
worst setup slack (ns)      +0.85      +1.177
TNS (ns)                    0          0
utilization                 not run    47.1%
==========================  =========  ===========

Not run on this database: clock tree, global and detailed routing, hold,
static drop with the workload's power, and every layout check of sign-off.
