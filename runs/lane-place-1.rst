rxc_lane placement 1: first synthesis at full size
==================================================

The first complete lane RTL was synthesized through ORFS (flat, LVT and RVT,
no SLVT) and placed on the designed floorplan: a 2:1 partition sized for 58%
starting utilization, lane pins on the south edge, the top-facing ports on
the north edge, M6 straps between free M6 bands. The RTL was the working tree
that became commit 012929e.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_transform``
     - 18,381
   * - ``u_matrix``
     - 11,311
   * - ``u_buffer_write``
     - 6,654
   * - ``u_integrator``
     - 4,606
   * - ``u_buffer_read``
     - 4,246
   * - ``u_inverse``
     - 1,456
   * - own logic, wrappers
     - 482
   * - flat netlist as placed
     - 60,037

The planned 28,000 cells were a rough estimate. Multipliers make up most of
the difference: the matrix forms 8 real 23x16 products a cycle for its two
complex units, and the first two transform stages have 4 each. The 48-entry
buffer adds 3,200 flip-flops and a 48:1 read multiplexer. ``MAC_UNITS`` stays
at 2, because 1 unit limits a lane to 200 MS/s and 3 gain nothing without a
coefficient cache. The specification's planned size was therefore corrected
to the synthesized figure. The count is below the locked ceiling of 56,000
times 1.5.

Placement
---------

From the stage report (slow corner, 5% derate, 28 ps uncertainty)::

   setup slow: WNS -167.2 ps, TNS -22030.6 ps
   cell area 8720.5 um2, core 14283.3 um2, utilization 61.1%
   cells 64491 (taps 1561 apart): flops 7613 (scan 7607), buffers 7115, inverters 8381
   -167.2   29  pass_coef[45]$_DFF_P_ -> u_matrix.partial_i_sum[22]$_DFF_P_/D
   -164.3   26  pass_coef[1]$_DFF_P_ -> u_matrix.partial_i_sum[16]$_DFF_P_/D

320 endpoints failed. Grouped by unit:

.. list-table::
   :header-rows: 1

   * - path family
     - endpoints
     - worst slack (ps)
     - levels
   * - coefficient port register to matrix carry-save sums
     - 153
     - -167.2
     - 16 to 32
   * - integrator clear to result and accumulator registers
     - 73
     - -59.5
     - 18 to 23
   * - FFT stage 0 and 1 twiddle registers to multiplier sums
     - 38
     - -30.1
     - 16 to 24
   * - corrected bin to inverse sums
     - 27
     - -29.7
     - 14 to 21
   * - buffer read state to window multiplier
     - 29
     - -11.9
     - 16 to 23

Diagnosis and fix
-----------------

The matrix formed the Booth rows and the whole carry-save tree of its
multipliers in one cycle from the coefficient port registers. The tree now
stops with 11 rows for a second cycle. The window select and weight, the
inverse transform's negation and the integrator's final product add each got
a register stage, and the twiddles are registered as values rather than as
an index. These changes are bit exact, and the bench passes all 12 runs.
The latency rose from 186 to 189 cycles. The second placement is recorded in
``lane-place-2.rst``.

Not checked in this run: clock tree, routing, hold with propagated clocks,
the partition's slew (the scan enable net had no buffer tree yet and
reported 7,680 slew violations).
