Floorplan and power grid
========================

``mrg`` is one flat block. Its outline is a rectangle 3:2 wide, the seven SRAMs
stand along the north edge in the west half with their pins facing east, and
the lanes fill the east side beside their reference channel pins. The power
grid is a mesh on M8 and M9 that reaches the cell rails and the SRAMs through
via stacks. The scripts are ``flow/floorplan.tcl`` with ``flow/mrg/floorplan.tcl``
for the outline, SRAMs and pins, and ``flow/pdn.tcl`` for the grid. Settings
are in ``flow/mrg/setup.tcl``.

Outline
-------

Utilisation is the area of the standard cells with their scan flops, plus the
SRAMs, over the core. It is 53%. The floorplan stage measures the synthesised
netlist and sizes the core from it:

- The cell area is the sum of the LEF areas of all standard cells.
- Scan replaces every ``DFFHQNx<n>`` by ``SDFHx<n>`` after the floorplan, which
  adds 1.35 x 0.27 - 1.08 x 0.27 = 0.0729 um2 a flop at every drive. The
  stage counts the flops and adds that difference for each.
- The SRAMs are six ``fakeram_256x128`` (16.72 x 84.0 um) and one
  ``fakeram_256x64`` (16.72 x 42.0 um), 9,129 um2 in all.

The core target is the sum over 0.53. The die is exactly 1.5 times as wide as
high, and the core lies 1.08 um (four rows) inside it on every side. With a
margin m, aspect a and core target A, the die height H is the root of
(aH - 2m)(H - 2m) = A::

    H = ((1 + a)m + sqrt(((1 + a)m)^2 - a(4m^2 - A))) / a

H is rounded to a multiple of 1.08 um. Rows then start on the die's M2 track
pattern (0.27 um) and the width aH is a whole number of 0.054 um sites. The
rounding moves utilisation by at most 0.4 points on a die 140 um high or more.

The RTL is frozen at commit 55a2734. Its netlist (run 10) sized the block as
below, with the earlier RTL of runs 6 and 8 and of runs 1 to 5 and 7 beside it:

============================== ================= ================= =================
quantity                       commit 55a2734    commit a7faab4    commit dd5c0ac
============================== ================= ================= =================
standard cells                 17,537 um2        17,592 um2        15,247 um2
flops                          26,225            26,210            26,210
scan increase                  1,912 um2         1,911 um2         1,911 um2
SRAMs                          9,129 um2         9,129 um2         9,129 um2
sized area                     28,577 um2        28,631 um2        26,287 um2
core target at 53%             53,920 um2        54,022 um2        49,598 um2
die                            286.74 x 191.16   286.74 x 191.16   275.40 x 183.60
core                           284.58 x 189.00   284.58 x 189.00   273.24 x 181.44
utilisation                    53.13%            53.23%            53.02%
lanes                          146.34 um wide    146.34 um wide    135.00 um wide
============================== ================= ================= =================

The load enables of the lane's stage registers (run 6) added 2,345 um2 of
cells. All three are far more than the 7,400 um2 of cells first estimated, and
the core grew to match. The figures are printed by every floorplan run. The
outline of the frozen netlist, 286.74 x 191.16 um, is the one to fix as a
limit.

SRAMs
-----

The banks stand in facing pairs flush with the core top, in data flow order
from the west: the source pair, then motion banks 0 and 1, then motion banks 2
and 3, and then the lanes. In each pair the west bank is mirrored (``MY``) so
that its pins face east, and the east bank is not (``R0``), so that both pin
edges face one channel between them. That channel holds the logic that the
pair serves (the source loader and read arbiter, or the motion arbiter and the
part of the crossbar that reads the pair), the SRAM hold buffers and the
registers behind the pins. The backs of two pairs face each other across the
two halos alone, with no rows between them. The collocated bank stands under
source bank 0, one gap of two halos below it, with its pins facing east into
the open core. Banks are found by master and instance name (``*source*``,
``*motion*``, ``*colloc*``), so the script holds no instance list.

Up to run 15 the six large banks stood in one row with every pin edge facing
the back of the next bank across a channel of 5.42 um. Each bank's 266
signals then had to leave over the banks or down that channel, which also held
the bank's hold buffers.

The M9 strap pairs are centred on every bank and every channel (power grid,
below), so the sizes follow from the strap pitch p and the bank width w
(16.72 um):

- channel: 2p - w = 21.08 um at p = 18.9 um;
- gap between pairs: p - w = 2.18 um, at least the two halos of 1.08 um;
- pair pitch: 3p = 56.7 um, so the three pairs end 168.97 um from the core's
  west edge and the lanes take the remaining 115.58 um of the width and the
  band under the banks.

A ``fakeram_256x128`` has 138 inputs over 44.4 um of its pin edge. These SRAMs
need about 50 ps of hold at every corner, which is about five ``BUFx2`` (0.27 um
wide) an input, 1.35 um of row for each input or 1.13 um a row for each bank,
so a channel that serves two banks needs 2.3 um of row width for hold buffers,
3.8 um at the placement density of 0.6. Between the halos the channel has
18.92 um of rows, which leaves the rest for the registers behind the pins and
the logic of the pair. The channel's vertical tracks (M3, M5 and M7) number
about 1,300 against the 532 signal pins that face it, and its signals can also
leave east over the banks on M6, since the banks' blockages end at M4.

Positions are whole sites in x and multiples of the 0.048 um M4 track pitch in
y, so the SRAM pins land on M4 tracks. A bank flush with the core top
then ends up to 0.048 um below it.

Pins
----

Pins are placed by group, evenly spread over the stretch of edge that faces
the logic they serve, in bit order, on M4 (east and west) and M5 (north and
south).

========================================= ======= =============================================
group                                     edge    stretch
========================================= ======= =============================================
``ref_`` of lane i                        east    i-th of ``LANES`` equal bands, from the north
``csr_``, ``csr_clk``, ``csr_rst_n``      north   over the loader strip and source banks
``mw_``                                   north   over the motion banks
``clk``, ``rst_n``, ``scan_``             north   from the motion banks to 30% across the lanes
``shp_``                                  north   the rest of the lanes, over the dispatcher
``src_``                                  west    beside the source banks
``col_``                                  west    beside the collocated bank
``res_``                                  south   under the lanes
========================================= ======= =============================================

Every port must belong to one group, or the floorplan stage stops.

Power grid
----------

Signals use M1 to M7 and the grid uses M1, M2, M8 and M9.

================ ======= ========= ============ ===============================================
shapes           layer   width     pitch        notes
================ ======= ========= ============ ===============================================
rails            M1, M2  0.018 um  0.54 um      on every row edge, V1 every 0.54 um
straps           M9      1.2 um    18.9 um      VDD and VSS 0.6 um apart, block pins
mesh             M8      0.1 um    2.16 um      at the middle of a row
rail stacks      V2-V8   1 x 2     0.114 um     under every M9 strap at every rail, V5 one cut
SRAM stacks      V4-V8   1 x 2     0.114 um     from the SRAMs' M4 stripes to M9, V5 one cut
================ ======= ========= ============ ===============================================

Every strap pair is centred on a bank or a channel. Each SRAM then has a pair
over it, and the rows in each channel are crossed by both supplies, which
pdngen needs to connect them. A channel row is fed from the middle and ends at
the halos, 9.46 um from the strap, the same distance as a core row midway
between two straps.

The M8 mesh joins the M9 straps. pdngen drops every rail stack that an M8
shape covers, so the mesh is drawn narrow, between two rails, at the middle of
a row. Wide M8 straps left whole rails unconnected.

The strap pitch and the stack width are set by the static drop budget, since
each stack blocks vertical tracks from M3 to M7 above the cells under it. In
run 12's first router pass, 3,569 of the 4,302 M3 shorts and spacing errors lay
against the supply in the columns under the straps. The grid then repeated
every 11.07 um with stacks three cuts wide, and sign-off's drop check read
0.62% of the supply on run 15 against the 3% budget. We measured each candidate
grid on the placed block with ``flow/pdn_sweep.tcl``, which builds the grid
again on a placed database, counts the vertical tracks that a supply shape
covers (grown by the layer's spacing and half a wire) and runs
``analyze_power_grid`` on both nets with the block pins as the sources. Its
power is OpenSTA's default activity at SS, so only the ratio to the old grid
is used, scaled to sign-off's 0.62%:

============== ======= ========== ========== ========== ========== ========== ===========
grid           columns M3 blocked M5 blocked M7 blocked VDD (mV)   VSS (mV)   scaled drop
============== ======= ========== ========== ========== ========== ========== ===========
11.07 um       3       5.9%       6.0%       6.7%       32.5       33.3       0.62%
11.07 um       1       1.3%       2.1%       2.4%       43.8       48.9       0.91%
18.9 um        3       3.4%       3.4%       3.8%       79.3       94.7       1.76%
18.9 um        2       1.9%       2.3%       2.6%       84.6       102.0      1.90%
18.9 um        1       0.8%       1.3%       1.4%       99.7       123.0      2.29%
============== ======= ========== ========== ========== ========== ========== ===========

The first two rows are on the old floorplan's placement and the rest on the
new one's, both of the frozen RTL. The pitch of 18.9 um is the smallest that
centres a pair on every bank and channel with the banks' halos clear (p at
least w plus two halos), and the drop grows with nearly the square of the
pitch, as the rails' own resistance sets most of it. We keep a third of the
budget as margin for the scaling and for the SRAMs' power, which is an
estimate from their abstract model, so the drop may be at most 2%. Stacks
two cuts wide give 1.90% and leave a third of the old grid's blocked M3
tracks; one cut would give 2.29%. Sign-off's drop check on run 16's routed
block read 2.10%, inside the budget but above the 2% we aimed for, so the
scaling underestimates the drop by about a tenth.

All via arrays above M2 have a cut pitch of 0.114 um. That is above the 0.078 um
that V6 needs and the 0.114 um that V8 needs, so one pitch serves the whole
stack. V1 between the two rails is cut every 0.54 um. Full-length V1 arrays
held millions of cuts and tripled the time of the grid check, for no gain at
the rails' current.

The floorplan stage checks that every instance has both supplies and runs
``check_power_grid`` on VDD and VSS. Every row segment ends in a tap cell, so a
segment that the grid misses shows up as an unconnected tap.

Placement
---------

Taps (``TAPCELL_ASAP7_75t_L``) are inserted at a distance of 25 um, which puts
one every 50 um in a row and shifts the next row by 25 um, and one at each end
of every row segment. The longest gap in a row is 49.9 um, so no cell is more
than 25 um from a tap in its own row, within the kit's 30 um in the short rows
of the channels too.

Global placement is timing-driven at a target density of 0.6, after a buffer on
every port. The scan chains are stitched by location after it.
``repair_design`` and detailed placement follow in a new session, since
``repair_design`` crashed in the session that had stitched the chains. The
placement stage then reports setup slack with the functional constraints (the
slow corner sets it), estimates congestion by global routing, and draws the
placement to ``runs/mrg_place.png``.

Clock tree
----------

The tree stage (``flow/cts.tcl`` with ``flow/mrg/clock.tcl``) builds one tree for
``clk`` and one for ``csr_clk`` from the gates that the RTL places (the
specification, clocks, gating and test):

- The seven SRAMs' clock pins are taken off their nets before the tree builder
  runs, which would otherwise put them on a macro tree of their own, clocked
  well ahead of the registers around them.
- The builder uses ``BUFx4``, ``BUFx8`` and ``BUFx12f`` (root ``BUFx12f``), at
  most 16 sinks a leaf within 30 um, with clock wires estimated on M5.
- A register more than 45 um from its leaf buffer gets a ``BUFx4`` of its own
  beside it (one for each group within 20 um), driven from the leaf buffer's
  input net, so that it sees the leaf's level: a sparse gated net left 93
  registers that far on run 10, up to 130 um, and 185 ps of slew at a port
  register's clock pin.
- Each SRAM's clock pin is then driven by a ``BUFx12f`` beside it, from the
  input net of the leaf buffer of its own gated net that is nearest the pin.
  The pin loads 25 fF, which a ``BUFx4`` took 115 ps to drive on run 10.
- The constraints are read again with propagated clocks, so that the port
  budgets count from the built tree's mean arrival.
- The gates' branches are balanced (``flow/mrg/clock_balance.tcl``). Each
  gate, and each leaf buffer of the free clock that drives only registers,
  is a group with the registers and SRAMs below it. A group whose mean
  arrival is more than 10 ps before the latest group's gets ``BUFx4`` cells
  in front of its gate's clock pin or its leaf's input, in up to four rounds,
  each sized by the delay that one buffer added in the round before. On run
  16 the gates' clock inputs had spread from 204 to 525 ps at SS and the
  groups' means from 401 to 553 ps; 567 buffers brought the groups within
  27 ps and the late skew from 213.7 to 101.3 ps with placement parasitics.
  Once routed, the groups spread again to 469 to 616 ps, so the balance
  still has to move to global-route or routed parasitics.
- The scan chains are stitched again (``flow/scan_restitch.tcl``): each keeps
  its registers and its ends, registers on one leaf net follow each other, and
  the leaf groups go in bins of 15 ps of early arrival, latest first, so that a
  shift path runs from a later clock to an earlier one except inside a bin.
  Measured on run 11's repaired tree with placement parasitics and
  ``scan_en`` free: scan inputs with less than 5 ps of hold went from 8,419 to
  791 (from 193.0 to 6.5 ns in all below that margin), for 18% more length
  between successive flops of a chain (86.3 to 101.8 mm). Bins of 6 ps left
  536 (3.5 ns) for 28% more length; arrival bins without the leaf groups left
  5,118 (15 ps bins) and 3,439 (6 ps bins).
- The worst 5% of the failing setup endpoints are repaired. Hold is then
  repaired once (5 ps margin, ``scan_en`` free, the kit's hold cells allowed),
  so that the router draws the hold cells with the rest of the block. The
  resizer is not given leave to break setup, but it then only keeps the
  block's worst slack from getting worse: on run 14 the worst setup slack
  stayed at -61.6 ps while the total went from -31.0 to -40.2 ns, and hold
  cells of about 105 ps at SS stand on failing paths into the history table
  and the result entries. With that leave, on run 11's restitched tree, the
  worst slack went from -93.1 to -166.4 ps.
- Global routing repairs slew and capacitance only: timing repair on the
  global router's parasitics took 80 minutes for setup on run 11 and went at
  about one endpoint a second for hold.

The ECO stage (``flow/eco.tcl`` with ``flow/mrg/eco.tcl``) works on the routed
block with its extracted parasitics, read for both corners. The routing
stage's router runs until clean. The edits end with an incremental global
route of the nets that they touched: every net on a new or resized cell and
every net whose pins changed (a moved clock pin, a pin swap). A second
session takes every signal wire away and routes the block again along the
new guides until clean, as on runs 12 and 13 (run 13: eight passes, 3 h 44
min on 12 threads, 38.3 GB at its peak). Run 14's ECO stage kept the wires of
the untouched nets instead, and its route did not converge: it stopped on a
pin without an access point (DRT-1231, a scan flop's enable pin) on a net that
the edits had not touched and, once that net's wire was taken away too,
reported about 1.8 million violations at 30% of its first pass. A route with
no edit at all over the routing stage's clean block stopped on the same pin,
so on this block the router does not take up its own finished wires, and the
stage takes them all away again (run 15, run 14's edits in this form:
eight passes, 3 h 47 min, 37.3 GB at its peak). ``ECO=0`` finishes the routed block without the stage. On run 11,
with 14,000 new cells over a router pass that had left 42,416 violations, the
kept wires had stopped the router on DRT-1231 too, and it had used
37.7 GB at a fifth of its first pass. Its steps:

- A clock gate whose enable misses setup is clocked later through ``BUFx2``
  cells on its clock pin, by the smallest of the enable's miss, the setup slack
  of the paths out of its branch and the hold slack at its branch's data and
  SRAM inputs, each less 15 ps.
- A port register more than 25 ps from the mean arrival moves towards it: a late
  one onto the net above its leaf buffer, an early one behind ``BUFx2`` cells.
- A late port register moves only where its clock pin lies within 20 um of a
  pin of the net above its leaf, since the timer does not see the wire that
  the move adds (run 12 moved ``colloc.ready_q``, and sign-off read 221.8 ps
  of slew at its clock pin).
- Hold (5 ps margin, with ``scan_en`` free so that shift paths are buffered
  too, and with the kit's hold cells allowed) is repaired in up to three
  passes, while each takes a tenth or more off the total, and then setup, and
  then slew and capacitance.

Checks
------

``flow/check_floorplan.tcl`` runs in CI on the floorplan and placed databases. It
holds them and the flow's settings to the targets of the specification, which
it states itself:

- utilisation and aspect settings at 53% and 1.5;
- the die fixed at RTL freeze, 286.74 x 191.16 um, with aspect 1.5;
- utilisation at most 4 points over 53% after placement, where port buffers and
  repair add cells. The scan netlist's own share of the fixed outline is
  printed as a figure, since the RTL has grown since the freeze (53.73% on run
  20 against 53.13% at the freeze);
- seven SRAMs, each with its pins on its east edge, no row or cell within its
  halo, and a full channel beside its pin edge;
- every port in its group's edge and layer, and each lane's reference pins in
  its own band of the east edge;
- signal and clock layers at most M7, rails on M1 and M2 only, straps on M8 and
  M9 only, supply pins on M9;
- 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, that together
  hold every scan flop.
