rxc_top placement 2: on the placed partition's abstract
=======================================================

The top of commit 8fe9966 (its RTL is that of 161c6c4) was synthesized with the four partitions as
hardened blocks, described by the LEF abstract and the slow and fast timing
views written from run ``lane-place-2``'s placed partition, and placed on its
designed floorplan. A first placement on a stand-in abstract, sized from the
planned 112 x 56 um outline, had given WNS 0.0 ps; it only served to develop
the floorplan and is not recorded further.

The die is 743.0 x 155.3 um. The partitions (171.7 x 85.9 um) stand in a row
along the south edge with 10.8 um channels. Each lane's three 32x46 memories
stand north of it, and the two 64x256 coefficient memories and the 256x64
kernel memory over the channel between lanes 1 and 2.

First synthesis of the top's own logic, the flat netlist as placed and the
same RTL mapped by unit without flattening:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_result``
     - 7,259
   * - ``u_corner_turn``
     - 2,086
   * - ``u_window``
     - 1,275
   * - ``u_coef_store``
     - 1,072
   * - ``u_command``
     - 912
   * - ``u_pass``
     - 292
   * - ``u_deskew``
     - 279
   * - ``u_kernel_store``
     - 151
   * - reset synchronizer, clock mux, own logic
     - 10
   * - flat netlist as placed
     - 15,766

The result FIFO of 40 64-bit words is the largest unit. The top's own size is
within the planned 16,000 cells.

From the stage report::

   setup slow: WNS -10.3 ps, TNS -49.8 ps
   cell area 66836.1 um2, core 113421.3 um2, utilization 58.9%
   cells 17637 (taps 8856 apart): flops 4688 (scan 4686), buffers 3125, inverters 1860
   threshold: LVT 5403 (30.6%) RVT 12215 (69.3%) SLVT 0 (0.0%)
   -10.3   10  u_pass.current_slot[0]$_SDFFE_PN0P_ -> u_lane2/mx_a[37]
    -9.8   10  u_pass.current_slot[0]$_SDFFE_PN0P_ -> u_lane2/mx_a[34]
     2.7   11  u_pass.current_slot[0]$_SDFFE_PN0P_ -> u_lane0/mx_a[45]

The utilization counts the partitions as placed area. The floorplan check
(``scripts/check_floorplan.py``) passes on this database: channels of 10.8 um,
halos round all 15 memories, 441 pins on their edges, two chains of 2,343
flops on the core clock, routing to M7.

Diagnosis
---------

Every failing endpoint is the second cycle of the corner-turn read, as
planned: the slot select that ``u_pass.current_slot`` drives, the zeroing of
absent lanes and the wire to the partition's ``mx_a`` port register. Lane 2's
ports are the farthest from the select logic, which the placer put at the
west end of the central cluster. The miss of 10 ps is within the 47 ps (5% of
the period) allowed at this stage. Its fixes are for the clock-tree stage:
useful skew at the partition's port registers is not available, so the
candidates are a copy of the slot select beside each partition, and keeping
the select logic between lanes 1 and 2.

Not checked: clock tree (hold is reported with ideal clocks, -200 ps at the
fast corner, mostly the memories' 50 ps hold need on their inputs), routing,
IR drop. The partition is timed by views from its placed database, which
carry no clock tree.

.. image:: img/rxc_top_place.png
