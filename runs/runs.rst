Runs
====

Each row is one run of the flow, newest last. Slack is at SS with the
functional constraints; before the clock tree it is with ideal clocks and
placement parasitics, after it with propagated clocks. Hold is the worst of
both corners. Runs 5 and 7 are the RTL of commit dd5c0ac, runs 6 and 8 that
of commit a7faab4, runs 10 to 14 that of commit 55a2734 (run 11 reused run
10's placement, run 12 is run 11's routed block through the ECO stage, whose
router makes one pass over every signal net, and run 13 is run 12's ECO edits
with that router run to a clean layout; run 14 is that RTL built again from
synthesis, with hold repaired at the tree, finished without the ECO stage,
whose route did not converge, and measured by sign-off's checks; run 15 is
run 14's ECO edits with every signal wire routed again to a clean layout).
Run 16 is the RTL of commit 55a2734 again, on the facing-pair floorplan, the
18.9 um grid and the balanced tree; run 17 is the RTL with the lane's cost
path and source select pipelined (commit a3978fe) on the same floorplan,
built to global route on 3 threads; run 18 adds clock gates opened on
registered terms (commit 6f48148, backed out after it), built on 3 threads.
Run 19 is the RTL of run 17 built from synthesis on 12 threads with the
latency balance run again at global route and setup and hold repaired there
(commit e7ec91d), finished without the ECO stage.
Run 20 is that RTL with the reset tree's last stage copied per unit, on the
outline fixed at RTL freeze, with the useful skew at clock gates in the
repair at global route, built by one ``make signoff`` on 14 threads.
Run 21 (the restitch fix on run 20's placement) was stopped in its repair
and left no row. Run 22 is the RTL of commit 303605e (the dispatch, reset,
collocated decode and lane rate repairs) with the same flow, built from
synthesis on 12 threads and measured by one whole sign-off run. Run 23 is
run 22's balanced database through the repair at global route with a setup
and a hold pass on its last route (commit 8e55b49), on 12 threads; its
sign-off row is sign-off's slack check alone.
Run 24 is the RTL of commit 9a3c5b5 (the seven-cycle entry window and
register reads at once) with the flow of run 23, built from synthesis on 12
threads and stopped in its repair at global route; it was not continued,
because the RTL changed again before its layout. Run 25 is the RTL of
commit f2fa10f (late entry, the uncapped debt and stores in slot order)
with the same flow, built from synthesis on 12 threads; its repair at global
route stopped four times where the incremental route after the second setup
pass ended congested, and ran through once that route, on congestion, was
followed by a full route (commit c76cbee); it was routed clean and measured
by one whole sign-off run.
Runs 5 to 8 and 10 had no
timing repair after the tree. A record of each run that decided something
is beside this table.

=== ========= ====== ========== ========== ========= ========== ====== ============ ====================
run stage     lanes  WNS (ps)   TNS (ns)   hold (ps) overflow   DRC    area (um2)   record
=== ========= ====== ========== ========== ========= ========== ====== ============ ====================
1   synthesis 3/4/5  n/a        n/a        n/a       n/a        n/a    15,019 (3)   Run 1
2   place     4      -161.8     -160.6     not run   0          n/a    32,009       Run 2
3   place     3      -38.8      -17.1      not run   0          n/a    26,890       Run 2
4   place     3      -36.3      -3.3       not run   4 (M4)     n/a    27,234       Run 4
5   tree      3      -341.4     -218.6     -175.9    n/a        n/a    27,985       Run 5
6   place     3      -198.2     -405.8     not run   4 (M4)     n/a    29,521       Run 6
6   tree      3      -290.4     -1,413.1   -143.5    n/a        n/a    29,521       Run 6
7   global    3      -386.3     -346.2     -214.1    0          n/a    27,985       Run 7
8   global    3      -331.0     -1,796.9   -146.0    0          n/a    30,230       Run 6
7   detail    3      not read   not read   not read  n/a        7,541  27,985       Run 7
9   sign-off  3      not read   not read   not read  n/a        n/a    27,985       Run 9
10  place     3      -60.5      -12.8      not run   2 (M6)     n/a    29,495       Run 10
10  tree      3      -196.3     -230.1     -158.5    n/a        n/a    30,192       Run 10
10  global    3      -247.1     -374.3     -161.7    0          n/a    30,192       Run 10
10  detail    3      -286.5     -314.9     -128.3    n/a        43,036 30,192       Run 10
10  sign-off  3      -286.5     -314.9     -128.3    n/a        43,036 30,192       Run 10
11  tree      3      -70.4      -36.8      -123.1    n/a        n/a    30,209       Run 11
11  global    3      -134.1     -160.3     -126.9    0          n/a    30,232       Run 11
11  detail    3      -101.3     -66.1      -108.2    n/a        42,416 30,232       Run 11
12  ECO       3      -84.1      -63.7      -48.7     n/a        43,024 31,702       Run 12
13  ECO       3      -89.7      -61.6      -43.5     n/a        0      31,702       Run 13
14  place     3      -60.5      -12.8      not run   2 (M6)     n/a    29,495       Run 14
14  tree      3      -61.6      -40.2      -10.8     n/a        n/a    30,881       Run 14
14  global    3      -120.0     -152.1     -37.2     0          n/a    30,907       Run 14
14  detail    3      -94.6      -68.0      -54.2     n/a        0      30,907       Run 14
14  sign-off  3      -94.6      -68.3      -46.1     n/a        0      30,907       Run 14
15  ECO       3      -70.7      -20.1      -36.4     n/a        0      31,008       Run 15
15  sign-off  3      -70.7      -20.2      -36.3     n/a        0      31,008       Run 15
16  place     3      -63.0      -2.2       not run   1 (M5)     n/a    29,423       Run 16
16  tree      3      -124.5     -29.2      -10.0     n/a        n/a    30,954       Run 16
16  global    3      -212.6     -193.4     -49.5     0          n/a    31,040       Run 16
16  detail    3      -208.4     -140.5     -60.2     n/a        0      31,040       Run 16
17  place     3      -78.1      -1.6       not run   16 (M6)    n/a    29,661       Run 17
17  tree      3      -33.9      -1.3       -5.5      n/a        n/a    31,310       Run 17
17  global    3      -230.8     -34.1      -61.4     0          n/a    31,370       Run 17
18  place     3      -84.2      -14.2      not run   16         n/a    30,509       Run 18
18  tree      3      -12.2      -0.1       -0.4      n/a        n/a    32,005       Run 18
18  global    3      -358.3     -508.8     -41.2     0          n/a    32,047       Run 18
19  place     3      -78.1      -1.6       not run   16 (M6)    n/a    29,661       Run 19
19  tree      3      -38.9      -1.1       -5.0      n/a        n/a    31,177       Run 19
19  global    3      -56.4      -1.6       -52.6     0          n/a    31,888       Run 19
19  detail    3      -70.5      -2.3       -38.9     0          0      31,888       Run 19
20  place     3      -63.6      -0.3       not run   5 (M6)     n/a    29,566       Run 20
20  tree      3      -34.5      -1.7       -1.2      n/a        n/a    30,861       Run 20
20  global    3      -116.1     -5.8       -68.2     0          n/a    31,725       Run 20
20  detail    3      -87.5      -6.3       -64.4     0          0      31,725       Run 20
22  place     3      -54.0      -0.2       not run   n/a        n/a    29,840       Run 22
22  tree      3      -13.6      -0.0       -0.5      n/a        n/a    31,288       Run 22
22  global    3      -104.3     -2.6       -31.1     0          n/a    31,863       Run 22
22  detail    3      -103.3     -6.6       -29.6     0          0      31,863       Run 22
22  sign-off  3      -103.3     -6.9       -29.6     n/a        0      31,863       Run 22
23  global    3      -14.8      -0.1       -25.4     0          n/a    31,910       Run 23
23  detail    3      -53.2      -3.6       -16.5     0          0      31,910       Run 23
23  sign-off  3      -53.2      -4.9       -8.2      n/a        n/a    31,910       Run 23
24  place     3      -63.9      -0.4       not run   1 (M6)     n/a    29,867       Run 24
24  tree      3      -74.9      -0.3       0.0       n/a        n/a    31,322       Run 24
25  place     3      -44.3      -0.4       not run   1 (M6)     n/a    29,663       Run 25
25  tree      3      -52.9      -0.1       0.2       n/a        n/a    30,995       Run 25
25  global    3      -35.6      -0.2       -23.8     0          n/a    31,657       Run 25
25  detail    3      -50.8      -2.5       -34.8     0          0      31,657       Run 25
25  sign-off  3      -50.8      -2.5       -29.7     n/a        0      31,657       Run 25
=== ========= ====== ========== ========== ========= ========== ====== ============ ====================
