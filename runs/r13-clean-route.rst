Run 13: the ECO stage's router to a clean layout
================================================

Run 13 is run 12's ECO edits (the same ``4_2_eco_edit.odb``: the frozen RTL
of commit 55a2734, run 10's placement, run 11's tree and routes, the ECO
stage's skew moves, port moves, 14,204 hold cells and setup repair) routed
again with the router bounded at 20 passes (``ECO_ROUTE_ITERATIONS=20``)
instead of one, and then finished. Make kept every earlier database, since
only the ECO route's key changed. A first start without the bound was
stopped after ten minutes, still finding pin access, so as to bound it. All
stages ran on 12 threads::

    make build/mrg/final/mrg.gds THREADS=12 SKIP_REPAIR=0 ROUTE_ITERATIONS=0 ECO_ROUTE_ITERATIONS=20

ECO router
----------

The route session took every signal wire away (121,466 nets) and routed the
block again along the guides of the edits' incremental global route. It
reached no violation after eight passes, in 3 h 44 min of detailed routing
(3 h 56 min for the session), at 38.3 GB at its peak:

==== ============ ========== ==============
pass minutes      violations peak so far (GB)
==== ============ ========== ==============
0    52.9         43,024     34.7
1    73.0         7,065      38.3
2    58.4         5,298      38.3
3    33.2         208        38.3
4    3.7          20         38.3
5    0.4          7          38.3
6    0.2          7          38.3
7    2.3          0          38.3
==== ============ ========== ==============

Run 12's first attempt, bounded at 16 passes, was stopped in its second pass
(40% of it after 33 minutes), which looked slower than the first; here that
pass took 73 minutes, and the fourth cut the violations from 5,298 to 208.
After the third pass (pass 2), the violations left were::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    106      0     38      0
    EOL                  0    298      0     36      0     34      0      0
    Metal Spacing       47     71      0    640      0     46      0     13
    Recheck              9    446      0    327      0     36      0      0
    Short                0    173      2   1155      0     19      0      0
    eolKeepOut           0   1485      0    133      0    175      0      3

This run writes the router's report only at its end. In the first pass's
report of run 12 (the same edits, 33,692 markers), 3,569 of the 4,302 M3
shorts and spacing misses were against VDD or VSS, and they stand in columns
at the x of the M9 strap pairs (VDD and VSS 1.8 um apart, about every 22 um),
where each rail carries a via stack from M2 to M9, three cuts wide. Whether
the 1,795 M3 shorts and spacing misses after this run's third pass are the
same kind was not read.

Total wire length 1,058,349 um (M2 200,091, M3 311,011, M4 312,173, M5
102,035, M6 118,580, M7 14,456), 1,584,224 vias.

Finishing
---------

The finishing stage (fill, extraction, both corners' SPEF read back, 5
minutes) and the GDS stream::

    Design area 31702 um^2 59% utilization.
    worst slack max -89.7
    worst slack min -43.5
    tns max -61568.7
    Clock clk: 26161 flops, late insertion 281.2 to 491.3 ps (mean 394.1),
               early 153.7 to 279.2 ps, late skew 210.1 ps
    Clock clk: 1344 port flops, worst 57.4 ps from the mean, 322 beyond 30 ps
    Clock csr_clk: 64 flops, late insertion 141.7 to 164.3 ps (mean 147.9),
                   late skew 22.6 ps; 62 port flops, worst 16.3 ps

Against run 12 (one pass, same edits): setup -89.7 ps against -84.1, TNS
-61.6 ns against -63.7, hold -43.5 ps against -48.7; the clean wires moved the
worst setup path by 5.6 ps. The worst hold endpoints are the same: the scan
input of ``colloc.ready_q`` (-43.5 ps), ``reset_tree[0]`` (-21.9 ps), and
list builder scan inputs (-11 to -15 ps).

The picture ``runs/mrg_route.png`` is now this layout.

Sign-off's checks
-----------------

Each check ran in a run of its own (``signoff run signoff/mrg.toml --only
...``) on this layout, side by side:

- routing (34 minutes): 0 shorts, 0 rule violations, 0 of 153,831 signal
  nets open, no net above M7; wire length 1,058,350 um. Passes; it failed
  only on its pending row, which had nothing left to excuse, and the row is
  removed. Sign-off notes that nets with a non-default rule were held to the
  LEF's spacing, not to the rule's.
- lvs (11 minutes): 0 shorts, 0 of 153,833 nets open, every port labelled
  on its pin, the GDS's wires and cells those of the database. Passes; row
  removed. The kit has no LVS deck: sign-off traces the GDS's metal and vias
  to the cells' pins and extracts no device, and takes the SRAMs as their
  LEF pins.
- drc (21 minutes): the kit's deck ran 258 rules and found nothing that sign-off
  judges. Passes; row removed. Sign-off ran the deck on 116 of the die's 580
  windows (a seeded draw), and did not judge 69,411 markers in 19 rules that
  stock blocks break too; the SRAMs are black boxes.
- antenna: not applicable, the kit has no antenna rules.

- slack and electrical (63 minutes, in one run)::

    fail setup/func/SS: -0.089747 ns, motion.write_q[81]_reg/QN to
         g_lane[0].lane_unit.builder.history_store[89]_reg/D;
         2680 of 53510 endpoints miss, by 60.22 ns in all
    fail hold/func/SS: -0.041316 ns, rst_n to reset_tree[0]_reg/D; 30 of 53472
    fail hold/func/TT: -0.037609 ns, history_table.table_q[121]_reg/QN to
         colloc.ready_q_reg/SI; 20 of 53472
    fail hold/func/FF: -0.04351 ns, the same path; 31 of 53472
    (shift mode: the same hold figures; its setup passes)
    fail slew/func/SS: 69 pins over; worst _221524_/A2 0.4973 ns (at most 0.32)
    fail slew/func/TT: 22 pins over; fail slew/func/FF: 52 pins over
    fail capacitance/func/SS: 1 pins over; worst hold19473/Y 24.85 fF (at most 23.04)

  Against run 12 (one router pass, the same edits): setup 5.6 ps worse, on
  67 fewer endpoints and 2.5 ns less in all; hold 2.4 ps better at SS and
  5.2 ps better at FF, on 20 to 31 endpoints a corner; 69 slew pins at SS
  against 84, ``_221008_/B`` again among the worst; the same hold cell over its
  capacitance limit.
- clocks: started beside the others; its constraint audit takes about three
  hours, and it had not ended when this record was written. Its result was
  lost with the build folder before it was read, so the clocks row of the
  pending list carries run 12's figures.

Sign-off now passes routing, DRC and LVS on this layout. Slack, electrical
and clocks stay open, as does the size row (planned cells).

Own checks on the final netlist
-------------------------------

``make signoff-checks signoff-floorplan`` on this layout:

- scan shift: 16 chains, 26,225 of 26,225 flops shifted through: pass;
- four-state reset, RTL and netlist: pass;
- power at TT with the bench's activity and the extracted parasitics: full
  load 33.201 mW of standard cells (SRAMs, left out, 16.272 mW), idle 9.1%,
  one lane 17.5%: pass;
- gated flops 26,054 of 26,225 (99.35%), SLVT 12,368 of 152,834 standard
  cells (8.09%): pass;
- floorplan check on the routed database: fail, utilisation 58.48% against
  the check's bar of 53% plus 4 points, as on run 12 (the same cells); every
  other item passed, the chains and the routing layers among them.

A probe on the tree: the scan chains in order of clock arrival
--------------------------------------------------------------

Not part of run 13. On run 12's routed block, 10,356 of the ECO stage's
14,204 hold cells lie on scan paths (their outputs reach a scan input alone
or with other loads), read from the final netlist. The placement stage
stitches each chain by location before the tree exists, so successive flops
of a chain sit on different leaf nets of the tree.

``flow/scan_restitch.tcl`` keeps each chain's flops and ends and orders them
again: flops on one leaf net follow each other, and the leaf groups go in
bins of their mean early arrival, latest first, so that a shift path goes
from a later clock to an earlier one except inside a bin. It was run on run
11's repaired tree (``3_cts.odb``, which runs 11 to 13 share) with placement
parasitics and ``scan_en`` free, in sessions of their own (2 threads):

============================ ============== ============= ===========
order                        SI below 5 ps  below margin  chain length
============================ ============== ============= ===========
by location (as built)       8,419          193.0 ns      86.3 mm
arrival bins of 15 ps        5,118          38.2 ns       60.4 mm
arrival bins of 6 ps         3,439          19.0 ns       76.5 mm
leaf groups, 15 ps bins      791            6.5 ns        101.8 mm
leaf groups, 6 ps bins       536            3.5 ns        110.2 mm
============================ ============== ============= ===========

Chain length is the sum of the distances between successive flops. In the
location order every scan input below the margin was fed from a flop on
another leaf net; in the leaf order none on the same leaf net was below it,
only the steps between groups. The worst scan input stayed at -47.8 ps in
every order.

With the leaf groups in 15 ps bins, hold repair on the same tree (5 ps
margin, the kit's hold cells free, ``scan_en`` free, as the ECO stage runs
it) found 5,571 endpoints, inserted 6,072 cells and resized 182 in 24 minutes,
and met the margin; the worst endpoint until the end was the collocated
SRAM's write data (-44.6 ps). Setup with the hold cells went from -93.1 ps
(TNS -37.0 ns) to -166.4 ps (-113.4 ns): the hold cells also sit on paths
that need their setup. Area 30,823 um2, 57%.

The tree stage now stitches the chains again this way (leaf groups, 15 ps
bins) after building the tree, from the commit after this record; run 13 was
built before it.
