r04: read registers beside their banks
======================================

Run r03 showed bank read registers placed up to 1,287 um from their SRAM,
with eleven buffers on the half-cycle path. OpenROAD's placement fences
stopped with GPL-0304 here, so the placement stage now traces each macro's
read registers after global placement, moves them in front of its
``dout1`` pins and removes the buffers left on the old route. It also
buffers the scan enable (5,728 loads) before placing, repairs tie fanout and
keeps probe cells out of repair. From a clean build (``make place``, commit
7c1a094)::

    worst_setup_slack_ns 1.325 tns_ns 0.000
    read_register_distance_um 29.1 u_accumulator.g_acc\[1\].u_acc.u_macro/dout1[31]
    placed_cells 99505 cell_area_um2 436586 utilization 0.4701

==================================  ==========  ==========
figure                              r03         r04
==================================  ==========  ==========
worst setup slack at ss (ns)        +1.177      +1.325
farthest read register (um)         1,287       29.1
slew, capacitance, fanout misses    not read    0
==================================  ==========  ==========

The worst paths now run inside the loop filter (``loop_q[0]`` to
``integ_y[6]``). The flow's static drop estimate on this database, at 127 mW
with a fifth of the clock rate on the inputs and 5 mW a macro, is 14.6 mV on
VPWR (0.91%) and 15.6 mV on VGND (0.97%).

.. image:: r04_placement.png
