Run 20: fixed outline, reset copies and useful skew at global route
===================================================================

Run 19 left setup at the clock gate enables (-70.5 ps at sign-off, worst from
``reset_tree[2]``, whose one flop reset every unit, into lane 2's list entry
gate enables), and its die was 288.36 x 192.24 um, over the outline fixed at
RTL freeze. Run 20 builds from synthesis with three changes:

- The floorplan stage takes the die height from the block's settings
  (191.16 um, 177 rows), so the die is the frozen 286.74 x 191.16 um. The
  scan netlist fills 53.73% of its core (53.13% at the freeze).
- The reset tree's last stage has one copy for each unit (nine flops), so
  that each copy's fanout stays inside its unit (Design review, Reset copy
  change).
- The repair at global route moves clock gates whose enable has less than
  30 ps later within their branch's launch and hold slack (the ECO stage's
  useful skew, now in ``flow/mrg/gate_skew.tcl``), bounds each setup pass at
  3,000 iterations, and ends with a hold pass and a slew pass after the
  second setup pass.

The whole build is one ``make signoff THREADS=14`` from an empty build
folder, with the RTL and flow of commit d4e556e.

First try of the repair stage
-----------------------------

With the useful skew placed after the first setup pass, that pass worked on
lane 2's entry gate enables for 13 minutes (1,120 iterations) at -89.9 ps
with no gain, since sizing cannot win back a gate's clock lead (228 ps on
lane 0's entry gates). The stage was stopped, and the useful skew moved
ahead of the first setup pass, with the bound on each pass.

Stage by stage
--------------

SS, functional mode; placement parasitics up to the tree stage, the
router's after it; 14 threads:

=============================== ============ ============ =========== ========== ========
stage                           WNS (ps)     TNS (ns)     hold (ps)   area (um2) minutes
=============================== ============ ============ =========== ========== ========
synthesis                       n/a          n/a          n/a         n/a        1
placement                       -63.6        -0.27        not run     29,566     21
tree stage                      -34.5        -1.70        -1.2        30,861     15
global route, before balance    -434.3       -92.0        -182.8      30,861     5
balance, 160 buffers            -301.0       -254.9       -100.3      n/a        4
repair on the router's figures  -116.1       -5.80        -68.2       31,725     70
=============================== ============ ============ =========== ========== ========

Placement and the tree stage read better than run 19 (-78.1 and -38.9 ps):
the reset copies took the reset's fanout off the lanes' enables. Global
routing read far worse (run 19: -279.8 ps and -59.8 ns before the balance,
-186.3 ps and -46.2 ns after it). A probe on the balanced database (one
thread) put 1,457 of the 3,040 failing endpoints on the lanes' copies of the
history table (``builder.history_store``, -119.7 ns in all) and 490 on the
history table itself (-61.5 ns). Its clock arrivals lie between 620 and 700
ps for all but 70 registers, and the late skew of 191.0 ps comes from a few
outliers: ``csr.lambda_q[12:15]`` and the collocated bank's clock pin at
761.7 and 760.4 ps, lane 2's ``next_shape`` at 570.8 ps.

The repair stage, step by step:

=========================================== ============ ============ ======================
step                                        WNS (ps)     hold (ps)    endpoints
=========================================== ============ ============ ======================
slew and capacitance (715 buffers)          -219.6       n/a          1,088 setup
useful skew (7 gates, one buffer each)      -174.0       -120.0       n/a
setup pass                                  +0.011       n/a          2,251 to 0
hold pass at 12 ps (+2.2% area)             n/a          -70.8        6,721
setup pass after the hold cells' routes     +0.025       n/a          789 to 0
last hold pass                              n/a          -49.5        551
slew pass (9 buffers), incremental route    -116.1       -68.2        n/a
=========================================== ============ ============ ======================

The useful skew moved 7 of the 50 gates under 30 ps. The others were held by
the hold slack at their branch's inputs, which before the hold repair was
negative at FF for most of lane 0's entry gates (-16.5 to -63.5 ps), or by
their launch slack (lane 0's first two entry gates, -106.5 and -122.3 ps).

Both setup passes ended with no failing endpoint, but the last incremental
route took the worst slack back to -116.1 ps. A probe on the stage's
database (one thread) shows why: each of the three worst paths carries a hold
cell that the hold passes put on a segment that a setup-critical path shares.

::

    mw_valid -> input231 -> hold27317 (HB4xp67, 83.4 ps) -> ... -> motion.bank_gate/ENA   -116.1 ps
    shp_valid -> input750 -> _181456_ -> hold27337 (101.1 ps) -> ... -> csr.shapes_q[7]/D -67.6 ps
    dispatch.col_hold_q[0] -> hold20909 (84.3) -> ... -> hold20582 (131.6) -> colloc.ram/addr_in[4] -62.3 ps

The collocated bank's address also holds the worst hold miss during the
repair (-105.9 ps at ``addr_in[7]``): its clock pin arrives at 661.3 ps,
later than the lanes' registers that drive it.

Detailed route and extraction
-----------------------------

The detailed route drew the repaired netlist clean in 73 minutes on 14
threads (router 1 h 08 min, peak 38.1 GB), in passes of 53,089, 8,471, 6,108,
352, 15, 9, 9, 1 and 0 violations. The first pass is as high as run 19's
(52,457) and misses the target of about 5,000. Finishing, GDS and views took
5 minutes.

The finishing stage's extracted report (SS, functional mode)::

    worst slack max -87.5
    worst slack min -64.4
    tns max -6328.7
    motion.bank_gate.kit_gate/ENA                             -87.51
    g_lane[0].lane_unit.builder.history_store[1]_reg/D        -82.77
    csr.shapes_q[6]_reg/SI (hold)                             -64.45
    csr.read_hold_q[15]_reg/D (hold)                          -58.52
    Clock clk: 26608 flops, late insertion 482.5 to 668.3 ps (mean 603.5), late skew 185.8 ps
    Clock clk: 1344 port flops, worst -44.8 ps from the mean, 54 beyond 30 ps

Hold cells: 11,974 (1,219 um2, 5.44% of standard-cell area; run 19: 12,690,
1,291 um2, 5.7%). The design area is 31,725 um2, 59% of the fixed core.

Against run 19:

=================== =============== ===============
figure              run 19 final    run 20 final
=================== =============== ===============
die (um)            288.36 x 192.24 286.74 x 191.16
setup WNS (ps)      -70.5           -87.5
setup TNS (ns)      -2.28           -6.33
hold (ps)           -38.9           -64.4
late skew (ps)      118.8           185.8
hold cells (um2, %) 1,291 (5.7%)    1,219 (5.44%)
first routing pass  52,457          53,089
=================== =============== ===============

A defect of the tree stage's scan restitch
------------------------------------------

Sign-off's equivalence check failed on run 20's final netlist: 24 of 26,675
registers' next states differ from the synthesised netlist, bit 79 of each
lane's four prediction sample registers and bit 39 of its four template
sample registers. Its RTL check names the same 24 registers, and the bench
on the final netlist fails 11 of its 12 runs on wrong costs (``test=idle``
passes). The synthesised netlist passes the bench.

Tracing ``g_lane[0].lane_unit.src_rdata[119]`` through the databases of each
stage showed the cause. On the placed database, ``wire13275`` buffers the
output of ``source.g_bank[1].midway_q[119]`` both to the three lanes' source
data multiplexers and towards ``scan_out``, since that register ended a
chain. The tree stage's restitch (``flow/scan_restitch.tcl``) orders each
chain again and moves the chain's attachment to the scan output onto the new
last register. It took ``wire13275``'s input as that attachment and moved
it, so that the three lanes' ``src_rdata[119]`` came from a list builder
register of lane 2 (``builder.gen_entry[3].stored[64]``) from then on. Run 19
did not hit it, because no buffer on its chains' last registers was shared.

The restitch now passes through a buffer that also drives functional loads
and moves only the branch that serves the scan output alone, and it checks
that every functional input pin of the block keeps the driver that it
reaches through buffers. On run 20's placed database the former code fails
that check (3 inputs changed driver: ``_179100_/B``, ``_179366_/B``,
``_179546_/B``), and the new code keeps all 272,379.

Sign-off
--------

``make signoff`` ran the whole sign-off on run 20's files in 1 h 44 min,
beside a second build on 14 threads. The verdict is SIGNOFF FAIL: 20 checks
pass (among them drc, lvs, routing, placement, grid, macros, parasitics,
corners, size, structure, crossings, sdc, constrained, exceptions, bench,
coverage, mutants and goals, with ``die_area_um2=54813``); gatesim, equiv and
rtl fail on the restitch defect above; power and ir stop because the bench
fails on the final netlist; slack, clocks and electrical are open::

    setup/func/SS  -96.2 ps, 413 of 54,404 endpoints, 6.99 ns, mw_valid to motion.bank_gate/ENA
    hold/func/SS   -64.4 ps (19), TT -57.5 ps (45), FF -50.2 ps (134), csr.lambda_q[12] to csr.shapes_q[6]/SI
    slew           1 pin at SS (0.3248 ns), 9 at FF (0.3235 ns), against 0.32
    clocks         port skew 56.3 ps at SS (2 of 1,364 over 47.15), clock pin slew 118.7 ps at TT (7 pins)

The timing group ran its six STA sessions one after another (4 minutes
each), then the constraint audit of each mode on one thread (func 35
minutes, shift about as long). The project's own checks on the final
netlist: scan shift (16 chains, 26,672 flops) and four-state reset pass; the
power check fails for the same bench failure; the floorplan check fails on
utilisation alone (58.66%). ``runs/signoff.csv`` was not updated from this
run, since its netlist is not the RTL.

Not done: the power table and hand-off views were not built from run 20.
A second build with the fixed restitch and 30 ps of setup kept in the hold
passes (commit 19f17fb) was started and stopped at landing, during the
repair at global route.
