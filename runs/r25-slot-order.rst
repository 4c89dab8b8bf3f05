Run 25: late entry, an uncapped debt and stores served in slot order
====================================================================

With five lanes under a steady write stream a lane could still fall 20 to
30 cycles behind one shape every 24, after the seven-cycle entry window of
run 24. The RTL of this run (commit f2fa10f) mends the causes below, and
its layout was started from synthesis.

Cause
-----

Three causes were read from probes bound into the lanes (outside the
project, not kept) on the five-lane ``write_stream`` and ``status_reads``
runs:

- Three lanes whose slots start within a cycle need more transfers than
  the dispatcher gives in a seven-cycle window, since it takes a shape at
  most every other cycle and every third when a history write holds the
  hand-off. The last lane then went a slot without a shape, and such a slot
  was never counted as a debt.
- ``slot_debt`` held at most 7 cycles and ``slot_cycle`` stopped at 31, so
  the cycles of a slot that ran over past either were dropped. Under the
  write stream the list builds of the lanes served last ran to slot cycle
  31 and beyond.
- The motion banks served the oldest list build, and the source and
  collocated banks took the lanes in turn. A build that enters late in its
  slot must still end by the slot's end, so it waited longest although its
  deadline came first. In one ``status_reads`` draw (seed 16) lane 0's
  builds averaged 16.7 cycles and lanes 2 to 4's 18.4 to 18.6.

Fix
---

- A shape may enter an empty list stage up to slot cycle 22, the last cycle
  in which the slot cannot end. A lane past slot cycle 3 with an empty list
  stage is late (``entry_late``) and the dispatcher serves it first.
- The debt counts every cycle that a slot runs past 24, on its own counter,
  up to 31 cycles.
- The dispatcher keeps the order in which the lanes' slots started
  (``slot_older``), and each motion, source and collocated bank serves the
  requesting lane whose slot started first.

An accepted shape still enters a lane one or two cycles after acceptance
and ``lane_enable`` still changes only with no shape held, both asserted in
every bench run.

Results
-------

``write_stream`` and ``status_reads`` over many seeds outside the list
(lanes, draws passing of those run, worst lane's cycles behind one shape
every 24):

===== ================================ ===================== =====================
lanes run                              RTL of commit 9a3c5b5 RTL of commit f2fa10f
===== ================================ ===================== =====================
5     write_stream, seeds 1 to 512     480, 31               509, 10
5     status_reads, seeds 1 to 256     255, 8                255, 8
4     write_stream, seeds 1 to 512     not run               512, 6
3     write_stream, seeds 1 to 512     not run               512, 5
===== ================================ ===================== =====================

With the first mend alone (late entry and the uncapped debt, motion banks
in slot order, source and collocated banks still in turn) five lanes
passed 488 of 512 ``write_stream`` draws and 254 of 256 ``status_reads``
draws. In ``status_reads`` seed 16 the last term to clear in lane 4's
slots that ran past slot cycle 22 was the list build in 148 of them and the
source reads in 109. Serving the source and collocated banks in slot order
as well gave the figures above.

The new runs in ``make bench-lanes`` (``write_stream`` seeds 5 and 38 and
seed 2 at a round trip of 19, five lanes) fail on the RTL of commit 9a3c5b5
with lane 4 24, 26 and 22 cycles behind, and pass on this RTL. At a round
trip of 19 cycles 511 of 512 five-lane draws and all 512 four- and
three-lane draws stay within 7 cycles; at 20 none of the first 128
five-lane draws does, so the documents keep 19 cycles.

``workload`` seed 21 with five lanes, in the list since run 22, reads 24.01
lane cycles per shape against 24 on this RTL: the window's last shape is
one cycle late, and at five lanes a cycle moves that figure by 0.015. Over
seeds 1 to 128 the run fails in 35 draws on this RTL and 34 on the RTL
before, and in none with four or three lanes. It stands in
``tests/bench_lanes/misses.txt`` as a listed miss.

Sign-off's checks run alone on this RTL (``signoff run --only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 3 of 3,
mutants 27 of 30 caught (20 of 20 in control logic), lock and design
pass. The survivors are in the Verification note.

Layout
------

The layout was built from synthesis with the flow of run 23 (``make gds
views THREADS=12``). Its stages, at SS with the functional constraints:

========= ========== ========== ========= ============ ==================
stage     WNS (ps)   TNS (ns)   hold (ps) area (um2)   late skew (ps)
========= ========== ========== ========= ============ ==================
place     -44.3      -0.37      not run   29,663       n/a
tree      -52.9      -0.15      0.2       30,995       153.5
balance   -213.3     -16.8      -70.3     n/a          141.2
========= ========== ========== ========= ============ ==================

Run 24 read -63.9, -74.9 and -251.4 ps at the same stages. The worst
endpoint after the tree is the source banks' clock-gate enable (-52.9 ps),
then lane 2's count of owed results (-15.8 ps).

The repair at global route stopped three times at the same point: the
incremental route after its second setup pass (which had inserted 27
buffers and resized 62 cells, reaching -15.8 ps on the router's figures)
ended congested (GRT-0116), and no database was written. The first guards
(commits ba96f33, 6812b66 and 257deda) were placed on the wrong route, and
the run records of those days named it as the setup pass on the last
route, which was wrong. The log of the fifth repair shows the order: the
second setup pass, the congested route, then the second hold pass.

The balance stage's full route of the same placement had ended with no
overflow after 10 extra iterations, and the incremental router reroutes only
the nets that a pass touched, with at most five extra iterations. From
commit c76cbee, an incremental route that ends congested keeps its database
(``4_1_global_route_congested.odb``) and the design is routed again in full
with the global stage's layer adjustments and up to 50 extra iterations;
the stage fails only if that route is congested too. This router writes no
congestion report when it stops on GRT-0116, so the congested cells were
not located. On the fifth repair the full route ended with no overflow
after 9 extra iterations (1,396,288 um of wire against 1,375,573 um at the
balance stage):

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   Warning: an incremental route of the repair ends with overflow (GRT-0116); routing again in full
   Total          6627844       1937212           29.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1396288 um

The full route cost setup: the router's figure read -80.7 ps at the start
of the passes on the last route, against -15.8 ps before it, and the setup
pass there took it back to -37.5 ps (the motion banks' gate enable). The
stage ended at -35.6 ps, -0.19 ns and hold -23.8 ps (lane 0's reference
responses into its response samples, which the hold passes could not take
up within their 30 ps setup margin), 31,657 um2 and 59% utilisation. The
three hold passes inserted 3,277, 587 and 59 hold buffers.

============================ ========== ========== =========
point in the repair          WNS (ps)   TNS (ns)   hold (ps)
============================ ========== ========== =========
stage start                  -249.0     -68.2      -51.1
after the gate skew          -161.8     n/a        -48.0
first setup pass             -26.2      n/a        n/a
second setup pass            -15.8      n/a        n/a
last route, before its pass  -80.7      n/a        -23.4
stage end                    -35.6      -0.19      -23.8
============================ ========== ========== =========

The repair ran with the flow of commit c76cbee; commit 14f3d1d changes
only the procedure's comment and drops the name of a congestion report
from the incremental route, and the detailed route ran with it.

The detailed route was clean after five passes in 1 h 20 min on 12
threads, the first leaving 38,770 violations (run 23: 40,860):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38770.
   [INFO DRT-0199]   Number of violations = 4887.
   [INFO DRT-0199]   Number of violations = 3003.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 0.

Extracted, the finishing stage reads -50.8 ps, -2.47 ns and hold -34.8 ps
at its corners, with a late skew of 143.3 ps (insertion 431.0 to 574.3 ps).
The worst setup endpoints are the history table's registers, fed by the
motion write word; the worst hold endpoints are lane 0's response samples.

Sign-off
--------

Sign-off's slack and electrical checks, run alone on the final database
(``signoff run --only slack,electrical``):

========= ================================== ==================================
corner    setup                              hold
========= ================================== ==================================
SS        -50.8 ps, 149 endpoints, 2.47 ns   -15.9 ps, 43 endpoints
TT        101.8 ps                           -21.8 ps, 101 endpoints
FF        137.8 ps                           -29.7 ps, 204 endpoints
========= ================================== ==================================

.. code-block:: text

   fail setup/func/SS: -0.050759 ns (at least 0), motion.write_q[81]_reg/QN to history_table.table_q[410]_reg/D; 149 of 54398 endpoints miss, by 2.465 ns in all
   fail hold/func/FF: -0.029669 ns (at least 0), ref_rsp_data[13] to g_lane[0].lane_unit.response_samples[13]_reg/D; 204 of 54360 endpoints miss, by 2.301 ns in all
   fail slew/func/SS: 57 pins over; worst _198119_/C 0.4404 ns (at most 0.32), _235885_/C 0.4088 ns (at most 0.32)
   fail slew/func/FF: 65 pins over; worst g_lane[0].lane_unit.builder.candidate[76]_reg/SE 0.4052 ns (at most 0.32)

No pin is over its capacitance limit (worst 19.84 fF against 23.04). The
slew misses grew from run 23's three pins; the worst sit on lane 0's
list-builder scan enables, whose branch also misses the scan enable's own
hold at FF by 10.2 ps (``make check-scan-enable``: ``scan_en`` through
``wire14015``, ``load_slew14014`` and ``wire13934`` to lane 0's
``builder.address[55]``). The 57 pins at SS sit on about ten nets, read
from the final database outside the flow: most are driven by buffers from
placement (``place8641``, a BUFx24 with 93 loads; ``place10682``, a BUFx5
with 14), two by hold cells, and the worst by a BUFx2. The stage's last
slew and capacitance pass runs before the passes on the last route, so
what those passes and their route change is not repaired for slew.

One whole sign-off run (``make signoff``, 4,712 s) ends SIGNOFF OPEN: 25
checks pass, among them equiv, rtl, gatesim, crossings, drc, lvs, routing,
ir (1.70% at worst) and power (54.51 mW at TT on ``test=workload``), and
slack, clocks and electrical stand in ``signoff/pending``. The clocks
check finds 6 of 1,370 port registers over the port skew bar at SS (worst
lane 2's ``next_shape``, 66.3 ps against 47.15) and 3 at TT and FF; no
clock pin is over 60 ps of slew at TT (worst 47.9 ps).

.. code-block:: text

   SIGNOFF OPEN mrg (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the final netlist and database: scan shift (16 of 16
chains, 26,669 flops), the four-state reset run, power and gating (99.29%
of flops gated, 6.72% SLVT cells) and the hand-off views (6 of 6 steps,
worst port margin 48.8 ps at SS and 28.3 ps at FF) pass. The scan enable's
check fails on hold at FF (-10.2 ps, above), and the floorplan check on
utilisation only (58.53% against 53% + 4). ``doc/power_table.rst`` was
generated again from this netlist (idle 11.1%, one lane busy 41.3%).

The balance stage ran once more when its stage key was rewritten by hand
after the route script's comments changed; it read the same figures (-213.3 ps, hold
-70.3 ps, late skew 141.2 ps, 1,375,573 um of wire), and the later stages'
databases were kept, their keys checked against the current inputs.
