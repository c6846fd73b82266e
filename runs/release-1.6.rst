Run release-1.6: the arrival check from the last beat's report, from a clean checkout
=======================================================================================

One ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit
af33605, beside the locked limits so that sign-off's lock check is judged,
with an empty build folder and the default jobs. Its layouts are byte for
byte those of the working build of record scoreboard-2 (top, GDS md5
7176ac65...) and of release 1.4 (partition, b640921f...). It ran in 86
minutes (5,154 s) with exit 0, and CI ran on a clean clone of the same
commit beside it, with an empty home folder, and passed in 757 s. Both
manifests name commit af33605 with a clean tree and a PASS of each grade's
run. Against release 1.5 the top's setup at SS rose from +24.0 to +83.2 ps
at 1000 MHz and from +90.6 to +194.2 ps at 900 MHz, and flat timing at SS
from +25.4 to +36.1 ps and from +92.0 to +147.1 ps, where the partition's
own paths now set it; hold stays +12.3 ps. The top's SLVT share is 9.8%
(10.8%), its own clock skew at SS 66.3 ps (67.8 ps), and its port
registers lie at most 29.3 ps from their mean (24.4 ps), now 801 with the
landing report's register.

Lines from the make log::

    SIGNOFF PASS tqr_slice_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tqr_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tqr_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff: build/handoff/tqr_slice/manifest.json, 59 files, commit af33605
    handoff timing tqr_engine 1000 MHz func SS: setup 82.95 ps, hold 31.08 ps
    handoff: build/handoff/tqr_engine/manifest.json, 59 files, commit af33605
    scan tqr_engine final: 24 chains pass
    flat timing 1000 MHz func SS: setup worst 36.1 ps, total 0.0 ps
    flat timing 1000 MHz func FF: hold worst 12.3 ps, total 0.0 ps
    flat timing 900 MHz func SS: setup worst 147.1 ps, total 0.0 ps
    flat timing 900 MHz func FF: hold worst 12.3 ps, total 0.0 ps
    PASS reset of 4 cycles, 37 output beats after 1879 cycles
    check tqr_slice: all passed
    check tqr_engine: all passed
    seam PASS: 0 seam markers, 0 net faults, 597 s
    make exit 0

The sign-off logs are excerpted in ``runs/slice_1000_24_signoff.txt``,
``runs/slice_full_25_signoff.txt``, ``runs/top_1000_31_signoff.txt`` and
``runs/top_full_32_signoff.txt``. The ``record`` check of each run compared
its figures with the rows that the runs of scoreboard-1 (partition) and
scoreboard-2 (top) had written. The top's mutant draw left survivors 101
and 106, the bench's twelve runs took 52 s and 53 s together (over 40 s, a
note), and gatesim passed every run on both netlists.
``runs/tqr_engine_routed.png`` is the routed top of this run; the floorplan
picture that ``make pictures`` drew from it is byte for byte
``doc/floorplan.png``.
