Run signoff-top-1: first whole sign-off of the top
==================================================

The routed top, with the routed partition's views, went through sign-off
until the run was stopped at 1,750 s, when the layout was rebuilt. The
report excerpt is ``top_full_1_signoff.txt``.

- ``equiv`` and ``rtl``: the clock pins of three SRAMs (banks 0, 2 and 5)
  were left unconnected. The SRAM clock pins are taken off the clock net
  before the tree is built and hung on the register tree after it, and three
  reconnections were lost. With those banks unclocked, the workload failed on
  the final netlist, so ``power`` and ``ir`` could not run either.
- ``slack``: setup at SS in the functional mode misses by 44.8 ps on 22
  endpoints, all from the tree root's result register into the first stage
  of the scale multiplier (``u_reduce.u_root.result`` to
  ``u_reduce.u_scale.s1_product``). Flat timing of the same layout read
  -48.9 ps on the same paths.
- Lock, size, design, placement, structure, grid, crossings, bench, macros,
  coverage, LVS, parasitics, electrical and corners passed.

Fix: the SRAM clock reconnection was mended in the clock tree stage. The
multiplier's first stage is the next RTL change: its product can be
registered in carry-save form, as the adder's stages were rebalanced.

Run signoff-top-2
-----------------

The layout was rebuilt with the SRAM clocks hung on the ungated tree (commit
1d2624f) and the whole sign-off ran again. The excerpt is
``top_full_2_signoff.txt``.

- Passed: lock, placement, size, structure, design, grid, equiv, crossings,
  LVS, bench, parasitics, electrical, corners, macros, power, rtl, ir (1.08%
  on VDD, 1.04% on VSS, against 2%), exceptions, clocks, constrained, sdc,
  coverage, routing and gatesim.
- Failed: ``slack`` setup/func/SS, -42.0 ps on 12 endpoints (TNS -0.223 ns),
  the same root-to-scale paths. The scale registers are clocked 55 ps
  before the root registers, and the multiplier's first stage holds about
  1,080 ps of logic.
- Not reported: the run ended at about 2,800 s, with drc at 79 of its 225
  windows (125 a few minutes later), mutants, levels, goals and record still
  running, when the session that started it ended. These five checks stand
  open for the next whole run.

Global route before this run went from 1,978 tracks of overflow (place-1)
to 7 at placement and 25 after repair at global route, and detailed routing
ended with no violation. The causes were slice 1's read and write buses
crossing in the edge channel with their bits reversed against the SRAM
pins, via stacks that left wide M6 pads over the banks, and a repair step
at global route that inserted 14,699 buffers against crosstalk.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-1
     - signoff-top-2
   * - Setup at SS, functional (ps)
     - -44.8 (22 endpoints)
     - -42.0 (12 endpoints)
   * - Hold at FF (ps)
     - met
     - +12.3
   * - Static drop, VDD
     - not run
     - 1.08%
   * - Failing checks
     - equiv, rtl, slack; power and ir could not run
     - slack

Runs signoff-top-3 to signoff-top-5
-----------------------------------

The top was rebuilt with the synthesis margins of place-3 and judged three
times on the same layout, with the routed partition of signoff-slice-5. The
excerpt of the last run is ``top_full_5_signoff.txt``.

- signoff-top-3 (``-j 4``) was stopped at 2,114 s. Setup at SS now passed,
  and ``slack`` failed only because the pending list still held the row of
  the earlier setup miss, under which nothing failed any more. The rows of
  the setup miss, the flat setup miss and the record were removed.
- signoff-top-4 (``-j 4``) passed every check up to ``ir`` and was stopped
  at 3,540 s, because ``drc`` had judged 57 of its 225 windows in an hour
  and would have taken about three hours more with four jobs.
- signoff-top-5 ran with ``-j 10``. Every check passed but ``drc`` (verdict SIGNOFF
  FAIL): 2,777 markers of ``V6.S.1-2-3`` (45 nm between V6 cuts) in 225 of
  the die's 1,122 windows, which stock blocks do not have. The DEF shows the
  cause: the grid's M5-to-M8 via stacks use V6 cuts of 32 nm at a 66 nm
  pitch, 34 nm apart. The partition's grid had met this rule with a cut
  pitch of 78 nm, which the top's stacks now get too
  (``flow/pdn.tcl``). ``levels``, ``goals`` (553 and 20 cycles) and
  ``mutants`` passed, and the 14 figures were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - signoff-top-5
   * - Setup at SS, functional (ps)
     - -42.0 (12 endpoints)
     - +29.9
   * - Hold at FF (ps)
     - +12.3
     - +12.3
   * - Static drop, VDD and VSS
     - 1.08%, 1.04%
     - 1.09%, 1.04%
   * - Failing checks
     - slack; drc, mutants, levels, goals and record not reported
     - drc (V6 cut spacing in the grid)

The bench's runs took 42 s in all inside this run (46 s in signoff-top-4).
The ``rtl`` check proved all but 42 of its 37,718 compare points; those 42,
in the tau multiply's first-stage registers, rest on 20,000 random cycles.
The ``equiv`` check on the final netlist and the project's own
equivalence run on the placed netlist have no such exception, both with
``scan_en`` held at 0.

Grid cuts after signoff-top-5
-----------------------------

With the 78 nm cut pitch in the grid script, the top was rebuilt from the
grid on. The grid's via shapes changed placement, and the flow's final
report read setup misses of up to 28 ps on functional paths (from slice 6's
outputs, into the tau multiply and in the loop monitor), against
+12.6 ps before. The grid script was set back, and the ECO stage now spreads
the routed top's V6 arrays instead: each M5-to-M8 stack keeps two rows of
one cut at a 78 nm pitch, and no wire moves. The rebuilt top reproduced
place-3 (the same slacks in the flow's final report), and its DEF shows the
V6 arrays at 46 nm spacing. signoff-top-6 judges this layout.

signoff-top-6 ran with ``-j 12`` (excerpt ``top_full_6_signoff.txt``).
Every check passed, ``drc`` among them with no V6 spacing marker in its
225 windows, and the verdict is SIGNOFF PASS. The 14 recorded figures are
those of signoff-top-5 (setup +29.9 ps, hold +12.3 ps, 104.6 mW at the
workload), so ``runs/signoff.csv`` did not change. With fewer V6 cuts the
drop rose from 1.09% to 1.17% on VDD and from 1.04% to 1.09% on VSS, against
2%. Mutants: 29 of 30 caught (control 18 of 20), with three of the known
survivors.
