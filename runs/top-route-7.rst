rxc_top route 7: the fixed tree routed, filled and streamed to GDS
====================================================================

Run top-route-7 took the top's placement and tree of run top-cts-10 (flow
of commit 80b41c1, memories on ungated leaves, clock gates split by spine
tap) through ``make top-route`` and ``make top-gds`` in a build folder of
its own, with the flow files of commit 613ab3d (the same stages as
80b41c1), on the partition's views of lane-final-4. Global route and
repair gave the same figures as run top-route-6 (``5_1_grt.rpt``)::

   before repair: setup slow WNS -130.9 ps, hold slow WNS 19.3 ps, fast WNS -13.9 ps, slew violations 68
   after repair:  setup slow WNS -14.0 ps (TNS -19.3 ps), hold slow WNS 25.1 ps, fast WNS 9.3 ps, slew violations 5
   core_clk   slow  insertion  547.3  skew   97.4 (top and partition registers)

Detailed routing on eight threads ended with no marker after nine
iterations (``DRT-0199``: 12557, 2064, 1678, 155, 15, 9, 1, 1, 0) in 9,979
s; for most of that time the ECO trial below ran beside it.
The final stage took 752 s and the GDS 60 s (271 MB).

Final stage, extracted (``6_final.rpt``)::

   func: clock tree
   core_clk   slow  top registers 4688   402.3 to  452.7, mean  429.7
   core_clk   slow  partition pins   4   296.7 to  312.0, own insertion  195.8 to  252.7, registers  492.5 to  564.7
   core_clk   slow  insertion  564.7  skew  162.4 (top and partition registers)
   core_clk   fast  insertion  364.3  skew  117.0 (top and partition registers)
   func: timing, extracted
   slow  setup WNS -39.2 ps, TNS -4008.8 ps  hold WNS -41.5 ps, TNS -182.0 ps
   fast  setup WNS 200.3 ps, TNS 0.0 ps  hold WNS -56.8 ps, TNS -548.8 ps
   max slew violations 41, max capacitance violations 0
   shift: timing, extracted
   slow  setup WNS 385.3 ps, TNS 0.0 ps  hold WNS -417.2 ps, TNS -2140.0 ps
   fast  setup WNS 640.6 ps, TNS 0.0 ps  hold WNS -271.0 ps, TNS -1711.6 ps

Diagnosis
---------

The tree met its targets on the estimates (530.3 ps and 86.4 ps after
placement, 547.3 ps and 97.4 ps after global route) and misses skew once
extracted: the top's registers arrive 51 ps earlier than the global
route's estimate said (mean 481.1 ps there, 429.7 ps here), while the
partitions' pins arrive 14 ps later. The worst setup path, from
``u_result.pushing_q`` to ``u_result.g_entry[33].data_q[30]``, read on the
same database with the placement's estimate and with the extraction,
shows where: the spine segments ``clk_spine_0r``, ``clk_spine_0`` and
``clk_spine_0_1`` take 51.9, 54.3 and 51.7 ps on the estimate and 40.7,
38.2 and 36.9 ps extracted; the spine net ``clknet_clk_spine_0`` carries
35.7 fF on the estimate and 21.4 fF extracted. Over all 828 nets that the
tree's buffers drive, wire capacitance is 3,761 fF on the estimate and
3,593 fF extracted, so the long spine nets are estimated too slow and the
short leaf nets too fast; on a sample of 581 signal nets the extraction
reads 1,594 fF against 1,441 fF estimated (+10.6%), which is why setup
falls from -14.0 ps to -39.2 ps. The tree builder balances the top's
leaves against the partitions' pins on the estimate with one clock wire
resistance and capacitance (the kit's M5), so the spines' error lands as
skew between the top's registers and the partitions'.

The func hold misses (-56.8 ps at the fast corner) run from ``scan_in[5]``
to ``scan_in[7]`` into partition 1's core chains: those inputs are
budgeted from the mean arrival at the top's registers, which now lie
earlier than the partitions'. The shift hold misses (-417.2 ps) are the
lane-chain ports of run top-route-4; this flow had no shift-mode repair.

Next
----

- Clock wire resistance and capacitance for the tree builder's estimate,
  fitted to the extraction of the spines' upper layers, so that the tree
  balances what the extraction will read (not yet written).
- The shift hold repair before detailed routing (commit 9fe9b1c,
  ``grt_shift.tcl``): on this run's global route it read -402.0 ps and
  -252.2 ps (slow, fast) before and +30.4 ps and +4.8 ps after, with 60
  delay cells.

ECO trial
---------

The ECO round of commit dd68744 (func repair on the layout's own
extraction, then shift hold repair, then a detailed route of the changed
nets) was tried on run top-route-4's routed database while this run
routed. Its func step changed 212 cells (431 nets), and its shift step
placed 392 hold buffers for 369 endpoints on the placement's estimate. Its
detailed route did not stay local: the global route that the step opens
for legalisation routes every net again, and the router's first iteration
ran 95 minutes on four threads and ended with 20,342 markers, more than a
fresh route's first iteration. It was stopped there. A first attempt,
which extracted in the same session, lost the router's patches and was
stopped as well; extraction now runs in a session of its own
(``extract.tcl``). The round stays in the flow as an option
(``TOP_ROUTED=5_eco``), and its shift repair moved before detailed routing.
