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
latest layout is run 19 (RTL and flow of commit e7ec91d), built from
synthesis to a clean route on 12 threads, with setup and hold repaired on the
global router's parasitics and no ECO stage. Sign-off's checks ran on it
group by group (`signoff run --only`): slack, electrical and clocks (clock
pin slew) are open, and the layout, decks, power, drop, logic and
constraint audit checks pass. No whole
`make signoff` has run on it, so rebuilt, levels, goals, faults and record
have not run. Every open item stands in `signoff/pending`.

![routed layout of mrg, run 19](runs/mrg_route.png)

The picture is run 19's routed block without the supply mesh (the finishing
stage's picture, reduced to 64 colours). The source pair and the two motion
pairs stand along the north edge, each pair's pins facing its channel, with
the collocated bank under the source pair and the three lanes to the east
beside their reference-channel pins.

## Targets and measured results

Run 19 unless named otherwise; "sign-off" is the figure of `signoff run
--only` on run 19's files.

| target | requirement | measured | from |
|---|---|---|---|
| setup, core clock | 943 ps at SS 0.63 V 100 C, 5% OCV | -70.5 ps, 207 of 54,386 endpoints, 2.25 ns in all; worst from the reset tree and the list builders into lane 2's list entry gate enables (run 16: -208.4 ps, 2,907 endpoints) | sign-off's slack check |
| hold | at SS, TT and FF | -38.9 ps at SS (8 endpoints), -29.7 ps at TT (23), -33.8 ps at FF (121) | sign-off's slack check |
| clock skew | at most 60 ps among `clk` sinks at SS (closure target) | 112.1 ps (sign-off); 118.8 ps late skew, insertion 539.7 to 658.6 ps (own report) | sign-off's clocks check; own clock report |
| port registers | within sign-off's port skew bar (47.15 ps at SS) | every port register within the bar at SS, TT and FF, worst 47.05 ps (run 16: 4 of 1,364 over at SS, worst 91.4 ps); own report: 130 of 1,344 beyond 30 ps of the mean | sign-off's clocks check; own clock report |
| clock pin slew | at most 60 ps at TT | 9 of 26,663 clock pins over, worst 75.8 ps (run 16: 1 pin, 148.8 ps) | sign-off's clocks check |
| hold cells | under 1% of cell area (closure target) | 12,690 cells, 1,291 um2, 5.7% of standard-cell area (run 16: 745 um2, 3.4%) | own count on the routed database |
| slew and capacitance | no pin over its limit | 29 pins over the slew limit at FF, worst 0.342 ns against 0.32; none at SS or TT; no pin over its capacitance limit | sign-off's electrical check |
| routing | overflow 0, first pass under about 5,000, clean within 90 minutes | overflow 0; clean in 1 h 23 min after nine passes, the first leaving 52,457 | router log; sign-off's routing check passes |
| DRC, LVS | clean | pass | sign-off's drc and lvs checks |
| static drop | at most 3% of the supply | 1.91% (13.4 mV) | sign-off's ir check |
| lane cycles per shape | at most 24 | 23.89 | bench `test=workload` |
| last prediction beat to first result beat | at most 8 cycles | 8 (5 + lanes), asserted in every bench run | bench |
| coverage | 90% of lines and branches | lines 100%, branches 99.69% | sign-off's coverage check |
| mutants | sign-off's bars | 27 of 30 caught, 20 of 20 in control logic | sign-off's mutant check |
| cells | about 47,000 (requirement's estimate) | 136,565 at synthesis (specification's corrected plan: about 136,000); sign-off's size check passes | synthesis |
| outline | 3:2, 53%, die at most 54,814 um2 | 288.36 x 192.24 um, 55,434 um2: over the goal, because the floorplan is sized from the current netlist at 53% rather than fixed | floorplan stage |
| floorplan check | passes on the routed block | fails on utilisation only: 58.30% against 53% + 4 | own check |
| idle power | at most 15% of full load | 11.3% (4.05 of 35.74 mW of standard cells) | power table |
| one lane busy | at most 45% of full load | 41.5% with lane 0 alone enabled and fed back to back | power table |
| flops behind clock gates | at least 90% | 99.36% (26,492 of 26,663) | power table |
| SLVT share | at most 35% of cells | 6.30% (9,743 of 154,672) | power table |
| scan | 16 chains, every flop | 16 of 16 chains, 26,663 of 26,663 flops shifted through; the four-state reset run and the gating check pass | own checks on run 19's final netlist |
| total power | | 55.24 mW at TT on `test=workload`, 35.27 mW of it the SRAMs' abstract estimate | sign-off's power check |
| hand-off views | read back, port models within budget | 6 of 6 steps pass; worst port margin 94.1 ps (SS setup, `ref_rsp_data`) and 22.6 ps (FF hold, `ref_rsp_data`) | `make handoff` |

## Closed and open

Closed on run 19:

- Routing: global route without overflow, a clean detailed route in one run
  of the router (1 h 23 min), and sign-off's routing, DRC and LVS checks.
- Static drop (1.91%), power, placement, grid, macros, parasitics, corners,
  cell count, and the logic checks (structure, equivalence, crossings, the
  RTL match and the bench on both netlists) at sign-off.
- Power by load case within its limits (idle 11.3%, one lane busy 41.5%),
  99.36% of flops gated and 6.30% SLVT cells, in `doc/power_table.rst`.
- The hand-off views: `make handoff` builds and reads back the GDS, LEF,
  both netlists, Liberty at SS and FF, SPEF and both modes' SDC, and holds
  the models' port timing to the budgets.
- The ECO stage is no longer needed: setup and hold are repaired on the
  global router's parasitics, and the detailed route draws the final
  netlist. A build from synthesis to GDS and views took about 3 h 25 min
  of stage time on 12 threads.

Open (each with its cause in `signoff/pending` and the run records):

- Setup at the clock gates. The list entries' and the bank gates' enables
  miss by up to 70.5 ps (extracted), because a gate's clock pin arrives ahead
  of its registers by the depth of its branch; two of them start at input
  ports (`src_valid`, `mw_valid`, `col_valid`). The ECO stage's useful skew at
  clock gates is the next step, moved into the global route repair.
- Hold cells at 5.7% of standard-cell area: the tree leaves about 120 ps of
  skew inside its balanced groups, and the hold repair at global route
  (12 ps margin) answers it. Hold misses of 38.9 ps remain on scan inputs
  and on the reference response inputs.
- Clock pin slew: 9 registers far from their leaf buffer reach 75.8 ps at TT.
  Every port register is inside sign-off's bar, but only just (47.05 ps).
- The outline: the floorplan sizes the die from the current netlist at 53%,
  which gives 55,434 um2 against the 54,814 um2 goal; it must be fixed at
  286.74 x 191.16 um, and the floorplan check's utilisation then needs fewer
  hold cells.
- The first detailed-route pass leaves 52,457 violations against a target of
  about 5,000.
- No `make signoff` has run as one command within a session, and release 1.0
  has not been cut.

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
synthesis. Run 19 took 6 minutes for synthesis, 30 for
placement, 14 for the tree stage, 8 for global routing with the balance, 48
for the repair on the router's parasitics, 83 for detailed routing, and 8
for finishing, GDS and views, on 12 threads beside other jobs. Sign-off's
checks on run 19, run as groups side by side, took from 4 minutes (lvs, gatesim) to 28 minutes (the layout checks) each, apart from the clocks check and the constraint audit, 1 h 43 min each (39 minutes each on run 16 with fewer jobs beside them).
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
lock,design,bench,coverage,mutants`, the flow through placement (which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan and scan check. The bench, the mutant survivors
and the netlist runs are described in the Verification note
(`doc/verification.rst`).

## Repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model, a package that the bench uses as its scoreboard |
| `tb/` | self-checking top-level bench, twelve runs |
| `flow/` | Tcl flow by stage; the block's settings, floorplan, clock tree, balance, ECO edits and constraints by mode in `flow/mrg/` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | own checks: scan shift, four-state reset run, power by load case, gating and Vt shares, hand-off views |
| `doc/` | specification, interface, microarchitecture, integration notes, floorplan, constraints, power table, design review, verification |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures |
