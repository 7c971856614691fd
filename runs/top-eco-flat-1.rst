rxc_top flat-timing ECO 1: clock pins moved on the threshold-voltage round's layout
==================================================================================

Run top-eco-flat-1 took run top-eco-vt-1's routed database
(``5_eco_vt.odb``) through the flat-timing ECO round with the files of
commit 947a5da, then with the route step of the commit that adds this
record (``make top-eco-flat TOP_FLAT_SIGNOFF=build/signoff/rxc_top_vt_copy``,
a copy of run signoff-top-7's layout and parasitics folders; the earlier
stages were up to date). The flat session read run signoff-top-7's netlist
and parasitics of the top and run signoff-lane-5's of the partition.

Why
---

Sign-off passes at both levels, but the project's flat timing check, which
links both netlists with each partition copy's parasitics, read func setup
-49.2 ps at the slow corner on run top-eco-vt-1, at
``u_lane2/pass_a[5]$_DFF_P_/D`` from ``u_pass.current_slot[1]`` (47
endpoints under +5 ps, all into partition pins). Sign-off read the same
path, ``u_lane2/mx_a[5]``, at +8.6 ps through the partition's view. The
flat path (``explore`` session on run signoff-top-7's data)::

   launch clock at u_pass.current_slot[1]/CLK            553.3 ps
   _15861_/Y (AO32x2_SL) drives the pin, 26.4 fF         127.5 ps slew, 176.0 ps at the pin
   u_lane2/hold8743 (BUFx2_R), the first of five         69.8 ps (the other four 29.6 to 33.1 ps)
   capture clock at u_lane2/pass_a[5]/CLK (early)        485.3 ps + 941 ps
   slack                                                 -49.2 ps

Three parts make the 58 ps between the view and the flat path: the view's
pin checks are scalar and were written at no input slew, so the 37 ps that
the first hold buffer loses to the pin's slew are not in it; the view has
no derates on the partition's own delays (about 7 ps of data and 12 ps of
clock at 5%); and the launch register is clocked 68 ps after the capture
register, since the top's registers are balanced to the latest partition
registers (590.2 ps) while ``pass_a`` lies early in its partition.
Moving the launch register's clock is the one change among these that
needs no partition change: ``current_slot[0]`` and ``[1]``, which launch
45 of the 47 paths, have 374 ps of setup at their own inputs. A flat
session with the delays of the last two clock buffers above them set to
zero read -20.6 ps, the rest at ``mx_bin[2]`` and ``[3]``.

The round
---------

``flow/rxc_top/eco_flat.py`` runs the flat session
(``eco_flat_paths.tcl``), which lists the top registers that launch the
paths under +5 ps and the clock nets one to three buffers above each
register's clock pin with their arrivals. A register moves to the lowest
net that covers its shortfall plus 5 ps for the longer clock wire, as long
as its own inputs keep 60 ps and its clock stays within 95 ps of the latest
clock pin (590.2 ps, the skew limit being 100 ps)::

   eco flat: 47 endpoints under +5 ps, worst -49.2 ps
   eco flat: latest clock pin u_corner_turn.g_lane[1].g_slot[2].read_q$_SDFF_PN0_/CLK at 590.2 ps; no moved clock pin before 495.2 ps
   eco flat: u_pass.current_slot[1]$_SDFFE_PN0P_ launches 30 paths to -49.2 ps (inputs +374.3 ps): clock pin 2 buffers up, above clk_delay_120, 55.7 ps earlier, 3.5 ps short
   eco flat: u_pass.current_slot[0]$_SDFFE_PN0P_ launches 15 paths to -23.6 ps (inputs +373.5 ps): clock pin 2 buffers up, above clk_delay_120, 55.7 ps earlier
   eco flat: u_pass.mx_bin[2]$_DFF_P_ launches 1 paths to -20.6 ps (inputs +634.3 ps): clock pin 2 buffers up, above clk_delay_138, 54.1 ps earlier
   eco flat: u_pass.mx_bin[3]$_DFF_P_ launches 1 paths to -2.5 ps (inputs +807.2 ps): clock pin 1 buffers up, above clkbuf_1_1__f_clknet_clk_spine_0_0_1_regs, 22.2 ps earlier

Three buffers up would have covered ``current_slot[1]`` in full (88.5 ps),
but would have clocked it at 464.8 ps, which the skew limit bars.
``eco_flat.tcl`` then moved the four clock pins and repaired hold a scene
a session on sign-off's parasitics of the layout before the moves (the
moved pins read as wireless)::

   eco flat func fast: before, setup WNS 198.1 ps, hold WNS -8.7 ps
   eco flat func fast: 2 cells new, moved or resized; after, with their nets unextracted, setup WNS 198.1 ps, hold WNS 3.4 ps
   eco flat func slow: before, setup WNS 0.2 ps, hold WNS 22.2 ps      (no change)
   eco flat shift fast: before, setup WNS 626.6 ps, hold WNS 3.4 ps    (no change)
   eco flat shift typical: before, setup WNS 519.0 ps, hold WNS 10.5 ps (no change)
   eco flat shift slow: before, setup WNS 319.1 ps, hold WNS 20.6 ps   (no change)

The func slow session's setup WNS (+0.2 ps) is on the layout before any
wire moved, with the moved clock pins unextracted; sign-off read +5.4 ps
on the layout before the moves.

Route
-----

The first route, of the changed nets alone (``eco_flat_route.tcl`` of
commit 947a5da, which retried after a DRT-1231 stop with the named net's
wires taken off as well), took the whole die in every iteration on 14
threads::

   iteration 0: 26 min 33 s, 388 violation markers
   iteration 1: 27 min 26 s, 351 markers (M2 spacing 276, M1 spacing 72, one short, one cut spacing)
   iteration 2: [ERROR DRT-1231] Pin u_result.g_entry\[37\].data_q\[58\]$_DFF_P_/SI does not have access point

That pin's net had not changed, as in the ECO round's route on run
top-eco-1. The run was stopped there: a retry restarts at iteration 0, an
hour an attempt. The route step now takes the wires off every net and
routes the top again on the round's global route, as the ECO round does
(``eco_route.tcl`` with ``eco_flat_route_nets.txt``, commit 02894dd; the
move and hold steps ran again first, with the same figures). Its
iterations, on 14 threads beside other runs::

   iteration 0: 13,227 violation markers (26 min)
   iteration 1: 2,146 markers (40 min)
   iteration 2: 1,805 markers (27 min)

and then 105, 38, 11, 6, 6, 1, 1, 1 and 0: no marker, 8,047 s
(``runtimes.txt``; the move and hold steps 2,140 s, the flat session
318 s). The final stage (980 s) and the GDS (62 s) followed with the files
of commit e163487.

Result
------

The final stage's report, on the flow's extraction with the parasitics
read before the constraints as sign-off reads them::

   func: timing, extracted
   slow  setup WNS -13.1 ps, TNS -94.2 ps  hold WNS 22.3 ps, TNS 0.0 ps
   fast  setup WNS 197.9 ps, TNS 0.0 ps  hold WNS 3.1 ps, TNS 0.0 ps
   core_clk   slow  insertion  552.2  skew   87.0 (top and partition registers)
      -13.1   13  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane3/mx_b[31]
       -9.1   13  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane3/mx_b[39]
       -7.7   15  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane1/mx_b[22]

   Startpoint: u_pass.current_slot[1]$_SDFFE_PN0P_
    499.6  499.6   clock network delay (propagated)
     48.7  548.4 v u_pass.current_slot[1]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
    106.8  655.1 v hold14918/Y (HB4xp67_ASAP7_75t_R)
     31.4  686.5 v rebuffer10247/Y (BUFx2_ASAP7_75t_L)

The func fast hold step had found two endpoints under its 3 ps target once
the clock pins had moved (-8.7 ps) and put one of its two delay cells on
``current_slot[1]``'s output net ahead of all its loads, so every path
from that register lost 107 ps at the slow corner, more than the 55.7 ps
that the move gained. The round made the top's own func setup worse (from
+5.4 ps in sign-off before it) and its layout was not taken through
sign-off or the flat check; the sign-off run that the chain started on it
was stopped. ``make signoff`` no longer runs the round. A next form of it
must keep the hold repair off the moved registers' output nets (for
example dont_touch on those nets, so that the delay goes on the short
branches), or pick registers whose launched hold paths have room.

The main build's final stage and GDS now hold this layout; ``make top-gds
TOP_ROUTED=5_eco_vt`` with the parasitics folders named in the README
brings back run top-eco-vt-1's, which run signoff-top-7 signed off.
