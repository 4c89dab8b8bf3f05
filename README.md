# Kericho-MRG

Kericho-MRG is the merge-candidate ranking engine of one encode pipe of an
enhanced-compression video encoder. For each partition shape it builds a
merge list of up to ten candidates (adjacent, non-adjacent, collocated,
history and pairwise average), scores every candidate by a template SAD
against reference samples fetched over its lane's reference channel,
reorders the list by that cost, scores the first six by a prediction SAD
plus rate, and returns the best four. It is hardened as one flat ASAP7
block, `mrg`, at 943 ps (1.06 GHz), with three lanes and seven SRAMs.

**The block is not signed off.** The RTL is frozen at commit 55a2734. Its
first layout (run 10, no timing repair after the clock tree, one pass of the
detailed router) went through `make signoff`, whose whole sign-off run ended
SIGNOFF FAIL. The function, logic, equivalence, crossing, grid, drop, power
and floorplan checks pass; setup missed by 286 ps and hold by 128 ps on the
extracted layout, 237 pins exceeded the slew limit, six port registers the
port skew bar, and the router left 43,036 violations, so routing and DRC
fail and LVS finds 1,896 shorts. Every open item stands in `signoff/pending`
with its figure, the run's figures are in `runs/signoff.csv`, and its record
is `runs/r10-frozen-rtl.rst`.

Run 11 (`runs/r11-repair.rst`) repaired setup after the tree and drove the
SRAM clock pins from stronger buffers. Run 12 (`runs/r12-eco.rst`) took run
11's routed block through the ECO stage (useful skew at clock gates, port
registers towards the mean arrival, hold in two passes, setup) and one
router pass over every signal net, and the finishing stage now reads that
database. Run 13 (`runs/r13-clean-route.rst`) routed run 12's ECO edits to a
clean layout: eight router passes in 3 h 44 min. Sign-off's routing, DRC and
LVS checks pass on it. What stays open is timing: setup -89.7 ps at SS (TNS -60.2 ns), hold -43.5 ps on 20 to 31 endpoints a
corner, 69 pins over the slew limit at SS, and the
port skew and clock slew that the clocks check found on run 12. Run 14
(`runs/r14-hold-before-route.rst`) builds the same RTL again from synthesis
with the scan chains stitched again after the tree and hold repaired there:
at global route it reads -120.0 ps of setup and -37.2 ps of hold (run 11:
-134.1 and -126.9 ps). Its router reached a clean layout in eight passes (4 h
27 min on 12 threads), whose extraction reads -94.6 ps of setup (TNS -68.0
ns) and -54.2 ps of hold before the ECO stage (run 11: -101.3 ps, -66.1 ns,
-108.2 ps). Its ECO edits ran (743 hold cells, 2,294 cells changed), but
the ECO route, which keeps the wires of the nets that the edits leave alone,
did not converge: twice it reported about 1.8 million violations at 30% of
its first pass and was stopped. Run 14 was therefore finished as the router
left it (`make final ECO=0`) and taken through sign-off's checks, each in a
run of its own: routing, DRC, LVS, placement, grid, macros, parasitics,
corners, size, structure, equivalence, crossings, the gate-level bench,
the proof against the RTL, power, static drop and the constraint audit pass
on it; setup misses by 94.6 ps (2,897 endpoints, 68.3 ns), hold by
46.1 ps at FF (275 endpoints), 62 pins exceed the slew limit at SS, and 44
port registers the port skew bar (worst 150.7 ps at SS), with no port
register moved towards the mean since the ECO stage did not run. A route
with no edit over the clean block stopped on the same pin, so the ECO stage's
route takes every wire away again, as on runs 12 and 13. Run 15
(`runs/r15-eco-route.rst`) is run 14's ECO edits routed that way: clean after
eight passes (3 h 47 min on 12 threads), then finished and taken through
sign-off's checks in the same way. Setup misses by 70.7 ps at SS (1,245
endpoints, 20.15 ns), hold by 36.3 ps at SS, 29.0 ps at TT and 26.2 ps at FF
(11 to 38 endpoints), and 12 pins exceed the slew limit at SS (worst 0.336
ns); DRC, LVS and the other layout, logic, gate-level, power and drop
checks pass. Its clocks check and constraint audit did not finish within
the working session and have no result on it.

![routed layout of mrg](runs/mrg_route.png)

The picture is the routed layout of run 15 without the supply mesh: the
source and motion banks along the north edge in the west half, with their
pins facing east, the collocated bank below them, and the three lanes to the
east beside their reference-channel pins. The placement density of run 10
(which runs 11 to 13 reused and run 14 gave again) is in `runs/mrg_place.png`.

## Targets and measured results

| target | requirement | measured | from |
|---|---|---|---|
| core clock, setup | 943 ps at SS 0.63 V 100 C, 5% OCV | run 15 (run 14 through the ECO stage, routed clean): WNS -70.7 ps, TNS -20.15 ns, 1,245 of 53,510 endpoints; run 14 (routed clean, no ECO stage): WNS -94.6 ps, TNS -68.3 ns, 2,897 of 53,510 endpoints; run 13 (run 12's ECO edits, routed clean): WNS -89.7 ps, TNS -60.2 ns, 2,680 of 53,510 endpoints; run 12 (one router pass): -84.1 ps, -62.8 ns; run 11 before the ECO stage: -101.3 ps, -66.1 ns; run 10: -286.5 ps, -314.9 ns, no timing repair | sign-off's timing checks on runs 15, 14, 13, 12 and 11; whole sign-off run, run 10 |
| hold | at SS and FF | run 15 (after the ECO stage): -36.3 ps at SS (11 endpoints, `ref_rsp_data[237]` to a lane's response samples), -29.0 ps at TT (14), -26.2 ps at FF (38, a list builder's address register to a motion SRAM's address input); run 14 (no ECO stage): -15.0 ps at SS (6 endpoints), -32.8 ps at TT (28), -46.1 ps at FF (275, the scan input of `colloc.ready_q`); run 13: -41.3 ps at SS (30 endpoints, `rst_n` to `reset_tree[0]`), -43.5 ps at FF (31 endpoints, the scan input of `colloc.ready_q`); run 12: -43.7 and -48.7 ps; run 11 before the ECO stage: -108.2 ps at SS, -101.3 ps at FF, 6,470 and 10,317 endpoints, no hold repair | sign-off's timing checks on runs 15, 14, 13, 12 and 11 |
| clock tree | one gate per lane, SRAMs on the register tree, port flops at the mean arrival | run 15 (after the ECO stage): insertion 297.7 to 506.1 ps at SS, late skew 208.4 ps; 189 of 1,344 port flops more than 30 ps from the mean, worst 69.5 ps; not yet through sign-off's clocks check; run 14 (no ECO stage): insertion 296.4 to 546.9 ps at SS, late skew 250.5 ps; 298 of 1,344 port flops more than 30 ps from the mean, worst 156.0 ps; sign-off on run 14: 44 of 1,371 port registers beyond 47.15 ps at SS (worst 150.7 ps, `colloc.ready_q`), 1 clock pin over 60 ps of slew at TT; run 12: insertion 282 to 496 ps at SS, late skew 214 ps; 321 of 1,344 port flops more than 30 ps from the mean, worst 61.6 ps; run 11 before the ECO stage: 201, worst 116.3 ps (`colloc.ready_q`); sign-off on run 12: 3 of 1,354 port registers beyond its 47.15 ps bar at SS (worst 62.7 ps), 3 clock pins over 60 ps of slew at TT (221.8 ps at `colloc.ready_q`; run 10: 6 port registers, 31 pins) | extracted runs 15, 14, 12 and 11, own clock report; sign-off's clocks check, runs 14, 12 and 10 |
| lane cycles per shape | at most 24 | 23.89 | bench `test=workload`, commit 55a2734 |
| first result beat after last prediction beat | at most 8 cycles | at most 7 (4 + lanes), asserted in every bench run | bench, commit 55a2734 |
| coverage | 90% of lines and branches | lines 100%, branches 99.69% | sign-off, run 10 |
| mutants | sign-off's bars | 93.3% and 95% caught; the three survivors are equivalent (below) | sign-off, run 10 |
| cells | about 47,000 | 132,345 at synthesis with 3 lanes (lock allows 141,000) | run 10, commit 55a2734 |
| outline | 3:2 rectangle, 53% | 286.74 x 191.16 um, 53.13% at floorplan | run 10, commit 55a2734 |
| SLVT share | at most 35% of cells | 7.78% (run 14: 6.99%, run 12: 8.09%, run 10: 6.44%) | own check, run 15 final netlist |
| flops behind clock gates | at least 90% | 99.35% | own check, run 15 final netlist |
| idle power | at most 15% of full load | 9.1% (full load 33.057 mW of standard cells, with the extracted parasitics; run 14: 9.0%) | own check, run 15 final netlist |
| one lane busy | at most 45% of full load | 17.4% (same; run 14: 17.2%) | own check, run 15 final netlist |
| scan | 16 chains, every flop | 16 of 16 chains, 26,225 flops shifted through, the hold cells on the scan paths included | own check, run 15 final netlist |
| four-state reset | no control output unknown | pass on RTL and netlist (the netlist after the test's change for gate-level pessimism, below) | own check, run 15 final netlist |
| static IR drop | 3% per rail | 0.62% at the worst rail (run 14: 0.53% on VDD, 0.62% on VSS) | sign-off's ir check, run 15 |
| routing, DRC, LVS | clean | run 15 (run 14's ECO edits, router to clean in eight passes): routing 0 shorts, 0 rule violations, 0 of 147,073 nets open; LVS and DRC pass (DRC on 116 of 580 windows; 67,204 markers in 19 rules not judged); run 14 (router to clean in eight passes, no ECO stage): routing 0 shorts, 0 rule violations, no open net; LVS and DRC pass (DRC on 116 of 580 windows; 67,613 markers in 19 rules not judged); run 13 (run 12's ECO edits, router to clean in eight passes): sign-off's routing check 0 shorts, 0 rule violations, no open net; LVS 0 shorts, 0 opens; DRC: the kit's deck found nothing that sign-off judges on 116 of the die's 580 windows, which sign-off samples (69,411 markers lie in 19 rules that it does not judge); runs 10 to 12, one router pass each, left about 43,000 violations | sign-off's routing, lvs and drc checks, runs 15, 14 and 13 |

The lock sets `cells` to 94,000, twice the planned 47,000, so the sign-off
size bar is 141,000; the requirement's figure of about 47,000 is not met
(run 1 gives the reason). Three lanes rank one shape every 8 cycles; the
specification allows three to five lanes and three came nearest the planned
size.

The RTL is frozen at commit 55a2734 (run 10). Its netlist has 17,537 um2 of
standard cells, 19,448 um2 with the scan flops (26,225 flops), and 9,129 um2
of SRAMs; at 53% utilisation that gives a die of 286.74 x 191.16 um, 3:2
wide. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The last change before the freeze built
the lane's slot end from registered copies of its terms, which took the
stage registers' load enable off the worst paths (placed WNS from -198.2 to
-60.5 ps, runs 6 and 10).

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, a package that the bench uses as its scoreboard |
| `tb/` | self-checking top-level bench, twelve runs |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, finishing and views; the block's settings, floorplan, clock tree, ECO edits and constraints by mode in `flow/mrg/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks: scan shift, four-state reset run, power per load case, gating and Vt shares |
| `doc/` | specification, interface, microarchitecture, integration notes, floorplan, constraints, design review |
| `runs/` | the runs table, a record of each run that decided something, the layout picture |

## Tools

The project uses the tools of this machine image in place: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform of OpenROAD-flow-scripts from `$FLOW_HOME`. The
`signoff` command is required: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off.

## Use

    make synth          # build/mrg/synth/mrg.v
    make place          # floorplan, scan, power grid, placement: build/mrg/2_place.odb
    make cts            # clock tree and repair: build/mrg/3_cts.odb
    make route          # global and detailed routing: build/mrg/4_route.odb
    make eco            # timing repair on the routed block's extracted parasitics, then routing again: build/mrg/4_2_eco.odb
    make gds views      # final database, DEF, netlist, SPEF, GDS, LEF and Liberty at SS and FF
    make handoff        # the hand-off views in build/mrg/handoff
    make signoff        # the whole sign-off, the own checks and the floorplan check on the routed block
    make ci             # the test command: what CI runs

Each stage runs again only when the content of its inputs changes. `make
signoff` rebuilds whatever is missing from synthesis on, then streams the GDS
and writes both timing views side by side, and then runs the whole sign-off
run, the own checks on the final netlist and the floorplan check on the
routed database together, each with its log in `build/mrg/logs`. From a
clean checkout it takes several hours. Run 10 took 2 h 18 min from synthesis
to the final database on 12 threads (global placement 35 min, the router's
one pass 55 min) before the sign-off steps, whose whole sign-off run
took 3 h 41 min, most of it the constraint audit (an hour a mode on one
thread) and the routing check. Run 11's stages after placement took 24 min
(tree), 17 min (global routing) and 59 min (one router pass); run 12's ECO
stage took 46 min for its edits and 58 min for one router pass over every
signal net. `SKIP_REPAIR=1` takes the tree to routing without timing repair
(run 10). The tree stage stitches the scan chains again by leaf net and
clock arrival and repairs hold as well as setup (run 14: 50 min). The
routing stage's router runs until clean unless `ROUTE_ITERATIONS` ends it
(run 14: the first pass took 70.5 min and left 42,844 violations). The ECO
stage's route takes every signal wire away and routes the block again until
clean unless `ECO_ROUTE_ITERATIONS` ends it, as on runs 12 and 13; run 14's
ECO stage kept the untouched wires and did not converge (below). `ECO=0` finishes the routed block
without the ECO stage (run 14: finishing, GDS and views in 10 min). Every
stage key holds `THREADS`, and the sign-off steps depend on the finished
block, so `make signoff-checks` with another thread count than the build's
rebuilds the block from synthesis (it did so once on run 14 and was stopped
at placement); the own checks alone are `make -k checks
CHECK_NETLIST=build/mrg/final/mrg.v`. Runs 11 to 13 routed one pass before the ECO
stage and then took every wire away after it: run 13 needed eight passes,
3 h 56 min for the session and 38.3 GB at its peak. A build through the ECO
stage is therefore two full routes, more than ten hours on 12 threads.

`make ci` runs `signoff run signoff/mrg.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan and scan check. It takes about 50 minutes on 8 threads, most of
it global placement.

## Verification

The bench passes 16 of 16 items with 23.89 cycles per shape per lane, and
the RTL asserts in every run that each registered term of a lane's slot end
equals the term it copies. Three mutants survive, and each was shown to
change nothing at the ports:

- bit 99 of a decided-motion word as written to a bank, which no read path
  passes on (the lanes take bits 84:0);
- a reset bit of the collocated bank's arbitration order, which matters only
  when two lanes ask in the same cycle, and lanes start at least two cycles
  apart;
- a clock gate enable term of the motion banks, forced on, after which the
  registers behind the gate load the values they already hold.

For each, a copy of the RTL with the mutation gave port traces equal to the
unmutated design's in all twelve runs (commit a7faab4; the RTL of those
three places has not changed since). A fourth survivor of the frozen RTL, a
bit of the lane's early call for a shape, is now caught by a check in
`test=regs` that a shape waiting for a busy lane enters at the start of the
lane's next slot.

The four-state reset run on the final netlist first failed: synthesis merged
the reset of each lane's shape parity flop into a multiplexer on the flop's
own output, which Icarus keeps unknown through reset although either value
is cleared. The netlist run now sets those three flops to 1 in mid-reset and
fails unless reset clears them.

## Open

- ECO route: on run 14 the route that keeps the untouched wires stopped
  twice on DRT-1231 at a scan flop's enable pin and, once past it, reported
  about 1.8 million violations at 30% of its first pass, after warnings on
  the kept wires of the nets that fan `scan_en` out (34 of the 45 nets
  named). Taking away as well the wires of the nets on every cell within
  two sites of a new or resized cell (4,734 nets, a try outside the flow)
  did not avoid the stop at that pin, which has no new cell near it, and a
  route with no edit at all over the routing stage's clean database stopped
  on DRT-1231 at the same pin at 20%: the router cannot take up its own
  finished wires there. The ECO stage's route now takes every wire away
  again, as on runs 12 and 13 (3 h 44 min to clean on run 13); in that form
  it routed run 14's edits to a clean layout in eight passes and 3 h 47 min
  (run 15).
- Timing: setup repair after the tree took the extracted setup from -286.5
  (run 10) to -101.3 ps (run 11), and the ECO stage to -84.1 ps (run 12;
  -89.7 ps once routed clean, run 13). Run 14 without the ECO stage: -94.6
  ps, 2,897 endpoints, worst from a lane's candidate read register into its
  ranker's held scores; run 15, run 14 through the ECO stage: -70.7 ps,
  1,245 endpoints, 20.15 ns. On run 15, 992 of the misses run from a lane's
  SAD unit output into its ranker and result registers: the beat's SAD is
  added to the candidate's cost, ranked, and the ranking passed on to the
  result registers in one cycle. Taking each endpoint's clock skew out of
  its slack (from sign-off's timing table) leaves 416 endpoints failing,
  worst -70.8 ps (run 14: 2,277, worst -112.6 ps), so the tree does not
  explain the rest: the logic itself is too long for the period, and no ECO
  of this block will close it. The
  ECO's own estimate read -29.5 ps: it times its edits on the old wires and
  the new cells' nets without wires, and every net is routed again after it.
  The worst paths end in the history table's registers. Its hold cells (14,204
  in two passes, +4.9% area) sit partly on paths with little setup to spare,
  the motion banks' address inputs among them, which the setup repair after
  them has to win back.
- Hold: -43.5 ps after the ECO stage (run 13; run 12 -48.7 ps, -108.2 ps
  before the ECO stage), worst at the
  scan input of `colloc.ready_q`, then `reset_tree[0]` (-26.8 ps). The worst
  hold endpoints before the ECO stage were scan inputs, where one register's
  output feeds the next directly, so their misses come from clock skew
  between the two (the tree's late skew is 214 ps); the hold cells' area is
  the cost of that skew. On run 12, 10,356 of the ECO stage's 14,204 hold
  cells lie on scan paths. The tree stage now stitches the chains again by
  leaf net and clock arrival (after run 13, which was built before it): on
  run 11's tree with placement parasitics, scan inputs below 5 ps of hold
  fell from 8,419 to 791, and a hold repair there inserted 6,072 cells and
  met its margin, but took setup from -93.1 to -166.4 ps. Run 14 was built
  with the restitch and a hold repair at the tree that keeps the worst setup
  slack: hold went from -124.9 ps (5,746 endpoints, `scan_en` free) to
  -42.6 ps, and -37.2 ps at global route.
- The resizer's hold repair without leave to break setup guards only the
  block's worst setup slack. On run 14's tree it put hold cells of about
  105 ps at SS on failing paths into the history table and the result
  entries, and took the setup total from -31.0 to -40.2 ns at an unchanged
  worst slack (-61.6 ps).
- Detailed routing: one pass leaves about 43,000 violations (runs 7, 10 to
  12, and 14 with its hold cells). Run to clean (run 13), the router needed
  eight passes and 3 h 44 min on 12 threads (53, 73, 58 and 33 minutes for
  the first four, down to 208 violations, then minutes); run 14's took 4 h
  27 min, with passes of 70.5, 90.0, 62.5 and 33.9 minutes. A build from
  synthesis to a routed block therefore takes about six and a half hours on
  12 threads, and one through sign-off more than a working session. After the third pass, M3 shorts and spacing
  misses (1,795 of 5,298) and M2 end-of-line keep-outs (1,485) led; in run
  12's first-pass report, 3,569 of the 4,302 M3 shorts and spacing misses
  were against the supply, in columns under the M9 straps, where every rail
  carries a via stack from M2 to M9.
- Floorplan check on the routed block: fails on runs 12 and 13 with 58.48%
  utilisation against its bar of 53% plus 4 points (run 10's routed block
  passed), on run 14 with 57.00% and on run 15 with 57.19%. The ECO stage's hold cells took the
  area up by 4.9% on run 12; run 14's hold cells went in at the tree.
- Slew: 12 pins over the limit at SS on run 15 (worst 0.336 ns), after the
  ECO stage's slew repair on the extracted parasitics; 62 on run 14 without the ECO stage, 69
  on run 13 and 84 on run 12 (48 on run 11 before the ECO stage, 237 on run
  10 without repair), worst 0.50 ns against 0.32; on run 13 one ECO hold cell
  drove 24.9 fF against its 23.0 fF limit. The global routing stage repairs
  slew on its own estimate; the ECO stage's edits now end with a slew repair
  on the extracted parasitics, which run 15 is the first finished layout to
  have had.
- Port flops: on run 15, after the ECO stage, 189 of 1,344 lie more than 30
  ps from the mean, the worst 69.5 ps (the flow's own report; sign-off's
  clocks check had not finished on it). On run 14, finished without the ECO stage, 298 of 1,344 lie
  more than 30 ps from the mean and sign-off finds 44 over its bar at SS
  (worst 150.7 ps, `colloc.ready_q`). 321 of 1,344 lay more than 30 ps from
  the mean clock arrival on run 12's routed block (201 on run 11), the worst 61.6 ps (116.3 ps on run
  11, `colloc.ready_q`, which stands beside the collocated SRAM, far from the
  rest of the ungated tree). The ECO stage moves port registers towards the
  mean that it reads, but routing the clock nets again moved the mean 12.5 ps
  earlier, so many of them fall outside again. Sign-off's clocks check on run
  12: 3 port registers over its 47.15 ps bar at SS (2 at TT and FF), and
  221.8 ps of clock slew at `colloc.ready_q` against 60 ps, after the ECO
  stage had moved it onto the net above its leaf buffer.
- The cell count is 2.8 times the planned 47,000, because each lane carries
  the full motion of its merge lists through three stages, and the stage
  registers have load enables.
