Run 14: the restitched chains and hold repair before routing
============================================================

Run 14 rebuilds the block from synthesis (the frozen RTL of commit 55a2734)
on a new machine, whose build folder started empty, with the tree stage as it
now stands: the scan chains stitched again by leaf net and clock arrival, the
setup repair of run 11, and then a hold repair that may not break setup's
margin. The routing stage's router runs until clean. All stages ran on 12
threads::

    make route THREADS=12 SKIP_REPAIR=0 ROUTE_ITERATIONS=

Synthesis and placement
-----------------------

Synthesis (2.5 minutes), the floorplan and placement gave what they gave for
run 10: 132,345 cells at synthesis, 29,495 um2 (55%) after placement, WNS
-60.5 ps and TNS -12.8 ns with ideal clocks, and the same placement picture
(``runs/mrg_place.png`` came out byte for byte the same). Global placement
took 30 minutes.

Clock tree
----------

The stage took 50 minutes: 5 for the tree and the restitch, 18 for setup
repair and 24 for hold repair. The restitch changed 24,911 nets in 16
chains (4 to 6 arrival bins a chain, one for the ``csr_clk`` chain)::

    before repair       worst slack max -213.3, min -121.3
    setup repair        291 of 5,839 endpoints (5%): 1,557 resized, 37 buffers,
                        9 clones, 35 pin swaps; -61.5 ps, 2,545 endpoints
    hold repair         5,746 endpoints (scan_en free) from -124.9 ps and
                        -104.7 ns to -42.6 ps and -0.30 ns; worst left
                        motion.write_q[136]'s scan enable
    end of stage        30,881 um2 (57%), setup -61.6 ps (TNS -40.2 ns),
                        hold -10.8 ps in the functional mode
    Clock clk: 26161 flops, late insertion 314.3 to 504.4 ps (mean 404.5),
               early 167.1 to 276.3 ps, late skew 190.1 ps
    Clock clk: 1344 port flops, worst 99.8 ps from the mean, 303 beyond 30 ps

Hold repair was not to break setup's 10 ps margin, and the worst slack indeed
stayed where setup repair had left it (-61.5 to -61.6 ps), but the total went
from -31.0 to -40.2 ns. A read of the stage's database with placement
parasitics (a probe, 2 threads) found ``HB4xp67`` cells of 105 to 108 ps at
SS on the trunks of failing paths: after ``motion.write_q[80]`` on its way to
the history table's compare (-61.6 ps) and after a lane's ``sad_unit.sad[5]``
on its way to the result entries (-53.1 ps). The failing endpoints by group:

============================================ ========= ========== ==========
registers                                    endpoints worst (ps) total (ns)
============================================ ========= ========== ==========
``g_lane[*].lane_unit.ranker.held``          989       -47.8      -16.3
``history_table.table_q``                    352       -61.6      -11.1
``g_lane[*].lane_unit.result_entry``         696       -53.1      -10.3
``g_lane[*].lane_unit.sad_unit.first_total`` 73        -49.4      -1.9
others                                       85        -67.2      -0.8
============================================ ========= ========== ==========

The resizer's hold repair, without leave to break setup, keeps a hold cell
unless the block's worst setup slack falls below the margin and gets worse;
the setup slack it compares with the cell's delay beforehand is the best of
the loads that the cell takes over. Once the block fails setup, a hold cell
may therefore go onto any failing path that is not the worst, up to the worst
slack, which is what the history table's registers show. This was read in
the resizer's source (a public copy, not necessarily the installed version)
and fits the figures above; it was not traced in a run.

The worst single endpoint is the source banks' gate enable (-67.2 ps in the
probe's session), which the ECO stage's useful skew moves. Against run 11's
tree (setup -70.4 ps, TNS -36.8 ns, hold -123.1 ps, port flops worst 86.0 ps,
250 beyond 30 ps), setup is 8.8 ps better and hold repaired, for 672 um2 more
area and a total 3.4 ns worse.

A second probe on the stage's database (2 threads, placement parasitics)
tried the ECO stage's useful skew at clock gates there, after hold repair:
four list builder entry gates moved 25 to 41 ps later and met setup at their
enables, the source banks' gate stayed as built (8.3 ps of hold at its
branch), the total went from -40.26 to -40.20 ns at the same worst slack,
and the total of hold with ``scan_en`` free from -0.25 to -0.49 ns. Too
little to move the step into the tree stage. The same probe then repaired
setup again (worst 5%, 10 ps margin) on top of the tree's hold repair: the
setup total went from -40.2 to -4.2 ns at a worst slack of -66.5 ps, for 4
um2, but hold went from -10.8 to -51.1 ps in the functional mode (total with
``scan_en`` free from -0.25 to -0.66 ns), and the repair took about two and a
half hours on 2 threads. A first try of the probe that
legalised without ``optimize_mirroring`` afterwards read -69.6 ps and -46.1 ns
instead, from 1.6% more placed wire.

Global routing
--------------

Global routing took 6.5 minutes and ended without overflow after nine extra
rounds (M2 at 51.6%, M3 at 43.2% of their reduced resources, 1,318,461 um),
at -99.9 ps setup and -25.2 ps hold in the functional mode. Slew repair then
inserted 157 buffers on 76 nets. At the end of the stage: 30,907 um2 (57%),
setup -120.0 ps, TNS -152.1 ns, hold -37.2 ps, against run 11's -134.1 ps,
-160.3 ns and -126.9 ps.

Detailed routing
----------------

Pin access took 10 minutes. The router then ran until clean, on 12 threads:

==== ======= ========== =========
pass minutes violations peak (GB)
==== ======= ========== =========
0    70.5    42,844     33.6
1    90.0    6,965      36.8
2    62.5    5,383      36.8
3    33.9    207        36.8
4    4.1     19         36.8
5    0.7     5          36.8
6    0.7     5          36.8
7    4.6     0          36.8
==== ======= ========== =========

The router reached no violation after eight passes, 4 h 27 min in all with
pin access (run 13, over run 12's ECO edits: eight passes, 3 h 44 min).
Total wire length 1,063,898 um (M2 193,046, M3 331,434, M4 308,485, M5
109,514, M6 107,893, M7 13,524), 1,536,808 vias.

The ECO stage's edit session, which followed, read the routed block with its
extracted parasitics at both corners before any edit::

    Design area 30907 um^2 57% utilization.
    worst slack max -94.6
    worst slack min -54.2
    tns max -68007.5

Against run 11's routed block before the ECO stage (-101.3 ps, -66.1 ns,
hold -108.2 ps), setup is 6.7 ps better, its total 1.9 ns worse, and hold
54.0 ps better.

ECO edits
---------

The edit session (29 minutes) was the first on the block with the changed
ECO stage. It moved 17 clock gates later and 122 port registers towards the
mean arrival, and left 7 late port registers where they were, 20 to 43 um
from every pin of the net above their leaf. Hold repair found 874 endpoints
(run 12: 13,800) and met its 5 ps margin in one pass with 743 cells (run 12:
14,204 in two). Setup repair of the worst 20% of 2,922 endpoints ended at
-17.2 ps on 34 endpoints by the edits' own timing, which leaves the new nets
without wires. Slew repair found 17 nets and inserted 16 buffers. In all
2,294 cells were added or resized, and 3,837 nets on them and 202 nets whose
pins changed lost their wires; every other wire stays for the ECO route.

ECO route
---------

The route session kept every other wire. Its first pass had reached 20% after
10.8 minutes (33.8 GB) with no violation reported, and then stopped on a pin
without access point (DRT-1231) at
``g_lane[1].lane_unit.template_stage[84]_reg/SE``, on a net that the edits
had not touched. The stage's handling of that stop read the message's words
as a Tcl list, which took the escapes out of the pin's name, found no pin,
and ended the stage with an error, as it should when it cannot name the net.

It ran again from the same edited database in the next session (12
threads). The ECO script's edit step had not changed, only the route step,
so make was told to keep the edits (``make eco -o build/mrg/4_2_eco_edit.odb``)
rather than spend 29 minutes to write the same database again:

- With the route retried inside the same session (commit 46288a3): the first
  pass stopped at 20% on DRT-1231 at the same pin, 27 minutes into the session
  (9 of them pin access). The handler
  named ``net17923``, one of the 27- to 30-pin nets that fan ``scan_en`` out
  to a lane's flops, took its wire away and routed again: no violation at
  10% and 20%, then 1,805,177 violations at 30%, 40% and 50% and 2,893,088 at
  60%, with 44.7 GB resident. Stopped by hand 69 minutes into the session.
- With each attempt in a session of its own (commit 021825d): attempt 0
  stopped on the same pin after about 25 minutes and named ``net17923``; attempt 1
  loaded the edits afresh, took that wire away, passed the pin, and reported
  1,805,292 violations at 30% of its first pass (41 GB in use). Stopped by
  hand 26 minutes into that session.

So the retry in one session was not what broke the route. Before 30%,
attempt 1 printed 476 warnings that the router could not cost a marker
("marker bloat 4x width but could not find two grids"), on 45 nets, 34 of
them nets that fan ``scan_en`` out to flops (read on the edited database);
the routing stage's log over the same block has none.

A third try, outside the flow (10 threads, from the same edits), took away
besides the wires of every net on a cell within two sites of a new or resized
cell in its row (2,645 such cells, 4,734 nets), on the guess that a new
neighbour had changed the old cells' pin access. It stopped on DRT-1231 at
the same pin at 20% of its first pass, with 574 of the same warnings, and was
stopped for memory beside the sign-off runs. A read of the edited database
found no new or resized cell within ten sites of that flop in its own row or
the next rows: its neighbours are the routing stage's cells, the hold cell
``hold21460`` from the tree stage beside it. So the stop is not the work of
a new neighbour, and that rule is not in the flow. What the three tries share
is that the route session computes pin access again over the whole block and
then meets wires drawn to the routing stage's access points; that it chose
other access points for the scan flops' enable pins is a guess that fits,
not something read from the router.

A fourth try, outside the flow (12 threads), made no edit at all: it loaded
the routing stage's clean database, ran the incremental global route's start
and end with nothing changed (285 signal nets without wire, as the router left
them), and called the same detailed route with every wire kept. Pin access
found the routing stage's 449 unique instances (the edited block has 464).
It stopped on DRT-1231 at the same pin, ``g_lane[1].lane_unit.template_stage[84]_reg/SE``,
at 20% of its first pass, without any of the marker warnings. So on this
block the router cannot take up its own finished wires there, edits or none:
the stop belongs to the kept-wire route, not to the ECO's changes. The marker
warnings and the 1.8 million violations came only with the edits.

The ECO stage therefore did not finish on run 14, and the block was finished
as the router had left it (below). The stage's route now takes every signal
wire away again, as on runs 12 and 13 (commit d8c857c); in that form it has
not run on run 14's edits.

After the first pass, as on runs 10 to 13, most violations were M2
end-of-line keep-outs (12,990) and M2 and M3 rechecks, shorts and spacing
misses; the first pass's wires came to 1,067,871 um. The hold cells that now
go in before routing left the first pass where run 13's first pass over
run 12's ECO edits had been (43,024), while the first two passes took 20 and
17 minutes longer. After the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    132      0     32      0
    EOL                  0    456      0     51      0     49      0      5
    Metal Spacing       68    103      0    750      0     61      0     13
    Recheck              6    580      0    433      0     49      0      0
    Short                0    206      1   1319      0     11      0      0
    eolKeepOut           0   2238      0    176      0    189      0     18

Finishing as routed, and sign-off
---------------------------------

The finishing stage read the routing stage's database itself (``make final
gds views ECO=0 THREADS=12 -j3``): fill (761,121 filler cells), extraction
and both corners' SPEF read back in 7 minutes, the GDS stream in under one,
the SS and FF views by 10 minutes after the start::

    Design area 30907 um^2 57% utilization.
    worst slack max -94.6
    worst slack min -54.2
    tns max -68007.5
    Clock clk: 26161 flops, late insertion 296.4 to 546.9 ps (mean 390.9),
               early 158.2 to 316.5 ps, late skew 250.5 ps
    Clock clk: 1344 port flops, worst 156.0 ps from the mean, 298 beyond 30 ps
    Clock csr_clk: 64 flops, late insertion 140.9 to 163.2 ps (mean 147.1),
                   late skew 22.3 ps; 62 port flops, worst 16.1 ps

Without the ECO stage no port register has been moved towards the mean
arrival, and the worst of them stands 156.0 ps from it (run 13, after the ECO
stage: 57.4 ps).

The picture ``runs/mrg_route.png`` is now this layout.

Sign-off's checks ran each in a run of its own (``signoff run
signoff/mrg.toml --only ... --out build/so14/NAME``), several side by side:

- routing (27 minutes): pass; 0 shorts, 0 rule violations, 0 of 146,094
  signal nets open, no net above M7; 1,063,899 um of wire, 1,536,808 vias.
- lvs (9 minutes): pass, 7 of 7 items; drc (21 minutes): pass, 3 of 3 items,
  on 116 of the die's 580 windows, with 67,613 markers in 19 rules that stock
  blocks break too, which sign-off does not judge.
- placement, grid and macros: pass (4, 7 and 11 items); antenna: not
  applicable, the kit has no antenna rules.
- size, structure, equiv and crossings: pass (equivalence compared with
  ``scan_en`` = 0, as sign-off states).
- slack and electrical (32 minutes, in one run)::

    fail setup/func/SS: -0.094611 ns, g_lane[1].lane_unit.candidate_read[0]_reg/QN
         to g_lane[1].lane_unit.ranker.held[24]_reg/D;
         2897 of 53510 endpoints miss, by 68.3 ns in all
    fail hold/func/SS: -0.015008 ns, scan_in[0] to colloc.ready_q_reg/SI; 6 endpoints
    fail hold/func/TT: -0.032849 ns, the same path; 28 endpoints, 0.21 ns
    fail hold/func/FF: -0.046088 ns, the same path; 275 endpoints, 1.65 ns
    (shift mode: the same hold figures; its setup passes)
    fail slew/func/SS: 62 pins over; worst place15186/A 0.5003 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; fail slew/func/FF: 21 pins over
    (capacitance passes at every corner)

  After the scan input of ``colloc.ready_q``, the worst hold endpoints at FF
  are ``colloc.ready_q`` from ``colloc.load_held`` (-36.9 ps) and lane 2's
  history store from the history table (-36.0 ps and less). Against run 13
  (run 12's ECO edits): setup 4.9 ps worse on 217 more endpoints and 8.1 ns
  more in all; hold at FF 2.6 ps worse on 244 more endpoints, at SS 26.3 ps
  better; 62 slew pins at SS against 69, and no capacitance miss.
- gatesim and rtl: pass (24 and 7 items); the proof against the RTL left 80
  of 80,076 compare points, in the lanes' multiplier products, to 20,000
  random cycles, as sign-off notes.
- clocks (1 h 49 min): open. Port skew at SS 150.7 ps against the 47.15 ps
  bar, at ``colloc.ready_q`` (mean arrival 363 ps), with 44 of 1,371 port
  registers over; at TT 126.2 ps (5 over), at FF 110.9 ps (3 over); one clock
  pin over 60 ps of slew at TT (``g_lane[2].lane_unit.next_shape_reg``,
  88.9 ps). Run 12, after the ECO stage had moved port registers towards the
  mean, had 3 over at SS (worst 62.7 ps) and 3 slew pins.
- sdc, constrained and exceptions (1 h 42 min, in one run): pass; 108,030
  timed endpoints, 10 exceptions over 1,096 endpoints.
- lock, design, bench and goals: pass; the bench's 16 items with 23.89 lane
  cycles per shape.
- coverage and mutants: pass; lines 100% (898), branches 99.69% (324 of
  325, the else at ``rtl/mrg_history.sv`` line 64 not taken); mutants 28 of
  30 and 19 of 20 caught, the survivors the three that the README lists.
- frozen, rebuilt, levels and faults: not applicable (nothing frozen, no
  rebuilt view, no hardened sub-block, no planted fault listed).
- power and ir: pass; 53.23 mW at TT on the bench's workload, every pin
  annotated (35.22 mW of it the SRAMs, whose figure sign-off calls an
  estimate); static drop 0.53% on VDD and 0.62% on VSS (at most 3%).

Own checks on this layout, run as ``make -k checks
CHECK_NETLIST=build/mrg/final/mrg.v`` and the floorplan check on the final
database (``make signoff-checks`` would first have rebuilt the block, since
its stage keys hold the thread count and it was called with another; that
call was stopped at placement, after it had written the floorplan and global
placement of the build folder again on 4 threads):

- scan shift: 16 chains, 26,225 flops: pass;
- four-state reset, RTL and netlist: pass;
- power at TT with the bench's activity and the extracted parasitics: full
  load 32.786 mW of standard cells (SRAMs, left out, 16.272 mW), idle 9.0%,
  one lane 17.2%: pass;
- gated flops 26,054 of 26,225 (99.35%), SLVT 10,139 of 145,097 standard
  cells (6.99%): pass;
- floorplan check on the finished database: fail, utilisation 57.00% against
  the check's bar of 53% plus 4 points (run 13: 58.48%); every other item
  passed, the chains and routing layers among them.

Every check of sign-off's configuration thus ran on this layout, in twelve
separate runs (in one, goals could not run without the bench's figure, and
passed in the run with the bench), save the record check, which compares a whole run's figures
with ``runs/signoff.csv`` (still run 10's); there is no single verdict. Only
slack, electrical and clocks stay open, each with its row in
``signoff/pending``, beside the size row of the requirement's cell count.
