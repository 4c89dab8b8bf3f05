Verification
============

The bench passes 16 of 16 items with 23.89 cycles per shape per lane. The
RTL asserts in every run that each registered term of a lane's slot end
equals the term it copies, that no beat of an older burst is due when a
lane's source stage advances, that every lane open and no longer open ahead
is among those that the dispatcher serves first, that no shape waits
more than two cycles in the dispatcher and that ``shp_ready`` is never high with every lane
disabled. The bench checks the 8-cycle result bound and, in the one-lane
run, that the lane finishes a shape every 24 cycles. Besides its random
traffic it drives these directed cases:

- ``test=regs`` writes ``CTRL`` with no lane, one lane or a random set of
  lanes enabled while shapes are offered back to back, ``res_ready`` is low
  and source beats wait, then enables every lane again. Every beat must be
  taken within 48 cycles and every access acknowledged, and a shape that
  waits for the one busy lane must enter at the start of that lane's next
  slot.
- ``test=rst_core`` ends with one-cycle core resets, eight of them 1 to 8
  cycles after a shape's last prediction beat and four at random, and fails
  on any result of a shape that was in flight at the reset.
- ``test=short_lists`` starts with shapes whose only candidate is the
  collocated one, with compressed components of exponents 0, 1, 9, 12, 13,
  14 and 15, and compares the template request and the result entry with
  fixed values (0x243 gives a request ``mvx`` of 560 and motion 8960).

The same bench also runs at other lane counts (``make bench-lanes``, in
``make ci``). Sign-off's bench never builds five or four lanes. With five
lanes it runs ``workload`` and ``stalls``, ``handoff`` (decided-motion writes
with ``hist`` = 1 in every cycle, with ``res_ready`` held low for spells and
then with round trips of 30 to 60 cycles, seeds 23 and 30), ``lane_rate``
(ten-candidate shapes back to back, round trip 16, credits after 14, a write
offered in every cycle with 90% of them to words that the last shape read,
seed 4), ``write_stream`` (seeds 9, 5 and 38, and seed 2 with a round trip
of 19 cycles) and ``status_reads`` (seed 1). With four lanes it runs
``write_stream`` (seed 19, and seed 2 at a round trip of 19) and
``status_reads`` (seed 3), and with three lanes ``write_stream`` (seed 10,
and seed 2 at a round trip of 19) and ``status_reads`` (seed 9).

- ``write_stream`` is ``lane_rate`` over 3,000 shapes with left and above
  always available, 30% of the writes with ``hist`` = 1, and the targeted
  writes spread over the words that the last twelve shapes read.
  ``+round_trip=N`` sets the fetch unit's round trip.
- ``status_reads`` sends the same shapes with no writes while the host reads
  ``STATUS`` without a break, each read raised in the ``csr_clk`` cycle after
  the acknowledge of the one before.

These runs measure every lane on its own from the first request of each
shape and fail when a lane is more than 7 cycles behind one shape every 24
cycles. Each lane's longest gap between first requests is printed as well,
so a slot that passes without a shape shows as a gap of about 48 cycles.
The count runs from each shape's first request, which the credits can move
by a cycle, and a debt that a late slot leaves near the end of the window
is counted although it would be paid back, so the bound is not exact.

On the current RTL every run in the list passes but one, and the bench
never leaves the shape port idle in them. The listed miss is ``workload``
seed 21 with five lanes, 24.01 lane cycles per shape against 24. That run
measures all lanes together between the first requests of its first and
last shapes, 335 shapes apart, so at five lanes one cycle moves the figure
by 0.015. Over seeds 1 to 128 it fails in 35 draws on the current RTL and
in 34 on the RTL of commit 9a3c5b5, and in none with four or three lanes.
``tests/bench_lanes/misses.txt`` lists it with its error, and the target
fails if it passes or ends otherwise. The worst lane of the lane-rate runs:

===== ================================ ================ ======
lanes run                              cycles per shape behind
===== ================================ ================ ======
5     write_stream 9                   24.000           0
5     write_stream 5                   24.000           0
5     write_stream 38                  24.000           0
5     write_stream 2, round trip 19    24.000           0
5     status_reads 1                   24.007           4
4     write_stream 19                  24.000           0
4     write_stream 2, round trip 19    24.000           0
4     status_reads 3                   24.000           0
3     write_stream 10                  24.000           0
3     write_stream 2, round trip 19    24.000           0
3     status_reads 9                   24.000           0
===== ================================ ================ ======

``write_stream`` seeds 5 and 38 and the round-trip-19 run with five lanes
fail on the RTL of commit 9a3c5b5 (lane 4 24, 26 and 22 cycles behind).
Over more seeds (the same runs outside the list):

===== ============================== ============ =============== ===========
lanes run                            seeds        pass            worst lane
===== ============================== ============ =============== ===========
5     write_stream                   1 to 512     509             10 behind
5     status_reads                   1 to 256     255             8 behind
5     write_stream, round trip 19    1 to 512     511             9 behind
4     write_stream                   1 to 512     512             6 behind
4     status_reads                   1 to 256     256             6 behind
4     write_stream, round trip 19    1 to 512     512             6 behind
3     write_stream                   1 to 512     512             5 behind
3     status_reads                   1 to 256     256             5 behind
3     write_stream, round trip 19    1 to 512     512             7 behind
===== ============================== ============ =============== ===========

The longest gap between first requests in any of these runs is 39 cycles,
so no slot passed without a shape. In each of the four five-lane misses
the lane's shortfall equals the debt that it gained within the window, read
from probes bound into the lanes outside the project, so no cycle was lost.
At round trips of 17 and 18 (seeds 1 to 128) the
same holds, one five-lane draw at each ending 10 behind, and with four and
three lanes every draw is within 7 cycles. At a round trip of 20 every
five-lane draw of the first 128 fails. The RTL of commit 9a3c5b5 passes 480
of the 512 five-lane ``write_stream`` draws, the worst 31 behind.

Sign-off's mutant check on the current RTL passes with three survivors, and
the survivors change nothing at the ports:

- Lane 2's request left out of the slot order at a source bank, so that
  lanes 0 and 1 go first there even when lane 2's slot started first. Only
  the order among lanes changes. No run of the three-lane bench sees it,
  and a copy of the RTL with this mutation built with five lanes passes 254
  of ``write_stream`` seeds 1 to 256 and 255 of ``status_reads`` seeds 1 to
  256, the same counts as the current RTL.
- Bit 99 of a decided-motion word as written to a bank, which no read path
  passes on (the lanes take bits 84:0).
- The reset value of lane 1's slot debt (4 in place of 0). Read from the RTL
  (not simulated), a lane leaves reset idle with its slot count at 31, where
  neither the slot end nor the early call reads the debt, the debt counts
  only while the lane is not idle, and the first shape that enters the idle
  lane clears it, so the value is never used.

The four-state reset run on the final netlist first failed: synthesis merged
the reset of each lane's shape parity flop into a multiplexer on the flop's
own output, which Icarus keeps unknown through reset although either value
is cleared. The netlist run now sets those three flops to 1 in mid-reset and
fails unless reset clears them.

