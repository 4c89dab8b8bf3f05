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

The repair at global route reached -15.8 ps on the router's figures after
its setup pass on the last route (worst again the source banks' gate
enable), and the incremental route after that pass then ended congested
(GRT-0116), which stopped the stage without a database. A guard on the
stage's last route (commits ba96f33 and 6812b66) missed that route, and the
repair, run twice more from the latency balance, stopped the same way with
the same figures. Commit 257deda ends every incremental route of the stage
through one procedure that keeps a congested database under another name
(``4_1_global_route_congested.odb``) beside the congestion report and fails
the stage, so that no detailed route starts on overflow. Where the
congestion lies has not been read, and no detailed route, extraction or
sign-off has run on this RTL.
