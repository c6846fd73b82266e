Run bench-2: tests for the mutant survivors
===========================================

The partition's sign-off run signoff-slice-5 left five mutant survivors of
30, and earlier top runs one in the input unit that a test can reach. This
run added tests for those that a test can reach and judged them.

Cases. ``test=edge`` gained three 1x1 matrices (``model/gen_cases.py``):

- column 0 of (0, 1, 1, 1, 1, 0, ...), whose reflector has tau 1 and v 0.5,
  and a column that meets slice 0's pair adder as (2 - 2^-23) plus
  0.75 * 2^-23, a rounding carry into exponent 128;
- an infinity against -1.9 * 2^127 * v(1) in the pair adder, one binade
  below the infinity;
- a tile whose columns repeat column 0 times a factor, each element moved by
  up to 4 units in the last place, so that reflector 0 cancels them to a few
  units in the last place. A model of the FMA's window in Python, run over
  the model's operations on 30 such tiles, put at least one tie whose
  lowest bit is the window's lowest bit into the odd rows of every tile,
  with a changed result at the drain; with moves of up to 24 units it was 18
  of 30. That model was a probe for choosing the case and is not kept.

``test=errors`` now stalls both streams at random, holds each error record
at the output for 12 cycles, and ends with two bad packets back to back.

Results.

- The mutated build of signoff-slice-5 (``+signoff_mutant=N``) on the new
  ``test=edge``: mutants 10 (pair adder, exponent bit 1 after a rounding
  carry), 26 (pair adder's infinity flag) and 27 (FMA trailing-zero count)
  each fail it (33, 33 and 18 failures), and it passes with no mutant.
- The input unit's record capture enabled at every accepted beat, by hand
  in a copy of the RTL: the new ``test=errors`` fails (2 failures); the
  unchanged RTL passes.
- Sign-off's function checks on the working tree (``--only
  lock,design,bench,coverage,mutants``, each level its own output folder):
  the partition's mutants now leave 2 survivors of 30 (90 and 98, both in
  the verification notes' list without a test), against 5. The top keeps
  its three known survivors (22, 100 and 106). Bench, coverage and goals
  pass at both levels; the bench's runs took 41 s in all inside the top's
  run, with the partition's run and a layout run beside it.
