Run release-1.1: release 1.1 from a clean checkout
==================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in one piece on a fresh clone
of commit 547c727 with an empty build folder. The clone stood beside the
locked limits, so sign-off's ``lock`` check was judged and passed at both
levels, where release-1.0 printed it as not applicable. ``signoff/pending``
is empty, so any open item would have failed the run. The run took 50
minutes (2,987 s), with nothing else on the machine, and ended with exit
status 0:

- ``tqr_slice`` (signoff-slice-11): SIGNOFF PASS with the release bars, 28
  checks, ``lock`` and ``record`` among them. Setup +37.4 ps, hold
  +10.8 ps, drop 0.22%, 2.80 mW at the workload, mutants 30 of 30 and 18 of
  20.
- ``tqr_engine`` (signoff-top-12): SIGNOFF PASS with the release bars, 30
  checks, ``lock``, ``record`` and ``goals`` among them. Setup +44.6 ps at
  SS, hold +12.6 ps at FF, drop 1.28% on VDD and 1.19% on VSS, 103.6 mW,
  mutants 30 of 30 and 18 of 20 (survivors 100 and 106), no judged DRC
  marker in 225 of 1,122 windows (122,755 markers of the rules that stock
  blocks break), die 105,398.6 um^2 against the 105,400 goal.
- The bench's twelve runs took 16.9 s in the top's run and 21.1 s in the
  partition's, against 40 s, with update 553 and loop 20 cycles.
- ``make handoff`` wrote both hand-off folders. Their manifests name commit
  547c727 with a clean tree, and their reports, timed from the folders
  alone, read setup +43.4 ps (top) and +32.3 ps (partition) at SS and hold
  +12.6 and +10.3 ps at FF.
- Own checks (own-checks-8): every chain of both levels flushed (2 and 24
  chains), flat timing gave setup +31.7 ps at SS and hold +12.6 ps at FF
  in both modes, the port registers lay within 15.1 ps (partition) and
  32.4 ps (top) of their mean at SS against 55.6 ps, the four-state reset
  passed on the final netlists, the floorplan check passed every item, the
  edge check passed both levels, and the seam check passed in 670 s with
  the markers of seam-1.

Lines from the make log::

    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff timing tqr_engine func SS: setup 43.42 ps, hold 31.58 ps
    flat timing func SS: setup worst 31.7 ps, total 0.0 ps
    flat timing func FF: hold worst 12.6 ps, total 0.0 ps
    scan tqr_engine final: 24 chains pass
    check PASS   edge_south                         bottom row cells 28798 shapes up to 0.022 um, VSS rail 10441 shapes up to 0.009 um, VSS strap stacks 1794 shapes up to 0.023 um
    nets: 0 shorts to the neighbour, 0 shapes beyond the south edge that meet no shape of their net
    seam PASS: 0 seam markers, 0 net faults, 670 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (fad6628)
     - release-1.1 (547c727)
   * - Top setup at SS, hold at FF
     - +44.6 ps, +12.6 ps
     - +44.6 ps, +12.6 ps
   * - Partition setup, hold
     - +37.4 ps, +10.8 ps
     - +37.4 ps, +10.8 ps
   * - Flat setup at SS, hold at FF
     - +31.7 ps, +12.6 ps
     - +31.7 ps, +12.6 ps
   * - Static drop, top (VDD, VSS)
     - 1.28% (8.98 mV), 1.19% (8.36 mV)
     - 1.28% (8.99 mV), 1.19% (8.32 mV)
   * - Judged DRC markers, top and partition
     - 0 and 0
     - 0 and 0
   * - Die area, top
     - 105,398.6 um^2
     - 105,398.6 um^2
   * - Shapes beyond the top's outline
     - south edge up to 0.023 um, M9 and its pins included
     - south edge up to 0.023 um in three classes, M9 ending on the edge
   * - Seam to the next engine
     - not checked
     - 0 seam markers, 0 supply faults
   * - Sign-off checks, partition and top
     - 27 and 29 (``lock`` not applicable)
     - 28 and 30
   * - Bench time, top and partition
     - 30.0 s and 32.2 s
     - 16.9 s and 21.1 s
   * - Run time
     - 87 minutes, beside other jobs
     - 50 minutes, alone

The M9 ends are the only change to the flow since release 1.0. We did
not compare the layouts file by file, since release 1.0's build is not on
this machine. Every figure that
sign-off records (``runs/signoff.csv``) came out the same, and ``record``
passed at both levels. Only the drop in mV moved, by 0.04 mV at most. The bench of 1.1 is that of bench-6, one matrix
longer in ``test=edge``; the bench times differ mostly by the machine's
load.

Excerpts of both reports are in ``slice_full_11_signoff.txt`` and
``top_full_12_signoff.txt``. ``make pictures`` on this build drew the same
floorplan and routed pictures as release 1.0's. Not run in this run:
``test=tall``, the survivor proofs, the review draws and the bad inputs,
which the test command, review-1 and ``make bad-inputs`` cover.
