# Kericho-MRG

Kericho-MRG is the merge-candidate ranking engine of one encode pipe of an
enhanced-compression video encoder. For each partition shape it builds a
merge list of up to ten candidates (adjacent, non-adjacent, collocated,
history and pairwise average), scores every candidate by a template SAD
against reference samples fetched over its lane's reference channel,
reorders the list by that cost, scores the first six by a prediction SAD
plus rate, and returns the best four. It is hardened as one flat ASAP7
block, `mrg`, at 943 ps (1.06 GHz), with three lanes and seven SRAMs.

**The block is not signed off.** The last layout through sign-off's checks is
run 15 (frozen RTL of commit 55a2734): routing, DRC, LVS, drop, power and the
logic checks pass, and setup, hold, slew and the port skew bar miss. Since
then the floorplan, grid and clock tree have been redesigned (run 16,
routed clean in 83 minutes) and the lane's cost path and source select have
been pipelined (run 17, built to global route); no build of the changed RTL
has been routed yet. Each run's record and the runs table are in `runs/`,
and every open item stands in `signoff/pending`.

![routed layout of mrg](runs/mrg_route.png)

The picture is the routed layout of run 16 without the supply mesh: the
source pair and the two motion pairs along the north edge, each pair's pins
facing its channel, the collocated bank under the source pair, and the three
lanes to the east beside their reference-channel pins.

## Targets and measured results

| target | requirement | measured | from |
|---|---|---|---|
| setup, core clock | 943 ps at SS 0.63 V 100 C, 5% OCV | -70.7 ps, TNS -20.15 ns, 1,245 of 53,510 endpoints (run 15, after the ECO stage); -208.4 ps, TNS -140.5 ns on run 16, routed without the ECO stage, worst at clock gate enables | sign-off run 15; flow's extracted report run 16 |
| hold | at SS, TT and FF | -36.3 ps at SS, -29.0 ps at TT, -26.2 ps at FF (run 15, after the ECO stage); -60.2, -51.7 and -52.2 ps (run 16, no ECO stage) | sign-off, runs 15 and 16 |
| clock skew | at most 60 ps among `clk` sinks at SS (closure target) | 208.4 ps late skew (run 15, extracted); run 16: 124.2 ps after the tree stage with placement parasitics, 212.7 ps once routed and extracted | own clock report |
| port registers | within sign-off's port skew bar (47.15 ps at SS) | 44 of 1,371 over, worst 150.7 ps (run 14, sign-off); 9 of 1,344 beyond 30 ps of the mean, worst 42.7 ps (run 16, tree stage, own report) | sign-off run 14; own report run 16 |
| hold cells | under 1% of cell area (closure target) | 7,325 cells, 2.4% (run 16, tree stage); 14,204, 4.9% (run 15) | runs 16 and 15 |
| slew and capacitance | no pin over its limit | 12 pins over the slew limit at SS, worst 0.336 ns (run 15, after the ECO stage's slew repair); 288, worst 0.515 ns (run 16, no ECO stage) | sign-off, runs 15 and 16 |
| routing | clean, one full route in the build, within 90 minutes | run 16: clean after eight passes in 83 minutes with pin access, first pass 39,037 violations in 21.7 min (run 14: 4 h 27 min, 42,844 in 70.5 min); sign-off's routing check passes | router log and sign-off, run 16 |
| DRC, LVS | clean | pass (run 15); not run on run 16 | sign-off, run 15 |
| static drop | at most 3% of the supply | 2.10% on the 18.9 um grid (run 16; 1.90% estimated from the grid sweep); 0.62% on the old grid (run 15) | sign-off's ir check, runs 16 and 15 |
| lane cycles per shape | at most 24 | 23.89 | bench `test=workload` |
| last prediction beat to first result beat | at most 8 cycles | 8 (5 + lanes), asserted in every bench run | bench |
| coverage | 90% of lines and branches | lines 100%, branches 99.69% | sign-off's coverage check, current RTL |
| mutants | sign-off's bars | 27 of 30 caught, 20 of 20 in control logic | sign-off's mutant check, current RTL |
| cells | about 47,000 (requirement's estimate) | 136,565 at synthesis (specification's corrected plan: about 136,000); lock allows 141,000 | synthesis, current RTL |
| outline | 3:2, 53%, die at most 54,814 um2 | 286.74 x 191.16 um (54,814 um2), 53.13% at floorplan | floorplan stage |
| floorplan check | passes on the routed block | fails on utilisation: 57.39% against 53% + 4 (run 16), 57.19% (run 15) | own check, runs 16 and 15 |
| SLVT share | at most 35% of cells | 7.78% | own check, run 15 final netlist |
| flops behind clock gates | at least 90% | 99.35% (run 15's final netlist); 99.36% on the current RTL's synthesized netlist | own check |
| idle power | at most 15% of full load | 3.3% on the current RTL's synthesized netlist (no tree, no parasitics); 9.1% on run 15's final netlist | own check |
| one lane busy | at most 45% of full load | 35.7% with one lane enabled and fed back to back (current RTL's synthesized netlist, no tree or parasitics); the old one-shape-at-a-time case read 17.4% on run 15's final netlist | own check |
| scan | 16 chains, every flop | 16 of 16 chains, 26,225 flops shifted through | own check, run 15 final netlist |

The requirements estimate about 47,000 cells. The lock sets `cells` to
94,000, so sign-off's size bar is 141,000. The specification corrects the
plan to about 136,000 cells with three lanes and derives it from synthesis
at two to four lanes ("Size"): a lane is about 43,500 cells, because it
carries the full motion of three overlapping shapes' merge lists.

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
with the ASAP7 platform of OpenROAD-flow-scripts from `$FLOW_HOME`, and
ImageMagick's `convert` for `make congestion`. The
`signoff` command is required: it is the project's sign-off, and only its
SIGNOFF PASS counts as signed off.

## Use

    make synth          # build/mrg/synth/mrg.v
    make place          # floorplan, scan, power grid, placement: build/mrg/2_place.odb
    make cts            # clock tree, latency balance and repair: build/mrg/3_cts.odb
    make route          # global and detailed routing: build/mrg/4_route.odb
    make eco            # timing repair on the routed block's extracted parasitics, then routing again: build/mrg/4_2_eco.odb
    make gds views      # final database, DEF, netlist, SPEF, GDS, LEF and Liberty at SS and FF
    make handoff        # the hand-off views in build/mrg/handoff, then check-handoff reads them back
    make signoff        # the whole sign-off, the own checks and the floorplan check on the routed block
    make congestion     # the global router's congestion on a placed database, as a small picture
    make ci             # the test command: what CI runs

Each stage runs again only when the content of its inputs changes, and every
stage key holds `THREADS`, so a later call with another thread count rebuilds
from synthesis. On 12 threads run 16 took 22 minutes to placement, 35 for
the tree stage, 12 for global routing and 83 for detailed routing to a
clean layout, and finishing 6 minutes. The ECO stage's
route still takes every signal wire away and routes the block again (3 h 47
min on run 15), so a build through it is two full routes; `ECO=0` finishes
the routed block without it. The whole sign-off run took 3 h 41 min on run
10, and its clocks check and constraint audit each take close to two hours.

`make ci` runs `signoff run signoff/mrg.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database,
and the floorplan and scan check.

## Verification

The bench passes 16 of 16 items with 23.89 cycles per shape per lane. The
RTL asserts in every run that each registered term of a lane's slot end
equals the term it copies and that no beat of an older burst is due when a
lane's source stage advances, and the bench checks the 8-cycle result bound
and, in the one-lane run, that the lane finishes a shape every 24 cycles.
Sign-off's mutant check on the current RTL catches 27 of 30 mutants (20 of
20 in control logic). The three survivors change nothing at the ports:

- bit 99 of a decided-motion word as written to a bank, which no read path
  passes on (the lanes take bits 84:0);
- a reset bit of the collocated bank's arbitration order, which matters only
  when two lanes ask in the same cycle, and lanes start at least two cycles
  apart;
- the reset value of lane 1's slot debt (bit 2 set, so the lane leaves reset
  owing four cycles). The debt is read only while a slot runs, at slot cycle
  22 and when a busy lane advances past cycle 23. Reset leaves the slot count
  at 31 until the lane's first advance, and an idle lane leaves idle only
  through an advance, which loads a debt of zero, so the reset value is
  overwritten in the cycle the first shape enters, before it is read.
  Sign-off's proof of this mutant timed out after the cost path change; the
  debt logic is the same as in the RTL on which that proof passed.

For the first two, a copy of the RTL with the mutation gave port traces
equal to the unmutated design's in all twelve runs (commit a7faab4; the RTL
of those places has not changed since). For the third, a copy with the
mutation, and one with every lane's debt reset to 7, gave port traces and
bench output equal to the unmutated design's in all twelve runs and in four
further sets of the twelve with other seeds (commit bef42e6); with the clear
on idle entry also removed, ten of the twelve runs fail the bench's slot
check. A survivor of the frozen RTL, a bit of the lane's early call for a
shape, is now caught by a check in `test=regs` that a shape waiting for a
busy lane enters at the start of the lane's next slot.

The four-state reset run on the final netlist first failed: synthesis merged
the reset of each lane's shape parity flop into a multiplexer on the flop's
own output, which Icarus keeps unknown through reset although either value
is cleared. The netlist run now sets those three flops to 1 in mid-reset and
fails unless reset clears them.

## Open

- Setup and hold at sign-off: measured on runs 15 and 16 only. The changed
  RTL has been built to global route (run 17: -230.8 ps, TNS -34.1 ns,
  against -212.6 ps and -193.4 ns for the frozen RTL on the same floorplan
  and tree). On run 16 the extracted timing was close to the global
  router's estimate and far from the placement estimate.
- Clock tree: the balance holds the gates' groups within 27 ps with
  placement parasitics, but once routed they spread again (run 16: 212.7 ps
  late skew); it has to be computed on global-route or routed parasitics.
- Clock gate enables: once the branches are balanced, a gate's clock pin
  arrives 100 to 200 ps ahead of its registers, and paths into gate enables
  lead the misses (runs 16 and 17); one enable cone starts at the input port
  `src_valid`, and the last stage of the reset tree reaches every gate
  enable through six buffer levels. Opening the gates on registered terms
  (run 18) met at the tree stage but read -358.3 ps and TNS -508.8 ns at
  global route, because the list entries' compare chain then ended at a load
  select over 2,550 flops; it was backed out.
- Routing: the first pass still leaves about 39,000 violations, mostly M2
  end-of-line keep-outs and unfinished checks at pin access; the supply
  columns were about a tenth of them (run 16).
- ECO route: the incremental route over a routed block stopped on a pin
  without access point and then did not converge (run 14), so the ECO stage
  routes every wire again, and a build through it does not fit a session.
- Slew (288 pins over the limit on run 16 without the ECO stage, 12 on run
  15 after it), hold cells at 2.4% of area (run 16), and the floorplan
  check's utilisation on the routed block (57.39% against 57%, run 16).
