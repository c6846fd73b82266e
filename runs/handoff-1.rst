Run handoff-1: hand-off folders from make-signoff-3's build
===========================================================

``make handoff`` ran on the build of make-signoff-3 (signoff-slice-8 and
signoff-top-9, from commit 98c52b0), from a clean tree at commit 92986bd,
on 3 threads. It wrote both folders in under 2 minutes and ended with exit
status 0. No layout stage ran: every stage's input hash equalled its stamp.

- Both runs passed and had judged the current layouts, partition views and
  constraints. The testbench has changed since the runs, which both
  manifests list.
- The hand-off constraints of the partition and the top gave sign-off's
  worst slack exactly when read in sign-off's timer (OpenSTA) at SS in the
  functional mode: setup +37.38 and +29.93 ps, hold +33.86 and +30.01 ps.
  Port paths came within 0.6 ps of those under the working constraints,
  because the layout program picks another reference register (0.4 ps
  away). This comparison was run by hand, not by the target.
- The hand-off reports, from the layout program's timer, read setup 4 to
  5 ps lower at SS and hold within 0.6 ps.
- Scan chains: 2 in the partition (2,177 and 2,178 flops) and 24 at the top
  (16 through the partitions, 8 of 1,359 flops), with every scan flop of the
  netlists on one chain.

.. list-table:: Worst slack in the functional mode (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``tqr_slice``
     - SS
     - +32.25
     - +37.38
     - +33.82
     - +33.86
   * - ``tqr_slice``
     - TT
     - +246.32
     - +246.34
     - +21.63
     - +21.58
   * - ``tqr_slice``
     - FF
     - +315.54
     - +314.95
     - +10.28
     - +10.81
   * - ``tqr_engine``
     - SS
     - +26.23
     - +29.93
     - +30.15
     - +30.01
   * - ``tqr_engine``
     - TT
     - +224.85
     - +229.95
     - +19.12
     - +19.12
   * - ``tqr_engine``
     - FF
     - +309.56
     - +311.20
     - +12.26
     - +12.26

Lines from the make log::

    handoff: build/signoff/top_full passed on the current layout (36 inputs unchanged, other sources changed: tb/tqr_tb.sv)
    handoff timing tqr_engine func SS: setup 26.23 ps, hold 30.15 ps
    scan chains tqr_engine: 24 chains, 45712 flops on them, 45712 scan flops in the netlist
    handoff: build/handoff/tqr_engine/manifest.json, 35 files, commit 92986bd

Bad inputs
----------

``make bad-handoff`` ran each hand-off check once on a copy of the
partition's run or folder with one fault, and each failed with its own
message.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Sign-off gate
     - The run's verdict set to FAIL
     - the sign-off verdict is FAIL, not PASS
   * - Sign-off gate
     - The run's hash of ``8_final.def`` changed
     - the run judged other versions of ``build/flow/tqr_slice/8_final.def``
   * - Timing reports
     - ``tqr_slice_SS.spef`` removed
     - missing ``tqr_slice_SS.spef``
   * - Timing reports
     - A ``set_load`` on a port that does not exist
     - names that match nothing: 1 (``ports scan_out_spare``)
   * - Timing reports
     - The scan outputs' output delays removed
     - constraint gaps: 2 output ports missing ``set_output_delay``, 2 unconstrained endpoints
   * - Scan chains
     - The first scan flop's scan input joined to its data input
     - ``scan_out[0]`` meets ``_27701_`` (``OAI21x1_ASAP7_75t_R``), which is no scan flop, buffer or inverter

The whole target also failed once, on a copy of the partition's run without
``FF.spef`` (``make handoff-tqr_slice HANDOFF_SLICE_RUN=...``): the copy of
the parasitics stopped it with ``cp: cannot stat ...FF.spef``, and the
folder was left without a manifest.

Not checked: DRC of two abutted engines, and whether another timer reads the
folders' Liberty views as this one does.
