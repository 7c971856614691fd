rxc_lane placement 2: pipelined matrix and transform
====================================================

The RTL of commit 178b2e4, with the register stages of run 1's diagnosis,
went through the same flow without other changes.

From the stage report::

   setup slow: WNS 41.3 ps, TNS 0.0 ps
   hold (ideal clocks) slow: WNS -7.4 ps, fast: WNS -9.8 ps
   cell area 8209.8 um2, core 14192.2 um2, utilization 57.8%
   cells 56023 (taps 1556 apart): flops 8606 (scan 8600), buffers 1494, inverters 7612
   threshold: LVT 17563 (31.3%) RVT 38460 (68.7%) SLVT 0 (0.0%)
   max slew violations 8677, max capacitance violations 0
   41.3   20  u_transform.g_stage[0].u_stage.g_rotate.twiddle_i[9]$_DFF_P_ -> ...u_multiplier.i_carry[17]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, slow (ps)
     - -167.2
     - +41.3
   * - setup TNS, slow (ps)
     - -22,030.6
     - 0.0
   * - cells (taps apart)
     - 64,491
     - 56,023
   * - flip-flops
     - 7,613
     - 8,606
   * - buffers
     - 7,115
     - 1,494
   * - placed utilization
     - 61.1%
     - 57.8%

The worst paths are now the FFT stage-0 twiddle multipliers at +41 ps. The
repair buffers fell by 5,600, because the failing paths had been buffered in
vain. The hold figures are with ideal clocks and are repaired after the clock
tree.

Open after this run: the 8,677 slew violations are all on the scan enable
net, whose buffer tree the placement stage does not build yet; no clock tree
or routing has been run.

.. image:: img/rxc_lane_place.png

Repeat on a clean checkout
--------------------------

Run lane-place-3 is the same stage in the CI run on a clean checkout of
commit 8fe9966, whose flow also sizes scan flip-flops during repair and
buffers the scan enable before global placement::

   setup slow: WNS 32.5 ps, TNS 0.0 ps
   cell area 8271.4 um2, core 14192.2 um2, utilization 58.3%
   cells 56238 (taps 1556 apart): flops 8606 (scan 8600), buffers 1709, inverters 7612
   max slew violations 0, max capacitance violations 0

The scan enable's slew violations are gone. The worst paths are still the
FFT stage 0 and 1 twiddle multipliers.
