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
`make bench-lanes` with one listed miss.

Its layout, run 25, was built from synthesis with the flow of commit
14f3d1d on 12 threads, routed clean and extracted (run record
`runs/r25-slot-order.rst`). Sign-off's slack and electrical checks read
setup -50.8 ps at SS (149 endpoints), hold -15.9, -21.8 and -29.7 ps at SS,
TT and FF, and 47 to 65 pins over the slew limit. One whole sign-off run on it ends
SIGNOFF OPEN: 25 checks pass, among them equiv, rtl, gatesim, drc, lvs,
routing, ir, power and crossings, and slack, clocks and electrical stand
in `signoff/pending`.

![routed layout of mrg, run 25](runs/mrg_route.png)

The picture is run 25's routed block without the supply mesh (the finishing
stage's picture, reduced to 64 colours). The source pair and the two motion
pairs stand along the north edge, each pair's pins facing its channel, with
the collocated bank under the source pair and the three lanes to the east
beside their reference-channel pins.

## Targets and measured results

Figures are from run 25's sign-off and own checks (RTL of commit
f2fa10f), unless another run is named; the run records hold them all.

| target | requirement | measured | from |
|---|---|---|---|
| function | final netlist equal to the RTL | equal: sign-off's equiv (6 of 6 items), gatesim (24 of 24) and rtl (7 of 7) checks pass | sign-off's equiv, rtl and gatesim checks |
| setup, core clock | 943 ps at SS 0.63 V 100 C, 5% OCV | -50.8 ps, 149 of 54,398 endpoints, 2.47 ns in all; worst the motion write word (`motion.write_q`) into the history table; TT 101.8 ps, FF 137.8 ps (run 23, older RTL: -53.2 ps) | sign-off's slack check |
| hold | at SS, TT and FF | -15.9 ps at SS (43 endpoints), -21.8 ps at TT (101), -29.7 ps at FF (204); worst `ref_rsp_data` into lane 0's response samples (run 22: -14.1, -18.2, -29.6 ps) | sign-off's slack check |
| clock skew | at most 60 ps among `clk` sinks at SS (closure target) | late skew 143.3 ps, insertion 431.0 to 574.3 ps (run 22: 142.1 ps) | own clock report on the extracted block |
| port registers | within sign-off's port skew bar (47.15 ps at SS) | 6 of 1,370 port registers over the bar at SS, worst 66.3 ps (lane 2's `next_shape`); 3 at TT (57.8 ps) and 3 at FF (55.1 ps) (run 22: 2 at SS) | sign-off's clocks check |
| clock pin slew | at most 60 ps at TT | none over, worst 47.9 ps at lane 0's list builder (run 22: 1 pin, 68.7 ps) | sign-off's clocks check |
| hold cells | under 1% of cell area (closure target) | 10,549 cells, 1,077 um2, 3.4% of the 31,657 um2 of standard cells (run 22: 11,205 cells) | own count on the final netlist |
| slew and capacitance | no pin over its limit | 57 pins over the slew limit at SS (worst 0.4404 ns against 0.32), 47 at TT and 65 at FF (worst lane 0's list-builder scan enables, 0.405 ns); no pin over its capacitance limit (worst 19.84 fF against 23.04) (run 22: 3 and 13 pins) | sign-off's electrical check |
| routing | overflow 0, first pass under about 5,000, clean within 90 minutes | overflow 0; clean in 1 h 20 min after five passes, the first leaving 38,770 (run 22: 1 h 34 min, 21 passes, 53,060) | router log; sign-off's routing check passes |
| DRC, LVS | clean | pass (drc 3 of 3 items, lvs 7 of 7) | sign-off's drc and lvs checks |
| static drop | at most 3% of the supply | 1.67% on VDD (11.7 mV), 1.70% on VSS (11.9 mV) | sign-off's ir check |
| lane cycles per shape | at most 24 | 23.89 | bench `test=workload` |
| lane rate at three to five lanes | one shape every 24 cycles on average in every lane | current RTL, 3,000 shapes, every lane within 7 cycles of one shape every 24 in 509 of 512 draws of a steady write stream with five lanes (worst 10 behind), 255 of 256 of back-to-back `STATUS` reads (worst 8), and in every draw with four lanes (worst 6) and three (worst 5); no slot without a shape (longest gap 39 cycles); at a round trip of 19 cycles 511 of 512 five-lane draws (worst 9) and every four- and three-lane draw | `test=write_stream` and `test=status_reads`, seeds 1 to 512 and 1 to 256 |
| shape hand-off | bounded | every accepted shape enters a lane one or two cycles after acceptance, asserted in every bench run | bench |
| scan enable in shift mode | timed, 4 ns outside at 10 ns | 26,866 of 26,866 pins timed, setup 3,915.2 ps at SS, hold -10.2 ps at FF (lane 0's list-builder scan enables, through the buffers that the slew repair put on `scan_en`) | `make check-scan-enable` |
| last prediction beat to first result beat | at most 8 cycles | 8 (5 + lanes), asserted in every bench run | bench |
| coverage | 90% of lines and branches | pass | sign-off's coverage check |
| mutants | sign-off's bars | 27 of 30 caught, 20 of 20 in control logic (current RTL) | sign-off's mutant check |
| cells | about 47,000 (requirement's estimate) | 135,786 at synthesis of run 25 (specification's corrected plan: about 136,000); sign-off's size check passes | synthesis |
| outline | 3:2, 53%, die at most 54,814 um2 | 286.74 x 191.16 um, 54,813 um2, the outline fixed at RTL freeze; the scan netlist fills 53.88% of its core | floorplan stage; sign-off's goals |
| floorplan check | passes on the routed block | fails on utilisation only, 58.53% against 53% + 4 (run 22: 58.92%) | own check |
| idle power | at most 15% of full load | 11.1% (3.88 of 35.04 mW of standard cells) | power table |
| one lane busy | at most 45% of full load | 41.3% with lane 0 alone enabled and fed back to back | power table |
| flops behind clock gates | at least 90% | 99.29% (26,480 of 26,669) | power table |
| SLVT share | at most 35% of cells | 6.72% (10,191 of 151,615) | power table |
| scan | 16 chains, every flop | 16 of 16 chains, 26,669 of 26,669 flops shifted through; the four-state reset run passes on the final netlist | own checks on the final netlist |
| total power | | 54.51 mW at TT on `test=workload`, 34.94 mW of it the SRAMs' abstract estimate (run 22: 55.17 mW) | sign-off's power check |
| hand-off views | read back, port models within budget | 6 of 6 steps pass; worst port margin 48.8 ps at SS (hold, `scan_in[15]` on `csr_clk`) and 28.3 ps at FF (hold, `ref_rsp_data[34]`) | `make check-handoff` |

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
- On run 25: the final netlist equal to the RTL, DRC, LVS and routing
  clean, the crossings listed, static drop 1.70% at worst, 16 scan chains
  through every flop, the four-state reset run on the final netlist, power
  by load case within its limits (idle 11.1%, one lane busy 41.3%), 99.29%
  of flops gated and 6.72% SLVT cells (`doc/power_table.rst`), and the
  hand-off views read back.

Open (each with its cause in `signoff/pending` and the run records):

- Setup (-50.8 ps at SS on run 25, 149 endpoints). The repair at global
  route ended at -35.6 ps on the router's figures. Its incremental route
  after the second setup pass ended congested, and the full route that the
  flow now runs in its place cost setup (-15.8 ps before it, -80.7 ps at
  the start of the passes on the last route, which took it back to
  -37.5 ps).
- Hold (-15.9, -21.8 and -29.7 ps at SS, TT and FF on run 25), worst on
  `ref_rsp_data` into lane 0's response samples, which the hold passes
  could not take up within their 30 ps setup margin; hold cells (10,549)
  and clock skew (143.3 ps late skew; 6 port registers over the port skew
  bar at SS, 3 at TT and FF).
- Slew: 47 to 65 pins over 0.32 ns on run 25 (3 at SS on run 23), on
  about ten nets, most driven by buffers from placement, and at TT and FF
  worst on lane 0's list-builder scan enables. The stage's last slew pass
  runs before the passes on the last route. The scan enable's own hold at
  FF misses by 10.2 ps on that branch (`make check-scan-enable`).
- The floorplan check fails on the routed block's utilisation (58.53% on
  run 25, against 53% + 4).
- The first detailed-route pass leaves 38,770 violations on run 25 against
  a target of about 5,000; the route took 1 h 20 min.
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
synthesis. Run 25 took 2 minutes for synthesis, 24 for placement, 16 for
the tree stage, 8 for global routing with the balance, 77 for the repair
on the router's parasitics (with one full route in place of a congested
incremental one), 86 for detailed routing and 5 for finishing, on 12
threads beside short bench runs. The whole sign-off run on run 25 took
4,712 s (1 h 19 min): slack, electrical and the checks of the RTL and the
netlist ended within 23 minutes, and the constraint audit of both modes
(about 48 minutes each, side by side) and the routing check last.
`ECO=1` puts the older ECO stage back between routing and finishing; its
route draws every signal wire again (3 h 47 min on run 15, flow of commit
0b93ac8). Run 25 did not need it, and no metal-change script exists.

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
