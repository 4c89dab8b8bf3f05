# Kericho-MRG

Kericho-MRG is the merge-candidate ranking engine of one encode pipe of an
enhanced-compression video encoder. For each partition shape it builds a
merge list of up to ten candidates (adjacent, non-adjacent, collocated,
history and pairwise average), scores every candidate by a template SAD
against reference samples fetched over its lane's reference channel,
reorders the list by that cost, scores the first six by a prediction SAD
plus rate, and returns the best four. It is hardened as one flat ASAP7
block, `mrg`, at 943 ps (1.06 GHz), with three lanes and seven SRAMs.

**The block is not signed off, and release 1.0 has not been cut.** The
current RTL (commit f2fa10f) lets a shape enter a lane's empty list stage
up to slot cycle 22, counts every cycle that a slot runs over as a debt of
up to 31 cycles, and has each store bank serve the lane whose slot started
first. In the lane bench no lane goes a slot without a shape under a steady
write stream or back-to-back `STATUS` reads with three, four or five lanes.
It passes sign-off's bench, coverage, mutant, lock and design checks and
`make bench-lanes` with one listed miss. **Its layout is unfinished.** A
build from its synthesis (run 25) reads -52.9 ps at SS after the clock tree
(run 24: -74.9 ps) and -15.8 ps on the router's figures at the end of its
repair at global route, where the incremental route after the setup pass
on the last route then ends congested, so no detailed route has started
(run record `runs/r25-slot-order.rst`).

The layout and sign-off figures below are from runs 22 and 23, whose RTL
(commit 303605e, with two assertions written again in commit 21aced2) is
two changes of the lane rate before the current one; they do not describe
the current RTL. Run 22 was built from synthesis to a clean detailed route with the
flow at commit 7a200a7, and one whole sign-off run on it ends SIGNOFF OPEN:
25 checks pass, and slack (setup -103.3 ps at SS, hold -29.6 ps at FF),
clocks and electrical fail and stand in `signoff/pending`. Its final
netlist is equal to its RTL, and DRC, LVS, static drop and power pass. Run
23 takes run 22's balanced database through the repair at global route of
the current flow (commit 8e55b49), which adds a setup and a hold pass on
its last route; it is routed clean and extracted at -53.2 ps setup and
-16.5 ps hold at SS. Sign-off's slack, electrical, equiv and gatesim
checks, run alone on it (`signoff run --only`), read setup -53.2 ps at SS
(383 endpoints, 4.89 ns in all), hold -3.6 ps at SS (one endpoint), met at
TT and -8.2 ps at FF (20 endpoints), 3 pins just over the slew limit at SS
and none at FF, and the final netlist equal to its RTL. The rest of
sign-off and the own checks other than the scan enable's and the floorplan
check have not run on it, so the table below stays run 22's.

![routed layout of mrg, run 23](runs/mrg_route.png)

The picture is run 23's routed block without the supply mesh (the finishing
stage's picture, reduced to 64 colours). The source pair and the two motion
pairs stand along the north edge, each pair's pins facing its channel, with
the collocated bank under the source pair and the three lanes to the east
beside their reference-channel pins.

## Targets and measured results

Figures are from run 22's whole sign-off run and own checks (RTL of
commit 303605e), unless another run is named; the run records hold them
all.

| target | requirement | measured | from |
|---|---|---|---|
| function | final netlist equal to the RTL | equal: sign-off's equiv (6 of 6 items), gatesim (24 of 24) and rtl (7 of 7) checks pass | sign-off's equiv, rtl and gatesim checks |
| setup, core clock | 943 ps at SS 0.63 V 100 C, 5% OCV | -103.3 ps, 334 of 54,404 endpoints, 6.91 ns in all; worst lane 2's `slot_cycle` into lane 0's list-builder history copies, lost in the last incremental route of the repair at global route; TT 87.0 ps, FF 141.0 ps (run 20: -96.2 ps at SS, 413 endpoints) | sign-off's slack check |
| hold | at SS, TT and FF | -14.1 ps at SS (10 endpoints), -18.2 ps at TT (10), -29.6 ps at FF (31); worst lane 0's collocated address into its SRAM at FF (run 20: -64.4, -57.5, -50.2 ps) | sign-off's slack check |
| clock skew | at most 60 ps among `clk` sinks at SS (closure target) | late skew 142.1 ps, insertion 451.6 to 593.7 ps (run 20: 185.8 ps) | own clock report on the extracted block |
| port registers | within sign-off's port skew bar (47.15 ps at SS) | 2 of 1,363 port registers over the bar at SS, worst 60.1 ps (lane 0's `candidate_read[3]`); within it at TT and FF | sign-off's clocks check |
| clock pin slew | at most 60 ps at TT | 1 of 26,672 clock pins over, 68.7 ps at lane 1's `prediction_stage[368]` (run 20: 7 pins, 118.7 ps) | sign-off's clocks check |
| hold cells | under 1% of cell area (closure target) | 11,205 cells (run 20: 11,974 cells, 1,219 um2, 5.44% of standard-cell area) | own count on the routed database |
| slew and capacitance | no pin over its limit | 3 pins over the slew limit at SS (worst 0.3209 ns against 0.32) and 13 at FF (0.3288 ns); no pin over its capacitance limit (worst 18.04 fF against 23.04) | sign-off's electrical check |
| routing | overflow 0, first pass under about 5,000, clean within 90 minutes | overflow 0; clean in 1 h 34 min after 21 passes, the first leaving 53,060 (run 20: 73 minutes, nine passes, 53,089) | router log; sign-off's routing check passes |
| DRC, LVS | clean | pass | sign-off's drc and lvs checks |
| static drop | at most 3% of the supply | 1.67% on VDD (11.7 mV), 1.77% on VSS (12.4 mV) | sign-off's ir check |
| lane cycles per shape | at most 24 | 23.89 | bench `test=workload` |
| lane rate at three to five lanes | one shape every 24 cycles on average in every lane | current RTL, 3,000 shapes, every lane within 7 cycles of one shape every 24 in 509 of 512 draws of a steady write stream with five lanes (worst 10 behind), 255 of 256 of back-to-back `STATUS` reads (worst 8), and in every draw with four lanes (worst 6) and three (worst 5); no slot without a shape (longest gap 39 cycles); at a round trip of 19 cycles 511 of 512 five-lane draws (worst 9) and every four- and three-lane draw | `test=write_stream` and `test=status_reads`, seeds 1 to 512 and 1 to 256 |
| shape hand-off | bounded | every accepted shape enters a lane one or two cycles after acceptance, asserted in every bench run | bench |
| scan enable in shift mode | timed, 4 ns outside at 10 ns | 26,869 of 26,869 pins timed, setup 3,891.8 ps at SS, hold 14.6 ps at FF | `make check-scan-enable` |
| last prediction beat to first result beat | at most 8 cycles | 8 (5 + lanes), asserted in every bench run | bench |
| coverage | 90% of lines and branches | pass | sign-off's coverage check |
| mutants | sign-off's bars | 27 of 30 caught, 20 of 20 in control logic (current RTL) | sign-off's mutant check |
| cells | about 47,000 (requirement's estimate) | 137,212 at synthesis of run 22 (run 17's RTL: 136,565) (specification's corrected plan: about 136,000); sign-off's size check passes | synthesis |
| outline | 3:2, 53%, die at most 54,814 um2 | 286.74 x 191.16 um, 54,813 um2, the outline fixed at RTL freeze; the scan netlist fills 53.73% of its core | floorplan stage; sign-off's goals |
| floorplan check | passes on the routed block | fails on utilisation only, 58.92% against 53% + 4 (placed: passes, 55.15%) | own check |
| idle power | at most 15% of full load | 10.7% (3.82 of 35.76 mW of standard cells) | power table |
| one lane busy | at most 45% of full load | 40.0% with lane 0 alone enabled and fed back to back | power table |
| flops behind clock gates | at least 90% | 99.33% (26,492 of 26,672) | power table |
| SLVT share | at most 35% of cells | 6.19% (9,509 of 153,542) | power table |
| scan | 16 chains, every flop | 16 of 16 chains, 26,672 of 26,672 flops shifted through; the four-state reset run passes on the RTL and the final netlist (commit 21aced2) | own checks on the final netlist |
| total power | | 55.17 mW at TT on `test=workload`, the SRAMs' abstract estimate included | sign-off's power check |
| hand-off views | read back, port models within budget | 6 of 6 steps pass; worst port margin 45.9 ps (SS, output `ref_req_data[158]`) and 30.4 ps (FF hold, `ref_rsp_data[415]`) | `make check-handoff` |

## Closed and open

Closed:

- The RTL defects of run 20's RTL in the dispatcher, the result unit's
  reset, the collocated decode and the lane rate at five lanes, each with a
  bench case that fails on that RTL (runs/r22-rtl-repairs.rst), and the
  five-lane bench in `make ci`.
- `scan_en` is timed in shift mode, and `make check-scan-enable` reports
  its slack.
- The outline: the floorplan stage holds the die at 286.74 x 191.16 um
  (54,813 um2), the outline fixed at RTL freeze, and the floorplan check
  holds the die to it.
- On run 22: the final netlist equal to the RTL, DRC, LVS and routing
  clean, static drop 1.77% at worst, power by load case within its limits
  (idle 10.7%, one lane busy 40.0%), 99.33% of flops gated and 6.19% SLVT
  cells (`doc/power_table.rst`), and the hand-off views read back.

Open (each with its cause in `signoff/pending` and the run records):

- Setup (-103.3 ps at SS on run 22). The repair at global route met setup
  on the router's figures in every pass, and its last incremental route
  took lane 0's history copies back to -104.3 ps. The flow now ends that
  stage with a setup pass and a hold pass on its last route, each routed
  again (commit 8e55b49; commit 921437b writes the stage's repeated steps
  as procs with the same commands, a form that has not run). Run 23, run 22's balanced database through the
  new stage, reads -14.8 ps, -0.12 ns and hold -25.4 ps at global route,
  and -53.2 ps, -3.65 ns and hold -16.5 ps extracted after its clean
  detailed route, and sign-off's slack check -53.2 ps on 383 endpoints; the
  five worst endpoints are the history table's own registers
  (runs/r23-last-route-passes.rst).
- Hold (-29.6 ps at FF on run 22; -3.6 ps at SS and -8.2 ps at FF on run
  23), hold cells (11,205 on run 22) and clock skew (142.1 ps late skew on
  run 22, 143.6 ps on run 23; 2 port registers over the bar at SS and 1
  clock pin over 60 ps of slew at TT on run 22; sign-off's clocks check has
  not run on run 23).
- Slew at SS and FF (16 pins just over 0.32 ns on run 22, 3 at SS on run
  23).
- The floorplan check fails on the routed block's utilisation (58.92% on
  run 22, 59.00% on run 23, against 53% + 4).
- The first detailed-route pass leaves 40,860 violations on run 23 (53,060
  on run 22) against a target of about 5,000, and the route took 1 h 57 min
  on run 23 (1 h 34 min on run 22) against 90 minutes.
- The whole sign-off run took 8,138 s on run 22, most of it the constraint
  audit, one mode after the other on one thread.
- The current RTL has not been laid out or signed off; every layout figure
  here is of the RTL before it.
- The lane rate with five lanes: of 768 draws of `test=write_stream` and
  `test=status_reads` outside the list, four end one lane 8 to 10 cycles
  behind one shape every 24. In the list, `test=workload` seed 21 with
  five lanes reads 24.01 lane cycles per shape against 24 over its 335
  shapes, and stands as a listed miss (`doc/verification.rst`). Probes
  bound into the lanes (outside the project) show no lost cycle in these
  draws: the shortfall equals the debt that the lane gained within the
  window. The dispatcher starts idle lanes one every two cycles, so the
  five slots start two cycles apart and, at 24 cycles each, stay so for
  the whole run. The five list builds then meet at the stores in the same
  part of every slot, and the lanes whose slots started last lose those
  conflicts, run over, and stay in debt for much of the run (lane 4 of
  `write_stream` seed 1 in 123 of 602 slots). A draw fails when its
  window ends near a peak of that debt. A mend that holds a lane's first
  slot until its start lies 24 / `LANES` cycles (rounded up) from the
  others' is a candidate; it is not in the RTL.
- Release 1.0 has not been cut, and `signoff run --release` has not run.

## Build

    make synth          # build/mrg/synth/mrg.v
    make place          # floorplan, scan, power grid, placement: build/mrg/2_place.odb
    make cts            # clock tree, latency balance and repair: build/mrg/3_cts.odb
    make route          # global route, balance and repair on its parasitics, detailed route: build/mrg/4_route.odb
    make gds views      # final database, DEF, netlists, SPEF, GDS, LEF and Liberty at SS and FF
    make handoff        # the hand-off views in build/mrg/handoff, then check-handoff reads them back
    make power-table    # doc/power_table.rst from the final netlist and parasitics
    make signoff        # the whole sign-off, the own checks and the floorplan check on the routed block
    make congestion     # the global router's congestion on a placed database, as a small picture
    make ci             # the test command: what CI runs

Each stage runs again only when the content of its inputs changes, and every
stage key holds `THREADS`, so a call with another thread count rebuilds from
synthesis. Run 22 took 2 minutes for synthesis, 23 for
placement, 13 for the tree stage, 9 for global routing with the balance and
39 for the repair on the router's parasitics, 100 for detailed routing and
5 for finishing, on 12 threads beside short bench and mutant runs. On run
23 the repair with its passes on the last route took 62 minutes and the
detailed route 117, on 12 threads. The
whole sign-off run on run 22 took 8,138 s (2 h 16 min): the checks of the
RTL and the netlist ended within 11 minutes and slack, electrical,
placement and macros within 32, while the constraint audit ran one mode
after the other on one thread (about 45 minutes each), and the checks that
ended after it (power, drop, crossings, routing) waited for it.
`ECO=1` puts the older ECO stage back between routing and finishing; its
route draws every signal wire again (3 h 47 min on run 15).

## Tools

The project uses the tools of this machine image in place: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout,
with the ASAP7 platform of OpenROAD-flow-scripts from `$FLOW_HOME`, and
ImageMagick's `convert` for `make congestion`. The `signoff` command is
required: it is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.

## Test

`make ci` (what `.ci/run` calls) runs `signoff run signoff/mrg.toml --only
lock,design,bench,coverage,mutants`, the same bench built with five and
four lanes, which sign-off's three-lane bench never builds, and three-lane
rate runs that its list does not hold (`make bench-lanes`, 16 runs, one of
them a listed miss that must fail as listed),
the flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan and scan check. The bench, the mutant survivors
and the netlist runs are described in the Verification note
(`doc/verification.rst`).

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, a package that the bench uses as its scoreboard |
| `tb/` | self-checking top-level bench, the sign-off runs at three lanes and the lane-rate runs at five, four and three |
| `flow/` | Tcl flow by stage; the block's settings, floorplan, clock tree, balance, ECO edits and constraints by mode in `flow/mrg/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | own checks: the five-lane bench runner, scan shift, four-state reset run, power by load case, gating and Vt shares, hand-off views, and the scan enable's shift timing (`flow/scan_enable.tcl`) |
| `doc/` | specification, interface, microarchitecture, integration notes, floorplan, constraints, power table, design review, verification |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures |
