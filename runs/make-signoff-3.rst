Run make-signoff-3: the whole sign-off after the bench's new checks
===================================================================

``make signoff`` ran in one piece on a fresh clone of commit 98c52b0 with an
empty build folder, with the same threads and jobs as make-signoff-2. That
commit changed the testbench, the model's kernel lists and the documents,
and left the RTL, constraints and flow as they were. It took 70 minutes
(4,184 s) and ended with exit status 0:

- ``tqr_slice`` (signoff-slice-8): SIGNOFF PASS, 26 checks; ``tqr_engine``
  (signoff-top-9): SIGNOFF PASS, 29 checks. The layout figures equal
  make-signoff-2's: setup +37.4 and +29.9 ps, hold +10.8 and +12.3 ps,
  static drop 0.23% (partition, VDD) and 1.17% on VDD and 1.09% on VSS
  (top), power 2.97 and 104.6 mW. Excerpts: ``slice_full_8_signoff.txt``
  and ``top_full_9_signoff.txt``, without the ``lock`` line, which was not
  applicable in this checkout.
- The bench, with panel latencies now checked for equality and the trace
  queue's depth held against every dispatch, passed all eleven runs on the
  RTL and on both netlists, with an update time of 553 cycles and a loop
  of 20. Its runs took 34.3 s in the partition's run and 38.0 s in the
  top's, against 40 s (31.4 and 33.2 s in make-signoff-2). Inside the
  command they share the machine with its other checks.
- Mutants: the top keeps survivors 22, 100 and 106 and the partition 90 and
  98, as before. Survivor 22 is killed by ``test=tall`` outside the
  sign-off bench (record bench-3).
- Hand-off views of both levels were written, and the own checks
  (own-checks-5) gave own-checks-4's figures: every chain of both levels
  flushed with 0 mismatches (2 chains in the partition, 24 at the top),
  flat setup +26.2 ps at SS and hold +8.2 ps at FF in both modes, port
  registers within 23.8 ps of their level's mean at SS against 55.6 ps, the
  four-state reset passed on the final netlists, and the floorplan check
  passed every item (utilization 64.5% and 29.0%, SLVT 0% and 7.2%).
- The routed DEFs of both levels are byte for byte those of
  make-signoff-2, so the committed layout pictures show this layout.

Lines from the make log::

    SIGNOFF PASS tqr_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tqr_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat timing func SS: setup worst 26.2 ps, total 0.0 ps
    flat timing func FF: hold worst 8.2 ps, total 0.0 ps
    PASS: 24 chains, 10986 cycles
    check tqr_engine: all passed
