Verification
============

The bench passes 16 of 16 items with 23.89 cycles per shape per lane. The
RTL asserts in every run that each registered term of a lane's slot end
equals the term it copies, that no beat of an older burst is due when a
lane's source stage advances and that no shape waits more than two cycles in
the dispatcher, and the bench checks the 8-cycle result bound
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
shape, is now caught by a check in ``test=regs`` that a shape waiting for a
busy lane enters at the start of the lane's next slot.

The four-state reset run on the final netlist first failed: synthesis merged
the reset of each lane's shape parity flop into a multiplexer on the flop's
own output, which Icarus keeps unknown through reset although either value
is cleared. The netlist run now sets those three flops to 1 in mid-reset and
fails unless reset clears them.

