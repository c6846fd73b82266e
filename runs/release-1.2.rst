Run release-1.2: release 1.2 from a clean checkout
==================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in one piece on a fresh clone
of commit ffb2c24 with an empty build folder, beside the locked limits, so
sign-off's ``lock`` check was judged at both levels. ``signoff/pending`` is
empty, so any open item would have failed the run. It built both levels
with release 1.1's scripts, applied the ECO of run eco-busy-1 (the patched
copy, its synthesis, the script on the released top, GDS and views), signed
off the partition and the ECO'd top, wrote both hand-off folders and ran the
own checks on the ECO'd top beside the partition, with the ECO's
equivalence proof. It took 51 minutes (3,049 s) and ended with exit status
0. CI ran on the same machine during its first 11 minutes, while the
partition was built and signed off.

- ``tqr_slice`` (signoff-slice-12): SIGNOFF PASS with the release bars, 28
  checks, ``lock`` and ``record`` among them. Setup +37.4 ps, hold
  +10.8 ps, drop 0.22%, 2.80 mW at the workload, mutants 30 of 30 and 18 of
  20, bench 18.0 s.
- ``tqr_engine-busy`` (signoff-top-14): SIGNOFF PASS with the release bars,
  31 checks, ``lock``, ``frozen``, ``record``, ``levels`` and ``goals``
  among them. Setup +44.5 ps at SS, hold +12.6 ps at FF, drop 1.28% on VDD
  and 1.19% on VSS, 103.6 mW, mutants 30 of 30 and 18 of 20 (survivors 100
  and 105), no judged DRC marker in 225 of 1,122 windows (122,746 markers
  of the rules that stock blocks break), die 105,398.6 um^2, and the ECO's
  figures at their goals: 5 cells added, 4 removed, 0 resized, 0 moved, 24
  nets rerouted. The bench's twelve runs, ``test=errors +busy`` among them,
  took 25.5 s against 40 s, with update 553 and loop 20 cycles. The same
  sources took 21.1 s in signoff-top-13, so the spread is the load of the
  checks that ran beside the bench.
- The ECO'd DEF is byte for byte the one of the dev build (eco-busy-1,
  signoff-top-13), and so is release 1.1's top, so the frozen table's names
  held.
- ``make handoff`` wrote both folders, the top's from the ECO'd layout and
  the run signoff-top-14. Their manifests name commit ffb2c24 with a clean
  tree, and their reports, timed from the folders alone, read setup
  +43.3 ps (top) and +32.3 ps (partition) at SS and hold +12.6 and
  +10.3 ps at FF.
- Own checks (own-checks-9) on the ECO'd top: every chain of both levels
  flushed (2 and 24 chains), flat timing gave setup +31.7 ps at SS and hold
  +12.6 ps at FF in both modes, the port registers lay within 15.1 ps
  (partition) and 32.4 ps (top) of their mean at SS against 55.6 ps, the
  four-state reset passed on the final netlists, the floorplan and edge
  checks passed every item, and the seam check passed in 636 s with the
  markers of release-1.1. The equivalence checker proved the ECO'd netlist
  equal to the patched RTL in 9 s.

Lines from the make log::

    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       27 of 27 items passed, 353 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tqr_engine-busy: 31 passed; not applicable: antenna, rebuilt, faults
    handoff timing tqr_engine func SS: setup 43.33 ps, hold 31.58 ps
    flat timing func SS: setup worst 31.7 ps, total 0.0 ps
    flat timing func FF: hold worst 12.6 ps, total 0.0 ps
    scan tqr_engine final: 24 chains pass
    seam PASS: 0 seam markers, 0 net faults, 636 s

The sign-off logs are excerpted in ``runs/slice_full_12_signoff.txt`` and
``runs/top_busy_14_signoff.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1 (547c727)
     - release-1.2 (ffb2c24)
   * - Configuration during loading
     - held on the port until a reset
     - error code 8, the matrix goes on loading
   * - Top setup at SS, hold at FF
     - +44.6 ps, +12.6 ps
     - +44.5 ps, +12.6 ps
   * - Partition setup, hold
     - +37.4 ps, +10.8 ps
     - +37.4 ps, +10.8 ps
   * - Flat setup at SS, hold at FF
     - +31.7 ps, +12.6 ps
     - +31.7 ps, +12.6 ps
   * - Static drop, top (VDD, VSS)
     - 1.28% (8.99 mV), 1.19% (8.32 mV)
     - 1.28% (8.99 mV), 1.19% (8.32 mV)
   * - Power at the workload
     - 103.6 mW
     - 103.6 mW
   * - Judged DRC markers, top and partition
     - 0 and 0
     - 0 and 0
   * - Die area, top
     - 105,398.6 um^2
     - 105,398.6 um^2
   * - Top's own cells placed
     - 87,232
     - 87,233
   * - Bench time, top's run
     - 16.9 s
     - 25.5 s (21.1 s in signoff-top-13; the busy phase takes about 2 s)
   * - Whole run
     - 50 minutes
     - 51 minutes

``make bad-inputs`` is not part of ``make signoff``. It ran whole with
``-k`` on the dev build after the release run, on the same sources, and
each of its 30 bad inputs failed its check with the check's own message
(exit 0), the three of the ECO among them: the patched bench on release
1.1's RTL (no ``s_axis_tready`` within 64 cycles of the offer), the ECO
script on its own output, and the released netlist against the patched
RTL (``NOT-EQUIVALENT``). The floorplan check also failed on utilization
there, as it must.

After the run, the input port's unit bench of release 1.1 was found to
expect the held configuration, so it fails on the patched RTL
(``configuration not held on the port with tready low``). Its patched
version and a run of every unit bench on the patched copy came in commit
3454bcd, and the patched unit bench stalls on release 1.1's RTL as it must
(``make bad-units-busy``). The release's sources for synthesis, layout and
sign-off are the same in that commit, so this run stands for it.
