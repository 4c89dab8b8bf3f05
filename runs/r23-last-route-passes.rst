Run 23: setup and hold passes on the last route at global route
===============================================================

Run 22's repair at global route met setup on the router's figures in every
pass, and its last incremental route took lane 0's history copies to
-104.3 ps, which extraction read within 1 ps and sign-off at -103.3 ps.
Run 23 is run 22's balanced database (RTL of commit 303605e) taken through
the repair at global route of commit 8e55b49, the detailed route and
finishing, on 12 threads.

Replay of run 22's repair
-------------------------

A copy of the stage's script with a report after every step, on 6 threads,
from run 22's balanced database (outside the flow, not kept). It ended at
the stage's own figures (-104.3 ps, -2.6 ns, hold -31.1 ps), so 6 threads
gave the 12-thread result here. Setup and hold at SS on the router's
parasitics:

=============================================== ============ ========== ===========
step                                            setup (ps)   TNS (ns)   hold (ps)
=============================================== ============ ========== ===========
balanced database                               -275.1       -79.3      -152.6
slew and capacitance pass, routed               -157.4       -13.2      -153.9
useful skew at clock gates, routed              -119.5       -12.4      -153.9
first setup pass, routed                        0.4          0.0        -153.9
first hold pass (setup margin 30 ps)            -91.4        -0.8       -36.2
second setup pass, routed                       0.0          0.0        -36.2
last hold pass and slew pass                    0.0          0.0        -25.5
last incremental route                          -104.3       -2.6       -31.1
=============================================== ============ ========== ===========

Two readings. The first hold pass, which is told to keep 30 ps of setup,
left -91.4 ps on its own figures before any route; the second setup pass
took that back. And the whole loss of the stage is in its last route. A
second replay from a database written after the second setup pass (which
reloads without the router's wires on the nets that the pass changed, so
it starts at -12.6 ps) split that route: at the endpoint
``g_lane[0].lane_unit.builder.history_store[157]``, the data arrival moved
by 11 ps (1,495.2 to 1,506.4 ps), and the capture clock, through the list
builder's setup gate, from 640.2 to 471.1 ps. Why the clock read 169 ps
later before the route was not found.

The same replay then ran, from that route, a setup pass, its route, a hold
pass that keeps 30 ps of setup and its route: -124.5 ps became -26.1 ps,
-0.6 ns, hold -19.8 ps. Those passes are now the end of the stage.

Global route
------------

============================================ ============ ========== =========== ==========
run 23, repair at global route               setup (ps)   TNS (ns)   hold (ps)   area (um2)
============================================ ============ ========== =========== ==========
after the last route of run 22's sequence    -104.3       -2.6       -31.1       n/a
setup pass (117 endpoints, 54 buffers)       -3.8         n/a        n/a         n/a
hold pass (422 hold cells), routed           -14.8        -0.12      -25.4       31,910
============================================ ============ ========== =========== ==========

The stage took 62 minutes (run 22: 39), with no overflow. The worst setup
endpoints are lane 1's source samples and lane 2's request gate enable; the
worst hold endpoints are lane 2's response samples, the port registers of
its reference channel, which the hold pass left at -25.4 ps; why it stopped
there was not read.

Detailed route and extraction
-----------------------------

The detailed route is clean after 12 passes in 1 h 57 min (run 22: 21
passes, 1 h 34 min; target 90 minutes), the first pass leaving 40,860
violations (run 22: 53,060; target about 5,000):

::

    40860 7774 5808 380 107 71 17 3 1 1 1 0

The finishing stage's extraction, SS, functional mode:

================================ =============== ===============
figure                           run 23          run 22
================================ =============== ===============
setup WNS                        -53.2 ps        -103.3 ps
setup TNS                        -3.65 ns        -6.57 ns
hold WNS                         -16.5 ps        -29.6 ps
``clk`` late skew                143.6 ps        142.1 ps
``clk`` late insertion           452.5-596.1 ps  451.6-593.7 ps
port flops beyond 30 ps of mean  96 (worst 36.8) 23 (worst 37.5)
standard-cell area               31,910 um2      31,863 um2
================================ =============== ===============

The global router's figures read -14.8 ps, and extraction -53.2 ps: on this
run the two part by 38 ps, where on run 22 they agreed within 1 ps. The
five worst setup endpoints are now the history table's own registers
(``history_table.table_q``, -53.2 to -49.9 ps) instead of lane 0's history
copies. The worst hold endpoints are lane 2's
response samples (-16.5 ps) and a scan input of lane 1's result entry.

Sign-off checks and own checks
------------------------------

Sign-off's slack, electrical, equiv and gatesim checks ran alone on run 23
(``signoff run --only slack,electrical,equiv,gatesim``, 28 minutes beside
the views): equiv passes 6 of 6 items and gatesim 24 of 24, so the final
netlist equals the RTL; slack and electrical stay open.

============================ ====================================== ======================================
figure                       run 23                                 run 22
============================ ====================================== ======================================
setup, SS                    -53.2 ps, 383 endpoints, 4.89 ns       -103.3 ps, 334 endpoints, 6.91 ns
setup, TT / FF               68.9 ps / 126.3 ps                     87.0 ps / 141.0 ps
hold, SS                     -3.6 ps, 1 endpoint (``scan_in[10]``)  -14.1 ps, 10 endpoints
hold, TT                     3.0 ps                                 -18.2 ps, 10 endpoints
hold, FF                     -8.2 ps, 20 endpoints                  -29.6 ps, 31 endpoints
slew over 0.32 ns, SS / FF   3 pins (0.3203 ns) / none              3 pins (0.3209 ns) / 13 pins
============================ ====================================== ======================================

The worst setup path runs from the motion unit's write register
(``motion.write_q[81]``) into the history table (``table_q[283]``); the
worst hold at FF is lane 2's reference responses into its response samples.
Own checks on the final database: the scan enable's shift timing passes
(26,869 of 26,869 pins, setup 3,808.6 ps at SS, hold 13.0 ps at FF), and the
floorplan check fails on utilisation alone (59.00% against 53% + 4).

Not run on run 23: the rest of sign-off, the scan shift, four-state,
power and gating checks, the power table and the hand-off check. Sign-off's
clocks check was started alone beside the others and stopped after 31
minutes, still in the constraint audit of the first mode, which it runs
first (about 45 minutes a mode on run 22).
