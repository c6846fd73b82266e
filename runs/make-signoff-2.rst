Run make-signoff-2: the whole sign-off from a clean checkout, with hand-off
==========================================================================

``make signoff`` ran again, in one piece, on a fresh clone of commit 46c38e7
with an empty build folder, after the scan flush moved to the team's
simulator and the hand-off step joined the target. Same threads and jobs as
make-signoff-1. It took 69 minutes and ended with exit status 0:

- ``tqr_slice`` (signoff-slice-7): SIGNOFF PASS, 26 checks; ``tqr_engine``
  (signoff-top-8): SIGNOFF PASS, 29 checks. Every figure equals
  make-signoff-1's (setup +37.4 and +29.9 ps, hold +10.8 and +12.3 ps, drop
  0.23% and 1.17%, 2.97 and 104.6 mW), and the ``record`` check passed at
  both levels. Excerpts: ``slice_full_7_signoff.txt`` and
  ``top_full_8_signoff.txt``, without the ``lock`` line, which was not
  applicable in this checkout as in make-signoff-1.
- The bench's eleven runs took 31.4 s and 33.2 s in the two runs.
- Hand-off: both levels' GDS, LEF and Liberty views (one session a corner),
  the partition's netlist and parasitics, and the top's netlist and
  parasitics from signoff-top-8.
- Own checks (own-checks-4): every chain of both levels flushed with 0
  mismatches, flat setup +26.2 ps at SS and hold +8.2 ps at FF in both
  modes, port registers within 23.8 ps of their mean against 55.6 ps, the
  four-state reset passed on the final netlists, and the floorplan check
  passed every item on both routed levels.
