Verification
============

The bench passes 16 of 16 items with 23.89 cycles per shape per lane. The
RTL asserts in every run that each registered term of a lane's slot end
equals the term it copies, that no beat of an older burst is due when a
lane's source stage advances, that the lanes that the dispatcher serves
first are exactly those open and no longer open ahead, that no shape waits
more than two cycles in the dispatcher and that ``shp_ready`` is never high with every lane
disabled. The bench checks the 8-cycle result bound and, in the one-lane
run, that the lane finishes a shape every 24 cycles. Besides its random
traffic it drives these directed cases:

- ``test=regs`` writes ``CTRL`` with no lane, one lane or a random set of
  lanes enabled while shapes are offered back to back, ``res_ready`` is low
  and source beats wait, then enables every lane again. Every beat must be
  taken within 48 cycles and every access acknowledged.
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
seed 4), ``write_stream`` (seed 9) and ``status_reads`` (seed 1). With four
lanes it runs ``write_stream`` (seed 19) and ``status_reads`` (seed 3), and
with three lanes ``write_stream`` (seed 10) and ``status_reads`` (seed 9).

- ``write_stream`` is ``lane_rate`` over 3,000 shapes with left and above
  always available, 30% of the writes with ``hist`` = 1, and the targeted
  writes spread over the words that the last twelve shapes read.
- ``status_reads`` sends the same shapes with no writes while the host reads
  ``STATUS`` without a break, each read raised in the ``csr_clk`` cycle after
  the acknowledge of the one before.

These runs measure every lane on its own from the first request of each
shape and fail when a lane is more than 7 cycles, the debt limit, behind one
shape every 24 cycles. Each lane's longest gap between first requests is
printed as well, so a slot that passes without a shape shows as a gap of
about 48 cycles. The count runs from each shape's first request, which the
credits can move by a cycle, so the bound is not exact: ``lane_rate`` seed 3,
which is not in the list, reads lane 2 8 cycles behind over 600 shapes and 7
over 2,000.

On the current RTL every run in the list passes, and the bench never leaves
the shape port idle in them. The worst lane of each new run:

===== ================= ================ ======
lanes run               cycles per shape behind
===== ================= ================ ======
5     write_stream 9    24.007           4
5     status_reads 1    24.005           3
4     write_stream 19   24.003           2
4     status_reads 3    24.000           0
3     write_stream 10   24.000           0
3     status_reads 9    24.000           0
===== ================= ================ ======

Over seeds 1
to 24 of both runs at three, four and five lanes, 143 of the 144 runs pass
on the current RTL. The miss is ``write_stream`` seed 5 with five lanes,
where lane 4 ends 24 cycles behind (24.041 cycles per shape) with no slot
lost (longest gap 36 cycles). Its list builds under the write stream end
as late as slot cycle 31, two slots of 32 cycles in a row take the debt to
its limit of 7, and the cycles beyond the limit are not made up. The seed is
not in the list. The three-lane runs are in ``make bench-lanes`` and not in
sign-off's list.

Sign-off's mutant check on the current RTL catches 27 of 30 mutants and 19
of 20 in control logic. The survivors change nothing at the ports:

- ``|lane_taken`` stuck at 1 in the enable of the motion banks' clock gate,
  which then opens in every cycle. Read from the RTL (not simulated), the
  registers behind that gate load the values they already hold whenever the
  gate would have been closed, or values that are read only after the gate
  has opened again (the address compare and the last cycle's lane choice),
  so only the clock power changes. Sign-off's proof did not decide it in its
  time, and no port-level test can tell it apart.
- Bit 99 of a decided-motion word as written to a bank, which no read path
  passes on (the lanes take bits 84:0).
- A reset bit of the collocated bank's arbitration order, which matters only
  when two lanes ask in the same cycle, and lanes start at least two cycles
  apart.

- The reset value of lane 1's slot debt (4 in place of 0). Read from the RTL
  (not simulated), a lane leaves reset idle with its slot count at 31, where
  neither the slot end nor the early call reads the debt, and the first
  shape that enters the idle lane clears the debt, so the value is never
  used. No port-level test has been found for it. It was caught by an
  earlier draw on the RTL before the seven-cycle entry window.

For the second and third, a copy of the RTL with the mutation gave port
traces equal to the unmutated design's in all twelve runs (commit a7faab4;
the RTL of those places has not changed since). A survivor of the frozen
RTL, a bit of the lane's early call for a shape, is caught by a check in
``test=regs`` that a shape waiting for a busy lane enters at the start of the
lane's next slot.

The four-state reset run on the final netlist first failed: synthesis merged
the reset of each lane's shape parity flop into a multiplexer on the flop's
own output, which Icarus keeps unknown through reset although either value
is cleared. The netlist run now sets those three flops to 1 in mid-reset and
fails unless reset clears them.

