Run 16: banks in facing pairs, a sparser grid and a balanced tree
=================================================================

Run 16 builds the frozen RTL (commit 55a2734's lane, the RTL of runs 10 to
15) with a new floorplan, power grid and clock tree, to see what they do to
routing and to the tree before the changed RTL of run 17 is built on them.
It is ``make route THREADS=12`` at commit 77de178 for synthesis, floorplan and
placement, and at commit 36f14fc from the tree stage on (the tree stage was
stopped once, 6 minutes in, and started again with the latency balance).
The build folder started empty on a new machine.

Floorplan and grid
------------------

Up to run 15 the six large banks stood in one row, each pin edge facing the
back of the next bank across a 5.42 um channel, and M9 strap pairs repeated
every 11.07 um with rail via stacks three cuts wide. In run 12's first router
pass, 3,569 of the 4,302 M3 shorts and spacing errors lay against the supply
under the straps. Now the banks stand in facing pairs with a 21.08 um channel
between the pin edges, and the straps repeat every 18.9 um with stacks two
cuts wide (the floorplan document derives both from the bank width, the
halos and the drop budget).

Both floorplans were placed from one synthesized netlist of the frozen RTL
before the run (probes at 6 and 4 threads; the placement of run 16 itself came
out the same as the probe's, 29,423 um2, -63.0 ps):

============================== ============== ==============
placement stage                one row        facing pairs
============================== ============== ==============
cell area                      29,495 um2     29,423 um2
WNS / TNS (ideal clocks)       -60.5 / -12.8  -63.0 / -2.2
estimate's wire length         1,193,692 um   1,236,717 um
estimate's overflow            2 (M6)         1 (M5)
M3 tracks blocked by the grid  5.9%           1.9%
M5 / M7 tracks blocked         6.0% / 6.7%    2.3% / 2.6%
static drop (scaled)           0.62%          1.90%
============================== ============== ==============

The drop is ``flow/pdn_sweep.tcl``'s ratio to the old grid, scaled to run
15's measured 0.62% (floorplan document, power grid). Sign-off's drop check
has not run on the new grid.

The global router's congestion on the two placements (``make congestion``,
the placement stage's estimate without clock nets) is in
``runs/r16_congestion_before.png`` and ``runs/r16_congestion_after.png``. Both
show the same hot band under the motion banks' south edge, where the lanes'
reads leave the crossbar; the columns under the straps are lighter after.

Clock tree
----------

Probes on the placed block (2 and 3 threads, placement parasitics) measured
each clock gate's branch. Almost every register is one gate below the root
(25,997 of 26,161 flops), so the skew lies between the gates' branches: their
clock inputs arrived from 204 to 525 ps at SS and the mean arrival below a
gate ranged from 401 to 553 ps. The tree builder's ``-balance_levels`` changed
nothing. The tree stage now pads every early gate, and every leaf of the free
clock, with ``BUFx4`` cells in front of its clock pin until its group's mean
arrival is within 10 ps of the latest group's (``flow/mrg/clock_balance.tcl``).
A second pass that padded single leaves below the gates as well (a probe, 236
more buffers) left the earliest register where it was and raised the latest,
so it was dropped.

========================================= ============ ============
tree stage, SS, placement parasitics      as built     balanced
========================================= ============ ============
groups' mean arrival                      401 to 552   535 to 562
late insertion                            358 to 572   477 to 578
late skew                                 213.7 ps     101.3 ps
port flops beyond 30 ps of the mean       509          0
port flops, worst                         68.5 ps      25.1 ps
clock buffers added                                    567
========================================= ============ ============

Before repair, setup read -212.8 ps and hold -84.1 ps (the same placement
without the balance, stopped at that point: -258.1 and -152.8 ps). After the
stage's setup and hold repair::

    Clock clk: 26161 flops, late insertion 440.7 to 564.9 ps (mean 531.1),
               early 244.6 to 312.6 ps, late skew 124.2 ps
    Clock clk: 1344 port flops, worst -42.7 ps from the mean, 9 beyond 30 ps
    Design area 30954 um^2 58% utilization.
    worst slack max -124.5
    worst slack min -10.0
    tns max -29160.2

The hold repair put in 7,325 hold cells (745 um2, 2.4% of the cell area), half
of run 15's 14,204 (4.9%), whose tree and ECO stage repaired 208 ps of late
skew. The worst setup endpoints are now clock gate enables. A balanced branch puts
its gate's clock pin 100 to 200 ps ahead of its registers, so a path into the
gate's enable has that much less time than one between registers. With
placement parasitics (a probe on the stage's database): ``source.bank_gate``
-131.4 ps, from the input port ``src_valid`` through five levels of logic
into the enable; ``g_lane[1].lane_unit.root_gate`` -80.2 ps;
``motion.bank_gate`` -58.5 ps; ``colloc.bank_gate`` -45.0 ps. The register
paths that follow are the lane's template samples, request data, first SAD
totals and rate operands (-45 to -65 ps), the groups that run 17's RTL change
shortens.

Global route
------------

Global routing ended without overflow (M2 52.2%, M3 43.1% of their reduced
resources, 1,381,937 um). Slew repair followed. With the router's parasitics::

    Design area 31040 um^2 58% utilization.
    worst slack max -212.6
    worst slack min -49.5
    tns max -193411.2

The worst endpoints are the list builder's entry gate enables (-191 to
-213 ps), whose paths read -1.8 ps with placement parasitics: the router's
estimate of the clock nets and the enable paths is far more pessimistic than
the placement estimate (run 14 lost 58 ps between the two stages and won 25
back once extracted).

Detailed route
--------------

Pin access took 3.6 minutes. The router then ran until clean on 12 threads,
79 minutes in all, with a peak of 36.4 GB:

==== ======= ========== ======================
pass minutes violations run 14 (min / viol.)
==== ======= ========== ======================
0    21.7    39,037     70.5 / 42,844
1    30.8    4,820      90.0 / 6,965
2    16.4    3,138      62.5 / 5,383
3    7.7     88         33.9 / 207
4    1.3     4          4.1 / 19
5    0.1     2          0.7 / 5
6    0.0     2          0.7 / 5
7    1.1     0          4.6 / 0
==== ======= ========== ======================

Run 14's router took 4 h 27 min with pin access on the same thread count, run
16's 83 minutes. The first pass's count fell by about the number of M3 errors
that run 12 found under the straps, and every pass ran three to four times as
fast. The first pass's violations still lie, as on run 12, mostly on M2
(end-of-line keep-outs and unfinished checks at pin access), which the grid
does not touch; the target of about 5,000 after the first pass is not met,
but the second pass reaches it. Total wire length 1,108,680 um (run 14:
1,063,898 um), 1,537,807 vias.

Extracted timing
----------------

The routed block was finished without the ECO stage (``finish.tcl`` with
``FINISH_FROM=4_route``, run directly on 10 threads, since a ``make`` call
would now rebuild from synthesis on the changed RTL). Its report, with the
extracted parasitics at both corners::

    Design area 31040 um^2 58% utilization.
    worst slack max -208.4
    worst slack min -60.2
    tns max -140528.3
    Clock clk: 26161 flops, late insertion 415.9 to 628.5 ps (mean 514.5),
               early 232.2 to 350.7 ps, late skew 212.7 ps
    Clock clk: 1344 port flops, worst -52.0 ps from the mean, 121 beyond 30 ps

The global router's estimate (-212.6 ps, -193.4 ns) was close to the
extraction this time, and the placement estimate far too hopeful. The
balance was computed on the placement estimate of the clock wires, and the
routed tree spreads again to 212.7 ps (run 14 routed: 250.5 ps before its
ECO stage). The worst setup endpoints are lane 0's list builder entry gate
enables and its ``history_open`` registers (-195 to -208 ps), and the worst
hold endpoints scan inputs in the list builders (-50 to -60 ps). Against run
14 routed (-94.6 ps, -68.0 ns, hold -54.2 ps) the block is worse: the gate
enables lose what the balance gave the registers, and the balance itself
does not survive routing. Read on the extracted block (a probe with the
balance's own grouping), the groups' mean arrivals spread from 468.9 to
616.4 ps, where the tree stage had left them within 535 to 562 ps: the
groups themselves drift apart once their wires are routed, so the balance
has to be done, or done again, on routed or global-route parasitics.

Sign-off's checks
-----------------

Sign-off's routing, slack and electrical checks ran on the finished block,
each in a run of its own (``--only``, 4 and 6 jobs):

- routing (9 minutes): pass, 6 of 6 items; 1,108,700 um of wire.
- slack (13 minutes): setup -208.4 ps at SS, 2,907 of 53,511 endpoints,
  140.4 ns in all, worst from lane 0's ``builder.candidate[6]`` to its entry
  gate 0's enable; hold -60.2 ps at SS (117 endpoints), -51.7 ps at TT (286),
  -52.2 ps at FF (846), worst into list builder scan inputs. Run 15, after
  the ECO stage: -70.7 ps (1,245 endpoints) and -36.3 ps.
- electrical: 288 pins over the slew limit at SS, 173 at TT and 161 at FF,
  worst 0.515 ns against 0.32 ns (run 15, whose ECO stage repaired slew on
  the extracted parasitics: 12 pins).

- power and ir (7 and 10 minutes): pass; 55.1 mW with the SRAMs' estimate
  (35.3 mW of it), and a static drop of 2.10% (14.68 mV) on the 18.9 um grid
  with two-cut stacks, against the sweep's 1.90% and run 15's 0.62%. That
  is inside the 3% budget but above the 2% that the floorplan document set
  as its margin.

The floorplan check on the routed block fails on utilisation, 57.39%
against its bar of 57% (run 15: 57.19%).

What is open
------------

- The first pass is far above the target of about 5,000 violations: the
  supply columns were a tenth of them. The route is clean in 83 minutes.
- The balance must be computed on the routed clock nets (or the tree's wires
  estimated as they are routed): the routed skew is 212.7 ps.
- Clock gate enables miss setup once the branches are balanced. The fix is in
  the RTL (enables from registered terms, no port in an enable cone) or in
  useful skew at the gates.
- The skew of 101 to 124 ps that stays lies inside the gates' branches and at
  registers on their own buffers.
- The drop (2.10%) is above the 2% margin that the grid was sized for.
