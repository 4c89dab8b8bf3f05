Run 24: seven-cycle entry window and register reads at once
===========================================================

With four and five lanes, and as the new runs showed with three, a lane
could go a whole slot without a shape while shapes were offered back to
back. The RTL of this run (commit 9a3c5b5) mends that. Its layout was
started from synthesis and did not finish in this session.

Cause
-----

A lane takes a shape in the first cycles of a slot while its list stage is
empty, and the dispatcher raises ``shp_ready`` on the lane's ``open_ahead``,
a promise that the lane still takes a shape two and three cycles later.
With a five-cycle window that promise held only in slot cycles 0 and 1, so
the dispatcher had three cycles in which to accept a shape for the lane.
Two lanes whose list builds end in the same cycle start their slots
together, and then a single lost ready cycle is enough for the second lane
to pass its window empty. Three things took such cycles:

- the cycle after every transfer, which keeps entries two cycles apart;
- a shape accepted with a history write, which waits a cycle for the table;
- a waiting register access, which held ``shp_ready`` low until it was
  performed, reads included.

A probe bound into the lanes and the dispatcher (outside the project, not
kept), on the write stream with ``hist`` = 1 in 30% of the writes at five
lanes, seed 2, showed the first two together. Lanes 3 and 4 both advanced
at edge 3564 after their list builds ended in slot cycles 21 and 22. The
shape accepted at 3565 came with a history write, went to lane 3 at 3567,
and at 3566 and 3567 ``shp_ready`` was low, so lane 4 was in slot cycle 2,
no longer open ahead, when a second shape could have been called. It ended
47 cycles behind one shape every 24. Over that run the lanes' list builds
ended from slot cycle 13 to slot cycle 30.

Fix
---

- The entry window is seven cycles (``ENTRY_CYCLES``), so a lane is open
  ahead in slot cycles 0 to 3 and goes before the other lanes in slot cycles
  4 to 6 (``entry_closing``).
- A register read is performed as soon as the core sees it, since it changes
  nothing. Only a waiting write holds ``shp_ready`` low (``write_waiting``),
  so ``lane_enable``, lambda and the rates still change only with
  ``shp_ready`` low and no shape held.

An accepted shape still enters a lane one or two cycles after acceptance,
which the dispatcher's assertion checks in every bench run.

Results
-------

The lane runs of ``make bench-lanes``, worst lane of each (lanes, cycles
per shape, cycles behind one shape every 24):

================= ====== ========================== ==========================
run               lanes  RTL of commit 21aced2      RTL of commit 9a3c5b5
================= ====== ========================== ==========================
write_stream 9    5      lane 4, 24.122, 72         24.007, 4
status_reads 1    5      lane 4, 24.408, 238        24.005, 3
write_stream 19   4      lane 3, 24.065, 48         24.003, 2
status_reads 3    4      lane 3, 24.065, 48         24.000, 0
write_stream 10   3      lane 2, 24.020, 20         24.000, 0
status_reads 9    3      lane 2, 24.049, 48         24.000, 0
================= ====== ========================== ==========================

Over seeds 1 to 24 of both runs at each lane count, 143 of 144 runs pass on
the new RTL. On the RTL before, ``write_stream`` failed in 17, 6 and 1 of
24 seeds at five, four and three lanes and ``status_reads`` in 22, 11 and 9.
The miss is ``write_stream`` seed 5 at five lanes: lane 4 ends 24 cycles
behind with no slot lost (longest gap 36 cycles). Its list builds end as
late as slot cycle 31 under the write stream, two slots of 32 cycles in a
row take the debt to its limit of 7, and the cycles past the limit are not
made up. Window widths of six, seven and nine cycles were tried on the
write stream at five lanes, seeds 1 to 8: six left one run 21 cycles
behind, and seven and nine gave the same figures, every lane within 4
cycles.

Sign-off's checks run alone on the new RTL (``signoff run --only``): bench
16 of 16, coverage 3 of 3, mutants 27 of 30 caught (19 of 20 in control
logic), lock and design pass. The new survivor is lane 1's slot debt reset
value, listed in the Verification note.

Not done
--------

The layout of this RTL was built from synthesis with the flow of run 23
(``make gds views THREADS=12``) and stopped unfinished when the session
ended, so nothing of it is signed off and the README's layout figures stay
those of runs 22 and 23. Its stages so far, at SS with the functional
constraints:

========= ========== ========== ========= ============ ==================
stage     WNS (ps)   TNS (ns)   hold (ps) area (um2)   utilisation
========= ========== ========== ========= ============ ==================
place     -63.9      -0.36      not run   29,867       56%
tree      -74.9      -0.27      0.0       31,322       58%
balance   -251.4     -183.2     -75.2     n/a          n/a
========= ========== ========== ========= ============ ==================

Run 22 read -54.0 ps at placement and -13.6 ps after the tree. The
worst endpoints after the tree are clock-gate enables and lane 0's count of
owed results: lane 1's root gate (-74.9 ps), the source banks' gate (-53.0
ps), lane 0's ``results_owed`` (-40.8 ps) and lane 2's root gate (-26.2
ps). These were not traced further. The latency balance left a late skew of 127.5 ps (insertion 503.9 to 631.4 ps) and
-251.4 ps (run 22: -275.1 ps, -79.3 ns, hold -152.6 ps), with a total
negative slack more than twice run 22's, not read further. The repair at
global route, which sets the useful skew at the clock gates, had started
when the session ended.

Not run on this RTL: sign-off's equiv, gatesim, rtl and layout checks, and the project's own
checks (scan shift, scan enable, four-state, power, gating, hand-off). CI
(``.ci/run`` in a clean clone of commit cb33da2) passed 5 of 5 steps in
2,180 s, beside this run.
