#!/usr/bin/env python3
# ============================================================================
# c1_proof.py : stepping C1 proved against C0 at the ports
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import c0_proof  # noqa: E402

ARGUMENT = """\
Method
  C0 and C1 are elaborated alike: the proof model of the clock gate, gated
  registers turned into enabled registers on clk, SRAM macros and the cut
  modules taken out with their pins as ports. Every register that both
  versions hold under one name is one register: C1's copy is cut and reads
  C0's present state, and an assertion holds its next state (data, and the
  asynchronous load and its value) equal to C0's. Each register that only
  C1 holds is named in the register correspondence with the C0 register
  that it equals. It is cut in the same way and reads that register's
  present state, and its next state is asserted equal to that register's.

Macro pins
  The two versions have the same macros under the same names, and each C1
  macro port is related to the same C0 port. Every C0 port reads through a
  model whose read data changes only on an edge with the port's enable and
  read enable high, to a free word (the written bits on a write-through),
  and C1's port takes the same read data, so the argument holds for any
  array content. The pins are compared only where the macro looks at them:
  the memory enable in every cycle, the write and read enables and the
  address while the port is enabled, data and mask while it writes. Clock
  and delay pins are compared in every cycle and every BIST enable must be
  low.

Start
  The reset input is held for its minimum length from any power-up state,
  and every assertion is checked from the cycle after. The shared registers
  and the copies leave the reset window with the values of their C0
  registers, as an equivalence check maps registers without reset. Later
  resets are free inputs like any other, and the asynchronous load of every
  copy is compared with its original's.

Why it is sound
  Suppose that up to cycle t every shared register holds C0's value and
  every copy holds the value of its C0 register, and that both versions'
  arrays hold the same words. The macro pins then agree in cycle t
  (proved), so both versions make the same accesses and read the same
  words, and the arrays still agree in cycle t+1. The next states of the
  shared registers and of the copies agree with C0's (proved), so by
  induction the registers, the macro pins and the output ports agree in
  every cycle. The read data is a free word on every read, so the proof
  covers every array content, the one that power-up leaves included.

Simulation
  The same miter is also simulated from reset under a stimulus that starts
  the sequencer, with random data on every other input. Every assertion is
  checked in every cycle, and in the last cycle every mapped C0 port must
  have read, so the run reaches the memories' use in frames. A failed
  assertion there is a counterexample from reset like a solver's.
"""

if __name__ == "__main__":
    c0_proof.main(ARGUMENT)
