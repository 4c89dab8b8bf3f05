Run 12: the ECO stage through the router
========================================

Run 12 is run 11's routed database (the frozen RTL of commit 55a2734, run 10's
placement, run 11's tree, global route and single router pass; make kept
those databases, since their keys were unchanged) taken through the ECO stage
as it now stands, and then through the finishing stage, which now reads the
ECO stage's database. All stages ran on 12 threads.

ECO edits
---------

The edits' session (``ECO_STEP=edit``) took 46 minutes. Its own extraction
read the same slack as run 11's finishing stage and sign-off (setup -101.3 ps,
TNS -66.1 ns, hold -108.2 ps), and the useful skew and port moves were those
of run 11's first ECO attempt: 20 list builder entry gates moved 23 to 61 ps
later (15 enables then met setup), 112 port registers moved towards the mean
arrival.

- Hold, with the hold cells free and ``scan_en`` free, now runs in passes
  while each takes a tenth or more off the total. The first pass (13,800
  endpoints) inserted 12,909 cells and left -62.0 ps and -12.9 ns, as on run
  11; the second (1,139 endpoints) inserted 1,295 and reached the 5 ps margin
  (worst +5.0 ps, no endpoint below it), so no third pass ran. These figures
  time the new cells' nets without wires (EST-0027: the extraction covers
  only the nets that existed).
- Setup then started from -171.7 ps (TNS -200.2 ns, 4,851 endpoints): the hold
  cells sit on paths with little setup to spare, the motion banks' address
  inputs among them. The repair of the worst 20% ended at -29.5 ps, endpoint
  TNS -1.02 ns, 168 endpoints (2,823 cells resized, 2,671 of them to a faster
  Vt, 18 cloned, 76 pin swaps), the same as run 11's first attempt.
- 17,073 cells were added or resized; legalising them moved none more than
  10.4 um (1% more placed wire length), and 17,575 nets were routed again
  globally.

ECO router
----------

The route session (``ECO_STEP=route``) took every signal wire away (121,466
nets) and routed the block again along the incremental global route's guides.
No pin lacked an access point this time.

A first attempt was to run until clean, bounded at 16 passes. Its first pass
took 54.6 minutes (34.7 GB at its peak) and left 43,024 violations, as many as
run 11's (42,416)::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1947      0    325      0    206
    Metal Spacing      274    814      0   2022      0    618
    Recheck             29   7243      0   4984      0   1621
    Short                1   2707    100   2280     15    525
    eolKeepOut           0  12795      0    945      0    917
    Total wire length = 1062698 um.

The second pass went slower than the first: 40% of it after 33 minutes,
with 32,498 violations left and 36.4 GB in use. At that pace the bounded
run would not have ended within the session, and the router writes no
database before it ends, so it was stopped and started again with one pass
(``ECO_ROUTE_ITERATIONS=0``).

The one-pass run took 58.0 minutes and ended with the same 43,024 violations
(34.9 GB at its peak); the stage wrote ``4_2_eco.odb``.

Finishing
---------

The finishing stage read the ECO stage's database for the first time (fill,
extraction, both corners' SPEF read back, 8 minutes)::

    Design area 31702 um^2 59% utilization.
    worst slack max -84.1
    worst slack min -48.7
    tns max -63673.0
    Clock clk: 26161 flops, late insertion 281.6 to 495.6 ps (mean 394.5),
               early 154.2 to 280.4 ps, late skew 213.9 ps
    Clock clk: 1344 port flops, worst 61.6 ps from the mean, 321 beyond 30 ps

Against the same block before the ECO stage (run 11: -101.3 ps, -66.1 ns, hold
-108.2 ps, port flops worst 116.3 ps and 201 beyond 30 ps):

- Hold gained 59.5 ps. The worst is now ``colloc.ready_q``'s scan input
  (-48.7 ps), then ``reset_tree[0]``'s data input (-26.8 ps), then list builder
  scan inputs at -10 to -13 ps. The ECO's estimate had read +5.0 ps.
- Setup gained 17.2 ps, against the 71.8 ps that the ECO's estimate promised
  (-29.5 ps): the worst paths end in the history table's registers
  (``history_table.table_q[286]``, -84.1 ps) and a lane's history store. The
  edits were timed on the old wires and on no wires at all for the nets of
  the 14,204 new cells; after every net was routed again the new nets have
  real wires, and the rest have new ones.
- The worst port register lies 61.6 ps from the mean, 54.7 ps nearer than
  before, but 120 more lie beyond 30 ps. The balancing aimed at the mean that
  the edits' session read after the gate moves (407.0 ps); the clock nets
  were routed again with every other net, and the mean is now 394.5 ps
  (insertion 281.6 to 495.6 ps, against 305.2 to 520.5 before), so registers
  that the edits had left within 25 ps of the old mean now fall outside. The
  clock report does not name the worst register.
- Area grew by 1,470 um2 (4.9%), nearly all of it the hold cells.

The picture ``runs/mrg_route.png`` is now this layout.

Own checks on the final netlist
-------------------------------

``make signoff-checks`` and ``make signoff-floorplan`` ran on this layout:

- scan shift: 16 chains, 26,225 of 26,225 flops shifted through, with the
  hold cells that the ECO stage put on the scan paths: pass;
- four-state reset, RTL and netlist: pass;
- power at TT with the bench's activity and the extracted parasitics: full
  load 33.232 mW of standard cells (run 10: 32.224), idle 9.1%, one lane
  17.5%: pass;
- gated flops 26,054 of 26,225 (99.35%), SLVT 12,368 of 152,834 standard
  cells (8.09%; the setup repairs swap cells to faster Vt): pass;
- floorplan check on the routed database: fail, utilisation 58.48% against
  the check's bar of 53% plus 4 points; every other item passed. Run 10's
  routed block passed; the ECO stage's hold cells added 4.9% of area.

Sign-off's timing checks
------------------------

``signoff run signoff/mrg.toml --only slack,electrical`` on this layout (its
own export and extraction, 46 minutes)::

    fail setup/func/SS: -0.084124 ns, motion.write_q[64]_reg/QN to
         history_table.table_q[286]_reg/D; 2747 of 53510 endpoints miss, by 62.75 ns
    fail hold/func/SS: -0.043721 ns, rst_n to reset_tree[0]_reg/D; 27 of 53472 endpoints
         miss, by 0.1866 ns
    fail hold/func/TT: -0.043255 ns, history_table.table_q[121]_reg/QN to
         colloc.ready_q_reg/SI; 17 of 53472 endpoints miss, by 0.1115 ns
    fail hold/func/FF: -0.048663 ns, history_table.table_q[121]_reg/QN to
         colloc.ready_q_reg/SI; 46 of 53472 endpoints miss, by 0.1503 ns
    (shift mode: the same hold figures; its setup passes)
    fail slew/func/SS: 84 pins over; worst _221008_/B 0.5065 ns (at most 0.32)
    fail slew/func/TT: 19 pins over; fail slew/func/FF: 19 pins over
    fail capacitance/func/SS: 1 pins over; worst hold19473/Y 24.52 fF (at most 23.04)

Sign-off reads the same setup as the finishing stage. Against run 11 before
the ECO stage (setup -101.3 ps, 2,714 endpoints; hold -108.2 ps at SS with
6,470 endpoints, -101.3 ps at FF with 10,317), hold misses fell from
thousands of endpoints to 17 to 46 a corner, all within 49 ps. Slew got
worse (84 pins at SS against 48), the worst pin is the same; one of the new
hold cells drives more than its capacitance limit.

``signoff run signoff/mrg.toml --only lvs`` (with ``routing``, in a run of
its own) on run 12's GDS: 1,898 shorts, VDD to VSS among them (run 10: 1,896),
from the router's single pass.

The routing check (same run, 27 minutes) found 4,516 shorts and 36 failing
rule items, the most M2 end-of-line keep-outs (12,654), and no open net among
153,831 signal nets (run 10: 4,489 shorts, 39 items).

The clocks check (port skew and clock slew, ``--only clocks`` in a run of
its own, started after this record was first written) took 3 h 14 min, most
of it the constraint audit of both modes::

    fail port_skew/func/SS/clk: 0.062683 ns (at most 0.04715),
         source.g_bank[1].midway_q[72]_reg/CLK at 0.429, mean 0.3663;
         3 of 1354 port registers over
    fail port_skew/func/TT/clk: 0.055594 ns, colloc.ready_q_reg/CLK; 2 over
    fail port_skew/func/FF/clk: 0.052711 ns, colloc.ready_q_reg/CLK; 2 over
    fail slew/func/TT: 221.78 ps (at most 60), colloc.ready_q_reg/CLK;
         3 of 26225 pins over (the same in shift mode)

11 of its 16 items passed. Against run 10 (6 port registers over at SS, worst
75.2 ps; 31 clock pins over the slew bar, 185 ps at ``colloc.ready_q``), the
ECO stage's port moves left 3 registers over at SS and 2 at TT and FF, and
the clock slew misses fell to 3 pins; but ``colloc.ready_q``'s clock pin now
sees 221.8 ps of slew, more than before. The ECO stage had moved that
register, 113.5 ps late, onto the net above its leaf buffer (27.0 ps early
after the move, by the edits' timing).

Open after run 12
-----------------

- The router: the second pass over this block runs slower than the first,
  so no run to clean fits in a session; routing, DRC and LVS stay open.
- The ECO's setup estimate (-29.5 ps) missed the routed result (-84.1 ps) by
  55 ps, since it cannot see the wires of the nets that it creates or that
  the router redraws.
- Hold: 27 to 46 endpoints a corner, within 49 ps, among them a reset port
  path (``rst_n`` to ``reset_tree[0]``) and ``colloc.ready_q``'s scan input.
- Slew (84 pins at SS) and one hold cell over its capacitance limit: the
  ECO stage has no slew repair.
- Port registers: balanced to the edits' mean, which the new clock wires
  moved by 12.5 ps; sign-off finds 3 over its port skew bar at SS, and 221.8
  ps of clock slew at ``colloc.ready_q``, which the ECO stage moved onto the
  net above its leaf buffer.
- The floorplan check fails on utilisation (58.48% against 57%) after the
  hold cells.
