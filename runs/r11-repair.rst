Run 11: timing repair, SRAM clock buffers and the ECO stage
===========================================================

Run 11 starts from run 10's placement (the frozen RTL of commit 55a2734; the
stage keys of synthesis, floorplan and placement were unchanged, so make kept
those databases) and changes the stages after it, on 12 threads:

- the tree stage drives each SRAM's clock pin from a ``BUFx12f`` instead of a
  ``BUFx4``, gives registers far from their leaf buffer a buffer of their own,
  and repairs the worst 5% of the failing setup endpoints (``SKIP_REPAIR=0``);
- the global routing stage repairs slew and capacitance only (below);
- the detailed router runs one pass (``ROUTE_ITERATIONS=0``);
- a new ECO stage after detailed routing works on the extracted parasitics
  (useful skew at clock gates, port registers towards the mean arrival, hold
  with the kit's hold cells, setup); its router ran out of memory (below), so
  the finishing stage still reads the routed database.

Clock tree
----------

The tree stage took 24 minutes, 18 of them in setup repair::

    23 groups of registers far from their leaf buffer, each on a buffer of its own
    colloc.ram.ram clock from clknet_0_colloc.bank_clk through clkbuf_macro_colloc_ram_ram,
        leaf driver 185.1 um away
    worst slack max -211.3      (before repair)
    worst slack min -121.3
       Iter | Removed | Resized | Inserted | Cloned |  Pin |  Area |    WNS |   StTNS |   EnTNS | Viol
      final |       0 |    1146 |       33 |     11 |   33 | +0.0% | -71.762 | -85048.0 | -43313.2 | 2621
    worst slack max -70.4       (end of stage)
    worst slack min -123.1
    tns max -36798.1
    Clock clk: 26161 flops, late insertion 323.5 to 506.3 ps (mean 418.3),
               early 169.4 to 276.3 ps, late skew 182.8 ps
    Clock clk: 1344 port flops, worst 86.0 ps from the mean, 250 beyond 30 ps

With the ``BUFx12f`` at the SRAMs' clock pins the worst hold after the tree
went from -156.3 ps (run 10's tree) to -121.3 ps; it is still the collocated
SRAM's write data, whose clock pin hangs 185 um from the bank gate's leaf
buffer. The worst setup endpoint after repair is the source banks' gate
enable, as in run 10's probe.

The buffers for far registers did not bring the port registers nearer the mean:
``colloc.ready_q``, which stands on the west side next to its SRAM, far from
every other register of the ungated clock, is still the worst (86.0 ps late).

Global routing
--------------

The first attempt of the stage repaired timing on the global router's
parasitics, as the stage was written (runs 7 to 10 had skipped that repair). Global routing itself took 6 minutes
and ended without overflow (M2 at 52%, M3 at 40% of their reduced resources),
at -107.2 ps setup and -135.3 ps hold. Setup repair of the worst 5% (163 of
3,264 endpoints) then took 80 minutes, from -107.2 to -62.5 ps and from -156.4
to -3.5 ns of endpoint TNS (2,757 resized, 381 buffers). Hold repair went at
about one endpoint a second, since the resizer updates the global routes and
their parasitics after each change: 430 of some 15,000 endpoints in 8 minutes.
It was stopped, and the stage now repairs slew and capacitance only, leaving
timing to the tree stage (placement parasitics) and the ECO stage (extracted
parasitics). The second attempt took 17 minutes::

    worst slack max -107.2      (after global routing)
    worst slack min -135.3
    [INFO RSZ-0034] Found 70 slew violations.
    [INFO RSZ-0038] Inserted 130 buffers in 70 nets.
    Design area 30232 um^2 56% utilization
    worst slack max -134.1      (end of stage)
    worst slack min -126.9
    tns max -160281.9

Detailed routing
----------------

One pass of the router took 51 minutes on 12 threads (59 with pin access and
track assignment, 33.5 GB at its peak) and left 42,416 violations, as many as
run 10's pass (43,036), most of them again end-of-line keep-outs and shorts on
M2 at pin access::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1904      0    321      0    198
    Metal Spacing      258    819      0   2026      0    634
    Recheck             19   7114      0   4892      0   1505
    Short                0   2677     89   2170      9    523
    eolKeepOut           0  12906      0    945      0    873
    Total wire length = 1047561 um.

The finishing stage ran on this database as well (3 threads, into a folder of
its own), to measure the routed block before the ECO stage; its picture was
``runs/mrg_route.png`` until run 12 drew its own there. With the extracted parasitics read for both corners::

    worst slack max -101.3
    worst slack min -108.2
    tns max -66123.4
    Clock clk: 26161 flops, late insertion 305.2 to 520.5 ps (mean 404.2),
               early 160.7 to 297.1 ps, late skew 215.3 ps
    Clock clk: 1344 port flops, worst 116.3 ps from the mean, 201 beyond 30 ps

Against run 10's routed block (-286.5 ps, -314.9 ns, hold -128.3 ps), the
repair after the tree gained 185 ps of setup, and the ``BUFx12f`` at the SRAM
clock pins 20 ps of hold. The port registers are worse at their worst:
``colloc.ready_q``, the collocated loader's ready flop, stands on the west
side beside its SRAM, far from every other register of the ungated clock. It
now hangs on a far-register buffer of its own, whose input net comes about
145 um from a buffer two levels below the root, and it arrives 116.3 ps late.

Sign-off's timing checks before the ECO stage
---------------------------------------------

``signoff run --only slack,clocks,electrical`` ran on this database through a
copy of ``signoff/mrg.toml`` that names its folder (kept out of the
repository). It read the same figures as the finishing stage::

    fail setup/func/SS: -0.10133 ns, g_lane[1].lane_unit.candidate_read[0]_reg/QN to
         g_lane[1].lane_unit.ranker.held[21]_reg/D; 2714 of 53510 endpoints miss, by 66.12 ns
    fail hold/func/SS: -0.10821 ns, g_lane[1].lane_unit.template_stage[706]_reg/QN to
         g_lane[1].lane_unit.builder.gen_entry[2].stored[56]_reg/SI; 6470 of 53472 endpoints
    fail hold/func/FF: -0.10126 ns, colloc.load_q[11]_reg/QN to colloc.ram.ram/wd_in[11];
         10317 of 53472 endpoints
    fail slew/func/SS: 48 pins over; worst _221008_/B 0.5128 ns (at most 0.32)

The clocks check (port skew and clock slew) was still running its
constraint audit when this record was written; its figures are not in.

ECO stage
---------

The ECO stage started from the routed database (make, 12 threads). Its own
extraction read the same slack as the finishing stage (-101.3 ps, -66.1 ns,
hold -108.2 ps).

- Useful skew: 26 clock gates missed setup at their enable. 20 list builder
  entry gates moved 23 to 61 ps later through one to three ``BUFx2``; 15 of
  their enables then met setup, and five still missed by 7 to 27 ps. Six
  gates stayed as built: the source bank gate and lane 1's prediction gate,
  whose branches already miss hold, lane 2's root gate, whose branch has no
  setup to spare, and three whose branches have only 10 to 18 ps of hold (lane
  0's entry gate 3 and result gate, lane 1's template gate).
- Port registers: 112 moved towards the mean arrival (22 late ones onto the
  net above their leaf buffer, 90 early ones behind ``BUFx2`` cells).
- Hold, with the hold cells free: 13,800 endpoints below the 5 ps margin, from
  -127.6 ps and -206.9 ns (the gates and registers moved later made the hold
  at their inputs worse than the -108.2 ps before). One pass inserted 12,909
  cells (+4.4% area) and left -62.0 ps and -12.9 ns, the worst at a scan input
  of the list builder; the resizer then stopped.
- Setup: the hold cells took setup from -101.3 to -171.7 ps (endpoint TNS
  -200.0 ns, 4,851 endpoints), since the hold repair may break setup (many
  of the new cells sit on the motion banks' address inputs). The setup
  repair of the worst 20% took it to -29.5 ps and -1.05 ns, 170 endpoints
  (2,776 cells resized, most of them to a faster Vt, 18 cloned), on
  parasitics that no longer cover the changed nets.
- 15,733 cells were added or resized; legalising them moved none more than
  10.4 um, and 17,465 nets were routed again globally.
- The detailed router then worked over the whole block, the single pass's
  42,000 violations included, and the kernel killed the session for memory
  after 13 minutes, a fifth of the way through the pass, at 44.3 GB (the
  routing stage's pass peaked at 33.5 GB on the same 12 threads; the ECO
  session also holds the timer, the extracted parasitics and the resizer).
  The stage wrote no database.

The finishing stage therefore still reads the routed database, and the ECO
stage is a target of its own (``make eco``) until its router fits. The stage
now runs its edits and its router in two sessions (``ECO_STEP`` edit and
route), so that the router's session holds no timer or parasitics. That
version was started on run 11 as this record was written; its result is not
in this record.

Probes on run 10's routed block
-------------------------------

The ECO stage was first tried on a copy of run 10's routed database, with its
extracted parasitics read for both corners; the stage read the same worst
slack as sign-off (setup -286.5 ps, hold -128.3 ps). It stopped before the
router.

- Useful skew without a hold bound moved the collocated bank gate 134 ps
  later, and the hold repair then started from -259.3 ps at the SRAM's write
  data instead of -128.3: the SRAM sits under that gate, so a later gate is a
  later capture. The stage now bounds the move by the hold slack at the
  branch's data and SRAM inputs. With the bound, 16 gates moved: the ten
  entry gates of lane 1 by 21 to 42 ps, two of lane 0 by 58 and 39 ps, three
  of lane 2 by 42 to 45 ps and the result gate by 21 ps. The bank gates,
  whose SRAMs already miss hold, and the lane root gates, whose branches have
  no setup to spare, stayed.
- Port balancing first took the mean of ``clk`` for ``csr_clk``'s registers
  and delayed them; it now works on ``clk``'s port registers only. 275 port
  registers were moved, the early motion write registers from about -35 ps to
  within 15 ps of the mean (before the limit of four moved registers on one
  net, which came after this probe).
- Hold repair with buffers alone (the probe capped both repairs with
  ``-max_iterations 300``; the hold repair ran one pass and stopped): 14,330
  endpoints, 19,472 buffers (+4.7% area), worst hold from -129.6 to -106.6 ps,
  TNS from -229.3 to -77.7 ns. The resizer adds at most one buffer to a path
  in each pass, so the SRAM inputs, which lack about 100 ps at FF, moved
  little. With the kit's hold cells free (a second copy, hold repair only),
  the same first 1,350 iterations reached -65.6 ps (against -106.6) for +0.6%
  area (against +0.5%); it was stopped after 11,650 iterations, still in its
  first pass, at -64.4 ps and -9.5 ns for +3.7%.
- Setup repair, legalisation of the 21,178 new and resized cells (no failure,
  at most 23.4 um moved) and incremental global routing of 17,458 nets then
  ran; the stale parasitics of the changed nets read -92.3 ps setup and
  -106.6 ps hold. The router was not run on this copy.
