Run 19: balance and repair on the router's parasitics
=====================================================

Run 17 met setup at the tree stage (-33.9 ps) and read -230.8 ps at global
route. Two causes show in its globally routed database, read with probes
outside the flow (3 threads):

- The tree stage balances the groups of the tree (each clock gate and each
  leaf of the free clock, with the registers below) on placement
  parasitics. At global route the groups' mean arrivals spread from 491.8 to
  616.1 ps again, with the free clock's registers earliest, because the
  gated branches carry the longer wires. The worst path
  (``builder.candidate[81]`` to ``history_open[3]`` of lane 0) was launched
  at 549.2 ps and captured at 398.1 ps.
- The router's wires on the lanes' logic are far longer than the placement
  estimate. Lane 0's list builder partly sits in the channels between the
  motion banks, where the SRAM pins crowd the tracks:

  =========== ============ ========================== ==========================
  net         pins         placement wire cap (fF)    routed wire (fF, um)
  =========== ============ ========================== ==========================
  net10640    12           14.1                       36.1, 272.5 um
  net10642    4            8.0                        13.5, 83.8 um
  net9237     2 (57 um)    9.9                        14.5, 83.2 um
  net7711     3 (30 um)    5.3                        12.5, 73.5 um
  =========== ============ ========================== ==========================

  The tree stage's repair therefore sizes those paths for wires that the
  router does not draw. Giving the worst 10% of nets priority in the router
  (``-critical_nets_percentage 10``) made it worse (-241.1 ps against -208.6
  ps, TNS -29.3 against -27.9 ns) and was not taken.

Fix
---

- The balance now pads a whole branch once, at the highest clock pin where
  every group and loose register below needs the delay (at the tree stage of
  this run: 190 buffers, where the leaf-by-leaf version took 529 on run 17).
- The global route stage runs the balance again on the router's parasitics,
  with an incremental route after each round, and writes
  ``4_1_balance.odb``.
- A new session repairs slew and capacitance (20% slew margin), setup, hold
  (12 ps margin) and setup again on the router's parasitics, so that the
  detailed route draws the final netlist and no ECO stage follows. The hold
  margin is run 16's change between the router's hold and the extracted one
  (10.7 ps), rounded up.

The probes on run 17's globally routed database gave:

========================================= ============ ============ ===========
step                                      WNS (ps)     TNS (ns)     hold (ps)
========================================= ============ ============ ===========
global route (run 17)                     -230.8       -34.1        -61.4
balance at global route, 151 buffers      -199.9       -64.2        -58.1
setup repair, 430 s                       -31.1        -0.11        -58.1
hold repair at 15 ps, 1,646 s, +2.3% area -86.9        -18.0        -23.1
========================================= ============ ============ ===========

The hold cells' own wires undid part of the setup repair: the worst path then
ran from ``mw_valid`` through a hold cell on the input's trunk into the
motion bank gate's enable. Hence the second setup repair after the hold
repair, and the lower margin.

Run 19
------

Run 19 builds the current RTL from synthesis with this flow on 12 threads
(``make BUILD_DIR=build/r19 THREADS=12 ECO=0 gds views``). Its first global
route stage stopped with EST-0104 (inconsistent parasitics state) in
``repair_design``, in the session that had run the balance's incremental
routes, after the balance had finished. The balance and the repair now run in
two sessions.

Stage by stage (SS, functional mode; placement parasitics up to the tree
stage, the router's after it; stage times on 12 threads beside other jobs):

=============================== ============ ============ =========== ========== ========
stage                           WNS (ps)     TNS (ns)     hold (ps)   area (um2) minutes
=============================== ============ ============ =========== ========== ========
synthesis                       n/a          n/a          n/a         n/a        6
placement                       -78.1        -1.59        not run     29,661     30
tree stage                      -38.9        -1.10        -5.0        31,177     14
global route, before balance    -279.8       -59.8        -105.3      31,177     4
balance, 161 buffers            -186.3       -46.2        -55.5       n/a        8
repair on the router's figures  -56.4        -1.62        -52.6       31,888     48
=============================== ============ ============ =========== ========== ========

The tree stage's balance took the groups from 390.7-532.1 ps to 506.4-540.6
ps (190 buffers; late skew 124.8 ps after the tree stage's repair). At
global route they lay at 514.8-668.6 ps again, and 161 buffers in four rounds
brought them to 641.9-672.3 ps (late skew 111.4 ps, 16 port registers beyond
30 ps of the mean, the worst 52.9 ps). The router's overflow is 0; M7 carries
3.4% of its capacity and M5 and M6 under 20%, while M2 to M4 carry 42 to 53%.

The repair's setup pass took 1,663 failing endpoints to 10 (-156.4 to -42.2
ps, 9 min), the hold pass at 12 ps worked through 5,652 endpoints (+1.8% of
area, 32 min), and the second setup pass started again from 323 endpoints
at -38.7 ps. What remains at global route::

    source.bank_gate.kit_gate/ENA                -56.4 ps  (from src_valid)
    motion.bank_gate.kit_gate/ENA                -32.6 ps  (from mw_valid)
    g_lane[2].lane_unit.builder.address[82]/D    -24.6 ps
    hold: g_lane[1].lane_unit.builder.candidate[9]/SI   -52.7 ps
    hold: g_lane[2].lane_unit.response_samples[140]/D   -33.9 ps (from ref_rsp_data)

The two gate enables start at input ports. Their gates' clock pins arrive
ahead of the registers by the depth of the gated branch, so the 473 ps that
the constraints leave inside the block shrink by that much. The ECO stage's
useful skew at clock gates (flow/mrg/eco.tcl) moves such a gate later within
its branch's hold, but it runs only in the ECO stage, which this build
leaves out.

Detailed route and extraction
-----------------------------

The detailed route drew the repaired netlist clean in 1 h 23 min on 12
threads (peak 37.8 GB), in passes of 52,457, 8,476, 5,814, 229, 20, 16, 15,
15 and 0 violations (run 16: 39,037, 4,820, 3,138, 88, 4, 2, 2, 0 in 83 min).
The first pass, 26 minutes, left more than run 16's, on a block with 5,300
more hold cells, and misses the target of about 5,000.

The finishing stage's extracted report (SS, functional mode)::

    worst slack max -70.5
    worst slack min -38.9
    tns max -2276.4
    g_lane[2].lane_unit.builder.gen_entry[7].entry_gate.kit_gate/ENA  -70.51
    g_lane[2].lane_unit.builder.candidate_gate.kit_gate/ENA           -66.37
    g_lane[1].lane_unit.builder.candidate[9]_reg/SI (hold)            -38.85
    g_lane[2].lane_unit.response_samples[140]_reg/D (hold)            -33.34
    Clock clk: 26599 flops, late insertion 539.7 to 658.6 ps (mean 610.1), late skew 118.8 ps
    Clock clk: 1344 port flops, worst -50.8 ps from the mean, 130 beyond 30 ps

Against run 16 (same floorplan and grid, frozen RTL, no repair at global
route, no ECO stage) and the global route estimate of this run:

======================== ============== ============== ==============
figure                   run 16 final   run 19 global  run 19 final
======================== ============== ============== ==============
setup WNS (ps)           -208.4         -56.4          -70.5
setup TNS (ns)           -140.5         -1.62          -2.28
hold (ps)                -60.2          -52.6          -38.9
late skew (ps)           212.7          111.4          118.8
hold cells (um2, %)      745 (3.4%)     1,291 (5.7%)   1,291 (5.7%)
area (um2)               31,040         31,888         31,888
======================== ============== ============== ==============

The hold cells are given as a share of standard-cell area (the earlier
records' 2.4% for run 16 was a share of the whole design area with the
SRAMs). The extracted setup is 14 ps worse than the router's estimate, on
other endpoints: lane 2's list entry gate enables, which met at global
route. The setup repair at global route brought the misses from 2,907
endpoints (run 16) down to the gate enables, and the hold repair there cost
5,337 hold cells, with the worst hold left on scan inputs that the second
setup repair reopened and on the response sample inputs, where the port's
setup and hold windows leave no room.

Sign-off
--------

Sign-off's checks ran on run 19's files in groups, each a ``signoff run
--only`` with its own ``--out``, six side by side (times are each group's,
on a loaded machine):

- slack and electrical (26 minutes)::

    setup/func/SS  -70.5 ps, 207 of 54,386 endpoints, 2.25 ns in all,
                   reset_tree[2] to lane 2's gen_entry[7] gate enable
    hold/func/SS   -38.9 ps, 8 endpoints (a list builder register into a
                   scan input of lane 1)
    hold/func/TT   -29.7 ps, 23 endpoints
    hold/func/FF   -33.8 ps, 121 endpoints, 0.67 ns, ref_rsp_data[476] to
                   lane 2's response_samples[140]
    shift mode     the same hold figures; setup met
    slew           29 pins over at FF in both modes, worst 0.342 ns against
                   0.32; met at SS and TT; no pin over its capacitance limit

- routing (12 minutes), drc (8), lvs (4): pass.
- power (7 minutes, 55.24 mW at TT on ``test=workload``, 35.27 mW of it the
  SRAMs' abstract estimate) and ir (11 minutes, 1.91%, 13.4 mV): pass.
- placement, grid, macros, parasitics, corners (28 minutes): pass; antenna
  not applicable. The placement check gives ``die_area_um2=55434``, over the
  goal of 54,814: the floorplan stage sizes the die from the netlist at 53%
  utilisation, and the RTL after the freeze is larger, so the outline was not
  held at 286.74 x 191.16 um. The floorplan check fails on utilisation alone
  (58.30% against 53% + 4).
- size: pass (136,560 cells).
- structure, equiv, crossings, rtl (2 to 6 minutes; 78 of 81,390 compare
  points rest on 20,000 random cycles) and gatesim (24 items, 4 minutes):
  pass.
- clocks (1 h 43 min beside the others): open on clock pin slew alone, 9 of
  26,663 pins over 60 ps at TT, worst lane 0's ``builder.candidate[4]`` at
  75.8 ps; every port register inside the port skew bar at SS, TT and FF
  (worst 47.05 ps against 47.15); clock skew 112.1 ps (run 16: 4 port
  registers over, worst 91.4 ps; 1 pin at 148.8 ps).
- sdc, constrained, exceptions (1 h 43 min): pass (10 exceptions over 1,096
  endpoints).

Against run 16 at sign-off, setup went from -208.4 ps on 2,907 endpoints
(140.4 ns) to -70.5 ps on 207 (2.25 ns), hold at FF from -52.2 ps on 846
endpoints to -33.8 ps on 121, and slew from 288 pins at SS (worst 0.515 ns)
to 29 at FF (0.342 ns).

The project's own checks on run 19's final netlist pass: the scan shift
check (16 chains, 26,663 of 26,663 flops), the four-state reset run, the
gating and Vt check, the hand-off check (6 of 6 steps; worst port margins
94.1 ps in SS setup and 22.6 ps in FF hold, both on ``ref_rsp_data``) and the
power table (idle 11.3%, one lane busy 41.5%). The floorplan check fails on
utilisation alone (58.30%).
