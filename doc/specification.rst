Kericho-MRG specification
=========================

Kericho-MRG ranks merge candidates for one encode pipe of the encoder. The
partition controller sends partition shapes. For each shape the block builds a
merge list of up to ten candidates from the motion of neighbouring blocks, the
collocated picture and a history table, scores every candidate by a template
SAD against reference samples fetched over its lane's reference channel,
reorders the list by that cost, scores the first six by a prediction SAD plus
a rate term, and returns the best four. It is one flat ASAP7 block, ``mrg``,
clocked at 943 ps.

Costs are approximate by intent. Templates and predictions use source samples
and integer-pel reference samples, and every candidate is scored on one
vector.

This document fixes the function, the formats, the timing contract and the
floorplan and clocking. Ports and registers are listed in the Interface
document, and the rules for the chip around the block in the Integration
notes. The Floorplan and power grid document derives the floorplan, grid and
clock tree in full, and their main sizes and margins stand here.

Parameters
----------

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
``LANES``       3       lanes, one shape each at a time; 3 to 5 are legal
``REF_CREDITS`` 16      credits of each reference channel after reset
slot            24      cycles, the shortest time a lane spends on one stage
=============== ======= =====================================================

A lane takes a new shape every 24 cycles, so three lanes rank one shape every
8 cycles when fed back to back, and four would rank one every 6. The lane
count was set from trial synthesis, as the record of the sizing runs
explains.

Coordinates
-----------

All positions are relative to the top-left sample of the current 64x64 CTU.
Shapes and motion use 4x4 units, collocated motion uses 8x8 units, and
samples use sample units. A shape covers the 4x4 units ``x`` to ``x+w-1`` and
``y`` to ``y+h-1``, where ``w`` and ``h`` are its width and height in 4x4
units (1 to 16). The encoder sends only shapes with ``x+w <= 16`` and
``y+h <= 16``.

Formats
-------

Shape request
~~~~~~~~~~~~~

========= ============== ====================================================
bits      field          meaning
========= ============== ====================================================
3:0       ``x``          left edge, 4x4 units
7:4       ``y``          top edge, 4x4 units
11:8      ``w_minus1``   width in 4x4 units, minus one
15:12     ``h_minus1``   height in 4x4 units, minus one
23:16     ``tag``        returned with the result
24        ``left_ok``    the CTU to the left is inside the picture
25        ``above_ok``   the CTU row above is inside the picture
29:26     ``max_cands``  longest merge list, 1 to 10; 0 and 11 to 15 mean 10
63:30     reserved       ignored
========= ============== ====================================================

Motion word
~~~~~~~~~~~

The motion banks hold one 128-bit word for each 4x4 unit. Decided-motion
writes carry the same word.

========= ============ ======================================================
bits      field        meaning
========= ============ ======================================================
17:0      ``mv0x``     list 0 vector, horizontal, signed, 1/16 sample
35:18     ``mv0y``     list 0 vector, vertical
53:36     ``mv1x``     list 1 vector, horizontal
71:54     ``mv1y``     list 1 vector, vertical
75:72     ``ref0``     list 0 reference index
79:76     ``ref1``     list 1 reference index
81:80     ``dir``      0 no inter motion, 1 list 0, 2 list 1, 3 both
84:82     ``bcw``      weight index
85        ``hist``     on a decided-motion write, update the history table
127:86    reserved     stored, never interpreted
========= ============ ======================================================

A candidate's motion is the 85-bit value of bits 84:0 in canonical form, in
which the vector and reference index of a list that ``dir`` does not use are
zero. Two candidates are equal when bits 81:0 of their canonical forms are
equal, so the weight index takes no part in pruning.

Collocated entry
~~~~~~~~~~~~~~~~

One 64-bit entry for each 8x8 unit, in the standard's compressed form.

========= ============ ======================================================
bits      field        meaning
========= ============ ======================================================
9:0       ``mv0x``     mantissa in 5:0 (signed), exponent in 9:6
19:10     ``mv0y``
29:20     ``mv1x``
39:30     ``mv1y``
41:40     ``dir``      as in the motion word
63:42     reserved
========= ============ ======================================================

A compressed component with mantissa ``m`` and exponent ``e`` stands for ``m``
when ``e`` is 0 and for ``(m XOR 32) << (e - 1)`` otherwise, with ``m``
sign-extended before the XOR. For example 0x243 (``m`` = 3, ``e`` = 9) stands for 8960, and
``m`` = -3 with ``e`` = 9 for -8960. The value is clipped to 18 bits, -131072
to 131071. Of the codes that the standard writes, only ``m`` = 0 with
``e`` = 13 (2^17) needs the clip. The standard never writes exponents 14 and
15, and they follow the same rule, so every code with an exponent above 12
stands for 131071 when ``m`` is positive or zero and for -131072 when it is
negative.

Source storage
~~~~~~~~~~~~~~

The source banks hold the CTU's samples and its border, the row above the
CTU (y = -1) and the column to its left (x = -1). A sample is 10 bits, and
sample ``i`` of a group of four lies in bits ``10i+9`` to ``10i``.

Bank 0 holds rows 0 to 2 of each 4x4 block. Word ``16*by + bx`` holds block
(``bx``, ``by``), row ``r`` in bits ``40r+39`` to ``40r``. Bits 127:120 are
unused.

Bank 1 holds row 3 and column 3 of each block, three blocks a word. Entry
``k`` of a word lies in bits ``40k+39`` to ``40k``, and bits 127:120 are
unused.

============= ================================================ ==========================
words         content                                          entry ``k`` of word
============= ================================================ ==========================
0 to 95       row 3 of blocks, word ``6*by + g``               block (``3g+k``, ``by``)
96 to 191     column 3 of blocks, word ``96 + 6*bx + g``       block (``bx``, ``3g+k``)
192 to 197    border row y = -1, word ``192 + g``              samples x = ``12g+4k`` on
198 to 203    border column x = -1, word ``198 + g``           samples y = ``12g+4k`` on
204 to 255    unused
============= ================================================ ==========================

Entries past block 15 (``g`` = 5, ``k`` = 1 and 2) are unused. A row entry
holds its four samples from left to right, a column entry from top to bottom.

A source load is 512 beats of 128 bits, bank 0 words 0 to 255 and then bank 1
words 0 to 255, in that order. A collocated load is 256 beats of 64 bits,
entries 0 to 255. Each loader counts beats from zero after reset and wraps at
the end of a load.

Motion addresses
~~~~~~~~~~~~~~~~

The motion window covers 4x4 units ``X`` from -16 to 15 and ``Y`` from -16 to
15: the current CTU, the CTU to its left, the one above and the one above and
to the left. With ``Xw = X + 16`` and ``Yw = Y + 16``, the unit lies in bank
``(Xw + 2*Yw) mod 4`` at word ``8*Yw + (Xw >> 2)``. Its 10-bit address is
``256*bank + word``. The five adjacent neighbours of a shape then fall into at
least three banks.

The collocated window covers 8x8 units ``cx`` and ``cy`` from 0 to 15: the
collocated CTU (0 to 7) and its neighbours to the right and below. Entry
``16*cy + cx`` holds unit (``cx``, ``cy``).

Reference request
~~~~~~~~~~~~~~~~~

========= ============== ====================================================
bits      field          meaning
========= ============== ====================================================
13:0      ``mvx``        integer vector, ``mv >>> 4`` of the scored vector
27:14     ``mvy``
31:28     ``ref``        reference index
32        ``list``       reference list, 0 or 1
34:33     ``kind``       0 template, 1 prediction beat 0, 2 prediction beat 1
38:35     ``x``          the shape's fields as received
42:39     ``y``
46:43     ``w_minus1``
50:47     ``h_minus1``
58:51     ``tag``        shape tag bits 3:0 in 7:4, merge index in 3:0
63:59     zero
========= ============== ====================================================

Reference response
~~~~~~~~~~~~~~~~~~

Bits 159:0 hold 16 samples, sample ``i`` in bits ``10i+9`` to ``10i``, and bits
167:160 echo the request's tag. The block does not read the tag. The fetch
unit answers each request with one beat, in request order, and returns the
reference samples at the request's sample positions (below) moved by
(``mvx``, ``mvy``), in the picture that ``list`` and ``ref`` select. It pads
beyond the picture's edges.

Result beat
~~~~~~~~~~~

A shape's result is two 256-bit beats. Beat 0 holds ranks 0 and 1 and beat 1
ranks 2 and 3.

========= ============== ====================================================
bits      field          meaning
========= ============== ====================================================
7:0       ``tag``        the shape's tag
8         ``beat``       0 or 1
11:9      ``count``      ranked entries in the whole result, 1 to 4
15:12     ``length``     merge list length, 1 to 10
135:16    entry 0        rank 0 in beat 0, rank 2 in beat 1
255:136   entry 1        rank 1 in beat 0, rank 3 in beat 1
========= ============== ====================================================

=============== ============= ================================================
entry bits      field         meaning
=============== ============= ================================================
19:0            ``cost``      prediction cost
23:20           ``index``     merge index
108:24          ``motion``    the candidate's canonical motion (85 bits)
109             ``valid``     the rank exists
119:110         zero
=============== ============= ================================================

An entry whose rank is ``count`` or more is all zero.

Merge list
----------

The list is built in a fixed order. Each candidate that is available is
compared with every candidate already in the list, and is appended only when
it equals none of them. The list stops growing at ``max_cands`` entries, and
a candidate's merge index is its position in the list.

================ ============================== ===================================
candidate        position (4x4 units)           notes
================ ============================== ===================================
A1               (x-1, y+h-1)                   left
B1               (x+w-1, y-1)                   above
B0               (x+w, y-1)                     above right
A0               (x-1, y+h)                     below left
B2               (x-1, y-1)                     above left
N1               (x-1-w, y+h-1)                 non-adjacent, left
N2               (x+w-1, y-1-h)                 non-adjacent, above
N3               (x-1-w, y-1-h)                 non-adjacent, above left
N4               (x+w, y-1-h)                   non-adjacent, above right
T                C0, else C1                    collocated
H0 to H5         history table, newest first    valid entries only
PA               entries 0 and 1                pairwise average
Z                zero motion                    only when the list is empty
================ ============================== ===================================

A spatial position (``X``, ``Y``) is available when it lies in the motion
window, when ``X >= 0`` or ``left_ok`` is set, when ``Y >= 0`` or
``above_ok`` is set, and when the stored word has ``dir`` other than 0. The
candidate is the stored word in canonical form. Units that the encoder has
not decided yet must hold ``dir`` = 0. Positions B0 and A0 past the CTU's
right or lower edge leave the window and are never available.

The collocated candidate T reads two units. C0 is unit
(``(x+w) >> 1``, ``(y+h) >> 1``) and is available when ``y+h < 16`` and its
``dir`` is not 0. C1 is unit (``(x + (w>>1)) >> 1``, ``(y + (h>>1)) >> 1``) and
is available when its ``dir`` is not 0. T is C0 when C0 is available, else C1,
else nothing. Its vectors are the decompressed ones of the lists that ``dir``
uses, both reference indices are 0 and the weight index is 0. The vectors are
not scaled.

The pairwise average PA is formed when the list holds at least two entries
and fewer than ``max_cands``. For each list L, if both entry 0 and entry 1 use
L, its vector is ``(a + b + 1) >>> 1`` for each component and its reference
index is entry 0's. If only one of them uses L, PA takes that entry's vector
and index. Its ``dir`` is the OR of the two and its weight index is 0. PA is
pruned like the other candidates.

The zero candidate Z (``dir`` = 1, everything else 0) is appended only when
the list is still empty after PA, so every list holds at least one entry.

History table
~~~~~~~~~~~~~

The table holds six canonical motions, newest first. It is empty after reset
and after a write of 1 to ``CTRL.hist_clear``. A decided-motion write updates
it when the word has ``hist`` = 1 and ``dir`` other than 0. The written motion
is taken to canonical form. An entry equal to it is removed, the others move
down one place, and the new motion becomes entry 0. With no equal entry in a
full table the oldest entry is dropped. Window refills are written with
``hist`` = 0, so they do not disturb the table.

A shape uses the table as it stood when the shape was accepted.

Scoring
-------

Scored vector
~~~~~~~~~~~~~

A candidate is scored on its list 0 vector and ``ref0`` when ``dir`` bit 0 is
set, else on its list 1 vector and ``ref1``. Requests carry the integer part
of each component, ``mv >>> 4``, which rounds toward minus infinity.
Bi-predicted candidates are therefore scored on list 0 alone.

Sample positions
~~~~~~~~~~~~~~~~

A template beat has 16 samples. With ``a1 = x + (w>>1)`` and
``l1 = y + (h>>1)``:

========= ===================================== ==========================
samples   position (samples)                    source
========= ===================================== ==========================
0 to 3    (4x + i, 4y - 1)                      row 3 of block (x, y-1)
4 to 7    (4*a1 + i - 4, 4y - 1)                row 3 of block (a1, y-1)
8 to 11   (4x - 1, 4y + i - 8)                  column 3 of block (x-1, y)
12 to 15  (4x - 1, 4*l1 + i - 12)               column 3 of block (x-1, l1)
========= ===================================== ==========================

Blocks at y-1 = -1 and x-1 = -1 come from the border row and column.

A prediction beat has 16 samples from rows 0 and 2 of two blocks. Quadrant
``q`` (0 top left, 1 top right, 2 bottom left, 3 bottom right) uses block
``bx = x + (q & 1)*(w>>1) + (w>>2)``, ``by = y + (q >> 1)*(h>>1) + (h>>2)``.
Beat ``b`` covers quadrants ``2b`` and ``2b+1``: samples 0 to 3 are row 0 and
samples 4 to 7 row 2 of the first, samples 8 to 15 the same of the second. A
sample's position is (``4*bx + i``, ``4*by + row``).

Costs
~~~~~

The template cost of a candidate is the SAD of its template beat against the
source samples at the same positions, from 0 to 16368. The list is then
reordered by template cost, ascending and stable, so equal costs keep merge
order.

The first ``np = min(6, n)`` candidates of the reordered list of length ``n``
are scored by prediction. The prediction SAD covers both beats, from 0 to
32736, and the cost is::

    cost = min(2^20 - 1, sad + ((lambda * rate[index] + 8) >> 4))

``lambda`` is the 16-bit Q12.4 register and ``rate`` the 16-entry table of
12-bit values, indexed by merge index. Both are the values that the
registers held when the shape was accepted.

The result ranks the ``np`` candidates by cost, ascending, with equal costs
going to the lower merge index, and reports the first ``min(4, np)``.

Lane operation
--------------

A lane works on up to three shapes in a pipeline of three stages, each lasting
one slot:

- list build reads the motion, collocated and source stores, builds the merge
  list and gathers the 48 source samples of the shape;
- template sends one template request for each list entry in merge order,
  takes the SAD of each beat and sorts the list;
- prediction sends two requests for each of the first ``np`` sorted entries,
  in sorted order, beat 0 then beat 1, and ranks the costs as the beats come
  back.

Within a slot the template requests of the next shape go first, starting at
slot cycle 0, and the prediction requests of the current shape follow, timed
so that the last one leaves in slot cycle 21 when credits allow, or in slot
cycle 20 while the lane has a debt. A slot lasts at least 24 cycles. When
one runs over, the lane counts each cycle over as a debt, up to 31 cycles,
and while the debt lasts a slot may end after 23 cycles, so that the lane
keeps one shape every 24 cycles on average. All requests of a slot fit in
23 cycles. It ends once the list build is done, every template
request of the template stage and every prediction request of the prediction
stage has been sent, and every prediction beat of the shape before has
arrived. The shapes then move on together. A shape's prediction requests
start only while the lane owes fewer than two results, so a result always has
room when its beats come back. A new shape enters list build at the start of
a slot, later in the slot up to slot cycle 22 while the list stage is still
empty, or at once into an idle lane. A list build that starts late may run
the slot over, and the debt then makes the cycles up. A shape that already
waits in the dispatcher when a slot of 24 cycles, or of 23 on a debt, ends
enters at the start of the next slot. After a slot that runs over, it may
enter in the next three cycles instead, because the lane calls for the next
shape early only in slot cycle 22, or 21 while it has a debt (open_ahead),
and only once its list build is done.

With a round trip of at most 16 cycles, the last template beat of a shape
arrives by cycle 1 of the next slot and its sorted order is ready before that
slot's first prediction request at cycle 10. The rate of one shape every 24
cycles a lane then holds for round trips up to 19 cycles. A slower fetch unit
stretches the slots and lowers the rate without changing any result.

Credits
~~~~~~~

A lane starts with ``REF_CREDITS`` credits, spends one for each request and
gains one in each cycle with ``ref_req_credit`` high. The request and the
credit each pass one flop inside the block, so a credit loop of 14 cycles at
the pins is 16 cycles inside, which 16 credits carry at one request a cycle. It sends no request
without a credit. A credit pulse that would take the count past
``REF_CREDITS`` is ignored. A lane is idle only when it holds no shape, no
response is outstanding and all its credits are back.

Result timing
~~~~~~~~~~~~~

From the cycle in which a shape's last prediction beat is at the pins, the
lane's own path to the result port is 6 cycles: beat capture, two SAD stages
(the second forms the cost), rank insert, the lane's result registers and the
output register. The first result beat then leaves at most ``5 + LANES``
cycles after the last prediction beat, whenever ``res_ready`` is high from 16
cycles before the last prediction beat on. With three lanes that is 8 cycles,
the limit itself, so a larger lane count needs a shorter path. Right after a
stall of ``res_ready`` the results that backed up leave first, and the bound
can be missed by the beats still waiting. A lane offers one result at a time,
and its next result reaches the result port once the port has taken both
beats of the result before it. The port sends every first beat at the port
before any second beat. Among beats of one kind the one that has been at the
port longest goes first, and among equals the lower lane. After a stall,
results therefore need not leave in the order in which they finished. A
consumer matches both beats to the shape by tag.

Dispatch
--------

The dispatcher accepts a shape only into a lane that can take it, at most one
shape every two cycles, so lanes start at least two cycles apart. It chooses
the lowest-numbered enabled lane that can take a shape in that cycle, except
that a lane past slot cycle 3 with an empty list stage goes before the
others, because every further cycle it waits may run its slot over. The
shape port's ready
is registered, so it rises only for an enabled lane that will still take a
shape two and three cycles later. An accepted shape enters
a lane in the cycle after its acceptance, or in the second cycle after it
when a decided-motion write with ``hist`` = 1 comes with it, whatever
``res_ready``, the fetch unit and the register port do. While no lane can
take a shape, while a source or collocated load beat or a register write
waits, or while the block is in reset, ``shp_ready`` is low. A register
write is performed only in a cycle with ``shp_ready`` low and no shape
waiting for a lane, so ``lane_enable`` never changes under an accepted
shape. A register read changes nothing and is performed as soon as the core
sees it, so reads never hold up shapes.

Stores and ordering
-------------------

Four single-port 256x128 banks hold the motion window, one 256x64 bank holds
the collocated window and two 256x128 banks hold the source. Each bank serves
one access a cycle. A decided-motion write wins over reads in its cycle.
Among the lanes that read a bank, the one whose slot started first goes
first, because its list build must end first. A shape reads nine motion
words, two collocated entries, four words of source bank 0 and at most four
of bank 1, all during its list build.

A shape sees every load beat and decided-motion write accepted before it, and
none accepted after it. A beat accepted in the same cycle as a shape counts as
earlier. The block keeps this as follows:

- A decided-motion write is applied in the cycle after it is accepted, unless
  a shape accepted earlier still has to read the same address. It then waits
  until that read is done. ``mw_ready`` is low while a write waits.
- A shape accepted with a write still waiting does not read the write's
  address until that write is applied, and reads its other motion words
  meanwhile. Dispatch goes on while writes wait.
- A source or collocated load beat is applied once no shape accepted earlier
  still has to read that store. While a load beat waits, no shape is accepted,
  and a shape accepted in the same cycle does not read that store until the
  beat is applied.
- The history table, ``lambda`` and the rate table are copied into the lane
  when the shape is accepted.

A list build ends within about one slot, and no write or load ever waits on
``res_ready``, because a lane finishes its reads even when its later stages
are stalled. A beat that waits is accepted within 48 cycles. ``mw_ready``
takes at most one write every three cycles, and ``src_ready`` and
``col_ready`` each at most one beat every two cycles.

Register port
-------------

The register port runs on ``csr_clk``, asynchronous to ``clk``. The host holds
``csr_req`` high, with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
until ``csr_ack`` is high, which it is for one cycle per request, with
``csr_rdata`` valid in that cycle for a read and free for a write. The next
request may start in the cycle after.

The port side captures the request and raises a request level. The core side
synchronizes the level through two flops, performs the access once, holds the
read data and raises an acknowledge level, which the port side synchronizes
in turn. The port side then gives ``csr_ack`` and drops its level, and the core
side drops its level when it sees that. The address, write data and read data
cross as held values qualified by these levels, and their registers have no
reset, so a reset of one side cannot change them under the other.

Each side resets its own level only. The outcome of a request caught by a
reset is fixed:

- ``csr_rst_n`` alone. A request that the port has taken is performed exactly
  once and is never acknowledged. A request not yet taken is dropped. After
  the reset, the port takes a new request once the core has dropped its level
  and the port has seen it low for two cycles, so a late acknowledge of the old
  request can never complete a new one.
- ``rst_n`` alone. The core's levels and synchronizers are not reset by
  ``rst_n``. A request is performed exactly once and acknowledged exactly once.
  If the core has not performed it when ``rst_n`` falls, it is performed after
  the core leaves reset, on the reset values. If it was performed before, it is
  not repeated, and a write is then cleared by the reset like any earlier
  write.

Reset
-----

Both resets are synchronous and active low. ``rst_n`` is registered at the
port and fanned out through a registered tree of three stages, and the units
are reset by the last stage. That stage has one copy for each unit (the
dispatcher, the history table, the three load units, the result unit and each
lane) and one for the register file, all loaded in the same cycle. Let E0 be the first ``clk`` edge that samples
``rst_n`` low and E1 the first that samples it high again. No transfer happens
on any port at the edges from E0+1 to E1+2, because the ready and valid
outputs take the raw ``rst_n`` and the reset tree into their next state. The
first transfer after a reset can happen at E1+3, when every unit is out of
reset.

A core reset ends every shape in flight without a result and clears the
history table, the registers, the load counters, the waiting load and write
beats, and the credit counters to ``REF_CREDITS``. The SRAMs keep their
contents. While the core is in reset, ``shp_ready``, ``mw_ready``,
``src_ready``, ``col_ready``, ``res_valid`` and ``ref_req_valid`` are low and no
register access is performed. The fetch unit's end of every reference channel
is reset by the same ``rst_n``, so that no beat or credit of a request from
before the reset arrives after it.

Clocks, gating and test
-----------------------

``clk`` runs at 943 ps and ``csr_clk`` at 4 ns, asynchronous to each other.
Scan shift runs both at 10 ns with ``scan_en`` high. Full scan uses 16 chains
between ``scan_in`` and ``scan_out``, at least one on ``csr_clk`` alone. The
scan flops of the kit have only an inverted output, so chains invert.

Each lane has one clock gate near the root, open while the lane is busy, which
clocks the lane's control registers. Each pipeline stage of the lane has its
own gate, open while the stage holds valid data. The stage gates hang on the
core clock beside the lane's gate rather than below it, so no register is more
than one gate from the root. With a stage gate below the lane's gate, the tree
builder balanced the two-gate branches with delay chains, and each gate's
clock then arrived over 300 ps ahead of the registers that drive its enable.
Where a stage's exact load condition is too deep for a gate enable, the gate
opens on an earlier registered condition that covers it (the slot count for
the pipeline stages, a held shape for the list stage) and the registers load
on the exact condition. That condition, the end of a slot, loads every
stage register of the lane, about 3,300, so it is built from registered
copies of the slot's end terms (slot count, source reads done, requests
sent, prediction beats back, lane idle) and the list builder's own done flag. Each copy is loaded with
the term's value for the next cycle, computed from the next state of the
registers that the term reads, and equals the term in every cycle after
reset; the RTL asserts this equality in simulation.
The shared units are gated by their own activity. Every gate in front of a
register with a reset includes the registered reset of its domain in its
enable, so those gates are open in reset and the synchronous reset reaches
every flop that has one, and every gate's test enable is
``scan_en``. The reset tree, the gate enables, the credit counters and the
credit input flops run on the ungated clock. The operands of the SAD trees and
comparators come from gated registers, so they hold still while a lane is
idle.

Size
----

The requirements estimate the block at about 47,000 cells. That figure is
corrected here to about 136,000 cells with three lanes, from synthesis of the
RTL at each lane count (``LANES=N make synth``, flat, SS, LVT flops):

====== ======== ======= ============ ========
lanes  cells    flops   clock gates  cell area
====== ======== ======= ============ ========
2      92,220   18,349  137          12,206 um2
3      136,565  26,663  197          17,894 um2
4      179,185  34,981  257          23,564 um2
====== ======== ======= ============ ========

A lane is about 43,500 cells, 8,316 flops, 60 gates and 5,679 um2 of cells
(half the step from two to four lanes), and the shared units about 5,300
cells, 1,717 flops and 17 gates. The cell area excludes the SRAMs. One cell in five is an inverter, since every flop of the kit has only an
inverted output. Most of a lane's flops hold candidate motion, because a lane
works on three shapes at once and carries the full 85-bit motion of each
shape's merge list from one stage to the next. Counted on lane 0 of the
three-lane netlist:

=========================================== =======
registers                                   flops
=========================================== =======
template stage (list, tags and terms)       1,495
prediction stage (list, tags and terms)     1,495
list builder entries (ten of 85 bits)       850
candidates held for scoring                 618
history copy taken at acceptance            510
result entries and ranker                   876
reference requests and samples              1,184
list sorter, rates and orders               473
other control and operands                  776
=========================================== =======

Carrying merge indices instead of motion between the stages would shrink the
lane, but it changes how the lane stores its lists and is not made. The cell
count of the estimate and the measured one stand side by side in the table
of targets and measured results.

Floorplan and clocking
----------------------

The block is one flat rectangle, 3:2 wide. The six large SRAMs stand in
facing pairs along the north edge in the west half, the collocated bank
below the source pair, and the three lanes fill the east side beside their
reference channel pins. The Floorplan and power grid document gives the
scripts' rules and the runs that set them, in its sections Outline, SRAMs,
Pins, Power grid and Clock tree.

Outline
~~~~~~~

Utilisation is the area of the standard cells with their scan flops, plus the
SRAMs, over the core. It is 53%. The outline was sized from the frozen RTL's
netlist (run 10) and is fixed as a goal of at most 54,814 um2 of die
(Floorplan and power grid, Outline):

=============================== ===================== ==========================================
quantity                        value                 derivation
=============================== ===================== ==========================================
standard cells                  17,537 um2            synthesis, run 10
scan increase                   1,912 um2             26,225 flops, 0.0729 um2 each
SRAMs                           9,129 um2             six 16.72 x 84.0 um, one 16.72 x 42.0 um
sized area                      28,577 um2            sum
core target                     53,920 um2            sized area over 0.53
die                             286.74 x 191.16 um    54,813 um2, height a multiple of 1.08 um
core                            284.58 x 189.00 um    die less 1.08 um (four rows) each side
utilisation                     53.13%                floorplan stage, run 10
=============================== ===================== ==========================================

The die height is the root of (1.5 H - 2m)(H - 2m) = A for the core target A
and the margin m, rounded to whole rows, and the width is 1.5 times that.
Scan flops replace plain ones after the floorplan, so the stage counts the
flops and adds the difference for each. The current RTL is larger than the
frozen one (Size), and repair and hold cells add more. Run 16's routed block,
of the frozen RTL, reads 57.39%, over the floorplan check's bar of 57%. From
run 20 the floorplan stage takes the die height from the block's settings
rather than from the netlist, so the outline stays the frozen one while the
netlist grows (53.73% of the core on run 20's scan netlist).

SRAMs and channels
~~~~~~~~~~~~~~~~~~

The M9 strap pairs are centred on every bank and every channel, so the
channel and gap sizes follow from the strap pitch p = 18.9 um and the bank width
w = 16.72 um (Floorplan and power grid, SRAMs):

=============================== ============ ======================================
size                            value        derivation
=============================== ============ ======================================
channel between a pair's pins   21.08 um     2p - w
gap between pairs               2.18 um      p - w, at least the two 1.08 um halos
pair pitch                      56.7 um      3p
lanes' width                    115.58 um    the core east of the third pair
lane band on the east edge      63.0 um      core height over three lanes
=============================== ============ ======================================

In each pair the west bank is mirrored, so both pin edges face the channel,
which holds the pair's logic, its registers behind the pins and its hold
buffers. The margin in a channel is set by hold. A ``fakeram_256x128`` has
138 inputs and needs about 50 ps of hold at every corner, about five
``BUFx2`` an input. A channel serving two banks then needs 2.3 um of row
width for hold buffers, 3.8 um at the placement density of 0.6, out of
18.92 um of rows between the halos. Its vertical tracks (M3, M5 and M7)
number about 1,300 against the 532 signal pins that face it.

Power grid
~~~~~~~~~~

============== ======= ========= ========= ===========================================
shapes         layer   width     pitch     notes
============== ======= ========= ========= ===========================================
rails          M1, M2  0.018 um  0.54 um   every row edge
straps         M9      1.2 um    18.9 um   VDD and VSS 0.6 um apart, the supply pins
mesh           M8      0.1 um    2.16 um   at the middle of a row
stacks         V2-V8   2 cuts    0.114 um  under every strap at every rail
============== ======= ========= ========= ===========================================

The pitch of 18.9 um is the smallest that centres a pair on every bank and
channel with the halos clear (p at least w plus two halos, 18.88 um). The
stack width is set by the drop budget, since each stack blocks the vertical
tracks from M3 to M7 above the cells under it. We keep a third of the 3%
budget as margin for the estimate, so the grid aims at 2% (Floorplan and
power grid, Power grid):

=================== ============= ============== ====================================
stacks at 18.9 um   M3 blocked    drop           from
=================== ============= ============== ====================================
one cut             0.8%          2.29%          grid sweep, scaled to run 15
two cuts            1.9%          1.90%          grid sweep, scaled to run 15
three cuts          3.4%          1.76%          grid sweep, scaled to run 15
two cuts, built     n/a           2.10%          run 16, sign-off's drop check
=================== ============= ============== ====================================

Two cuts free most of the tracks that the old grid blocked (11.07 um, three
cuts, 5.9% of M3, where run 12 found 3,569 of 4,302 M3 shorts and spacing
errors of the router's first pass). The built grid reads 2.10%, inside the
3% budget and above the 2% aim. The drop rests on the SRAMs' assumed power
(3 mW per 256x128, 2 mW per 256x64), so it is an estimate.

Clock tree
~~~~~~~~~~

Each clock has one tree from its north pin. The root buffer is a
``BUFx12f``, a leaf buffer drives at most 16 sinks within 30 um, and every
clock gate hangs on the root net, so no register is more than one gate from
the root. The SRAMs' clock pins are taken off the tree builder's macro tree
and driven by a ``BUFx12f`` beside each pin from the nearest leaf of its own
gated net. The tree stage then pads the early gates' branches with buffers
until every gate's group has its mean arrival within 10 ps of the latest
group's (Floorplan and power grid, Clock tree).

=========================== ============== ==================================================
target                      bar            margin it sets
=========================== ============== ==================================================
skew among ``clk`` sinks    60 ps at SS    943 - 30 - 60 = 853 ps for the worst register
                                           pair, and a short path needs up to 60 + 8 =
                                           68 ps of delay for hold
port registers              47.15 ps       5% of the period from the mean arrival at every
                                           corner, which leaves 330 - 30 - 47.15 = 252.85 ps
                                           on the east edge for the wire, derate and setup
clock pin slew              60 ps at TT    the kit's bar at sign-off, met by the leaf size
                                           and by a buffer of its own for every register
                                           group more than 45 um from its leaf
=========================== ============== ==================================================

The flow aims the port registers at 30 ps. None of the three targets is met
yet:

- The skew was 124.2 ps after the tree stage with placement parasitics and
  212.7 ps routed and extracted (run 16), and 130.5 ps after the tree stage
  of run 17.
- The worst port register stood 52.0 ps from the mean, with 121 of 1,344
  beyond 30 ps (run 16, routed and extracted). Sign-off's clock check found
  44 of 1,371 over 47.15 ps at SS (run 14).
- One of 26,225 clock pins was over the slew bar, at 88.9 ps (run 14,
  sign-off).

The balance is computed on the placement estimate of the clock wires, and
the routed groups spread again (on run 16 their means ranged from 468.9 to
616.4 ps, against 535 to 562 ps at the tree stage), so it has to move to
routed or global-route parasitics.
