Run eco-busy-1: configuration while loading, as an ECO on release 1.1's top
===========================================================================

Release 1.1 held a configuration packet that arrived while a matrix was
loading on the input port, with ``s_axis_tready`` low, until a reset. The
input port faces the NoC router, so one host mistake stalled the router port
and whatever it had queued behind the beat. The interface now makes such a
packet an error with code 8 (``busy``), and the matrix goes on loading. The
change was made as an ECO on release 1.1's routed top (commit 547c727), with
the RTL, model, case and bench changes as patches in ``eco/busy/`` that make
applies to a copy. The partition does not change.

RTL and netlist
---------------

The RTL patch changes three lines of ``tqr_stream_in``: the new code, the
header allowance of the port's ready (idle or loading, where it was idle, or
loading with a header that is no configuration), and the busy code after
codes 2 and 7 in the header check. The patched copy was synthesized with the
frozen script (``make eco-synth``, 7 s, 47,192 cells against release 1.1's
47,299, with the same 10,872 registers).

The equivalence checker, run on release 1.1's final netlist against the
patched RTL, stopped after 79 s with the designs different at
``s_axis_tready`` in frame 18, and left two compare points undecided, the
registers that the change touches: ``u_stream_in.checked_error`` bit 3 and
``u_stream_in.ready_q`` (its messages are quoted in ``tools/README.rst``). Both netlists were then
read cone by cone at these registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 netlist
     - Patched copy's synthesis
   * - ``checked_error[3]`` (error code bit 3, next state)
     - a tie cell: codes stopped at 7, but the register was kept, as synthesis keeps every register
     - 238 gates, the whole header check with the size multiply
   * - ``ready_q`` (allowance term)
     - AO32 of ``matrix_state[1]``, ``matrix_state[0]``, ``s_axis_tvalid`` and an OR4 over the port's type bits with an inverter
     - ``matrix_state[1]`` low
   * - ``error_code[3]`` and the output register's bit 7
     - kept and wired from ``checked_error[3]``
     - the same

So no register had to be added, and the error code's fourth bit already ran
to ``m_axis_tdata[7]``. The ECO needed only the two next-state functions.

The ECO script
--------------

``eco/busy/layout.tcl`` (``make eco-layout``) reads release 1.1's
``8_final.odb`` and writes the final stage's outputs into
``build/eco/busy/layout/tqr_engine``. It finds the registers by their RTL
names and the gates by the nets they drive, and stops if the released
netlist is not as above:

- the allowance gate is the one gate in ``ready_q``'s fan-in that reads the
  buffered ``matrix_state[1]`` and a net that ``s_axis_tdata[3:0]`` reach.
  Its loads move to the ``matrix_state[1]`` net that it read, and it is
  removed with the type decode that it leaves without a load;
- the tie cell on ``checked_error[3]`` is replaced by the busy term: code
  bits [2:0] clear (the D inputs of ``checked_error[2:0]``), type bit 0 of
  the header in the buffer, ``matrix_state`` equal to loading, and the
  reset branch that ``checked_error[1]``'s gate reads;
- each new gate takes the nearest free sites from the middle of the cells
  that drive its inputs and take its output, where only fill cells stood;
- the fill goes back into the gaps, the wires of every net whose pins
  changed are removed, and the router's incremental global and detailed
  route connect them again;
- it checks the touched registers against the flow's margins (10 ps setup
  and hold) and the top against zero, and stops otherwise. No repair was
  needed, so none ran;
- it writes the database, DEF, netlist and parasitics, the flow's own drop
  analysis, and copies the scan chain report, since no scan cell changed.

.. list-table:: What the script did (``reports/9_busy.rpt``)
   :header-rows: 1

   * - Item
     - Count
     - Cells or nets
   * - Cells added
     - 5
     - ``eco_no_error`` NOR3x1 (code bits clear), ``eco_loading_run`` NOR2x1 (loading out of reset), ``eco_read_slot`` INVx1, ``eco_head_type0`` OAI22x1 (type bit 0 of the buffer's head), ``eco_busy`` AND4x1
   * - Cells removed
     - 4
     - ``_066620_`` AO32x1, ``_056655_`` OR4x1, ``_055546_`` INVx1, ``_086606_`` TIELOx1
   * - Cells resized or moved
     - 0
     -
   * - Fill cells
     - 8 removed, 18 placed
     - under the new gates, and in the gaps of the removed ones
   * - Nets rerouted
     - 21, and 3 removed
     - the D nets of ``checked_error[2:0]``, the outputs of ``matrix_state``, ``read_slot`` and ``buffer_data[0..1][0]``, one reset branch, the port's type bits and valid, two state buffers, the new nets
   * - Router markers, antenna violations
     - 0, 0
     -

The whole stage took 12 s on 8 threads, 1.5 s of it in detailed routing.

.. list-table:: Slack at the touched registers, func mode (setup at SS, hold at FF, the layout program's timer)
   :header-rows: 1

   * - Register
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``checked_error[0]``
     - +210.0 ps
     - +184.1 ps
     - +63.8 ps
     - +66.2 ps
   * - ``checked_error[1]``
     - +208.0 ps
     - +185.9 ps
     - +55.0 ps
     - +63.0 ps
   * - ``checked_error[2]``
     - +188.8 ps
     - +167.0 ps
     - +69.1 ps
     - +77.3 ps
   * - ``checked_error[3]``
     - unconstrained (tie)
     - +66.1 ps
     - unconstrained (tie)
     - +39.9 ps
   * - ``ready_q``
     - +124.7 ps
     - +124.8 ps
     - +47.7 ps
     - +55.4 ps
   * - Whole top
     - +34.82 ps
     - +34.73 ps
     - +13.00 ps
     - +13.00 ps

The new gates stand between x = 289 and 333 um and y = 134 and 149 um, in
the stream port's area at the middle of the north band
(``runs/tqr_engine_busy_area.png``, ``make eco-picture``).

Proofs and checks
-----------------

- The equivalence checker proved the ECO'd netlist equal to the patched RTL
  in 7 s (``make eco-equiv``), with the patched synthesis's stages as
  hints. With release 1.1's synthesis's stages it ran out of its 900 s
  budget without finding a relation between the registers, since those stages pair the released netlist
  with the released RTL. Without hints one run proved it in 15 s and three
  others, one with the reset named, ended without an answer after 9 to 13
  minutes. ``make bad-eco-equiv`` runs the released netlist against the
  patched RTL and must fail.
- ``make bad-eco-layout`` runs the script on its own output, where the
  allowance gate and the tie cell are gone, and it must stop
  (``ECO: 0 gates take the header allowance, 1 expected``).
- Sign-off's ``frozen`` check, in the ECO's configuration, compares the
  ECO'd DEF with release 1.1's: ports, pins, pin order, outline, placement,
  clock tree, netlist, logic and the wiring of every net on M1 to M9 and V0
  to V8 are unchanged, apart from the cells and nets of the tables above,
  which the configuration lists by name with its reason. Its figures:
  5 cells added, 4 removed, 0 resized, 0 moved, 24 nets rerouted, each at
  the bound of the ECO's goals.

Sign-off of the ECO'd top
-------------------------

The ECO's configuration, ``signoff/tqr_engine_busy.toml``, includes the same
locked limits as the top's, names the patched copy as design and bench
(``eco/busy/design.json``, the same twelve runs with ``+busy`` on the errors
run) and the patched copy's synthesis as ``files.synth``, so that ``equiv``
compares the ECO'd netlist with the new RTL. Its name is the variant
``tqr_engine-busy``. A first whole run on the script's output
(``-j 8``) passed every check but ``record``, which had no row for the new
name; the whole run that followed with ``--record`` (signoff-top-13, on the
dev build with the sources of ffb2c24, 25 minutes at ``-j 12``) gave
SIGNOFF PASS with 30 checks, ``frozen`` and the ECO's goals among them, and
its figures are in ``runs/signoff.csv``. The partition's run beside it was
release-1.1's (signoff-slice-11), whose GDS and RTL are byte for byte
those of this build. Lines from ``runs/top_busy_13_signoff.txt``::

    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       27 of 27 items passed
    PASS  bench        15 of 15 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tqr_engine-busy: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-top-12)
     - ECO'd top (signoff-top-13)
   * - Cells placed, own cell area
     - 87,232, 10,895.71 um^2
     - 87,233, 10,895.94 um^2
   * - Synthesized cells (``files.synth``)
     - 47,299 (released RTL)
     - 47,192 (patched RTL)
   * - Setup at SS, func
     - +44.559 ps
     - +44.472 ps
   * - Hold at FF, func and shift
     - +12.587 ps
     - +12.587 ps
   * - Setup at SS, shift
     - +5,377.958 ps
     - +5,377.871 ps
   * - Static drop, VDD and VSS
     - 1.28% (8.99 mV), 1.19% (8.32 mV)
     - 1.28% (8.99 mV), 1.19% (8.32 mV)
   * - Power at the workload
     - 103.618 mW
     - 103.618 mW
   * - DRC
     - 0 judged markers in 225 windows, 122,755 of stock rules
     - 0 judged markers in 225 windows, 122,746 of stock rules
   * - Wire length, vias
     - 1,526,631 um, 1,030,210
     - 1,526,707 um, 1,030,239
   * - Die area
     - 105,398.6 um^2
     - 105,398.6 um^2
   * - Bench: update and loop cycles, time of the twelve runs
     - 553, 20, 16.9 s
     - 553, 20, 21.1 s
   * - Mutants
     - 30 of 30, 18 of 20 (survivors 100, 106)
     - 30 of 30, 18 of 20 (survivors 100, 105)
   * - Coverage, lines and branches
     - 99.48%, 98.70%
     - 99.48%, 98.70%

.. list-table:: Worst slack of the whole top at each corner and mode, sign-off's timer (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.1
     - Setup, ECO'd
     - Hold, release 1.1
     - Hold, ECO'd
   * - func, SS
     - +44.6
     - +44.5
     - +31.6
     - +31.6
   * - func, TT
     - +214.2
     - +214.3
     - +20.1
     - +20.1
   * - func, FF
     - +298.2
     - +298.2
     - +12.6
     - +12.6
   * - shift, SS
     - +5,378.0
     - +5,377.9
     - +31.6
     - +31.6
   * - shift, TT
     - +5,547.6
     - +5,547.7
     - +20.1
     - +20.1
   * - shift, FF
     - +5,631.6
     - +5,631.6
     - +12.6
     - +12.6

The stock-rule markers fell by 9 in the same 225 windows. The deck's judged
rules have no marker in either run, and the stock rules are not judged
(*Yser-TQR integration notes*, Outline and abutment, and record
release-1.0).

The two mutant survivors are the mutations that formal-1 proved harmless in
release 1.1, a valid flag on idle panel words (100) and a lost reset on
the slice control's delay line (then 106). A third, 106 of this draw, the
error record's fields loaded at every beat that the input port takes,
survived the draw while the new bench was written, because that bench
first let a record be found late; the bench now also fails a record found
late when a beat went in meanwhile, and signoff-top-13 catches it in
``test=errors +busy``. Five of the draw's mutants lie in the input unit,
and the busy phase or ``test=onetile`` catches each; none of them falls on
the three changed lines.

Unit benches
------------

Release 1.1's unit bench of the input port expects a configuration during
loading to wait with ``s_axis_tready`` low, and fails on the patched RTL
(``configuration accepted while a matrix is active``, then ``configuration
not held on the port with tready low``). ``eco/busy/units.patch`` changes
its model to code 8 in the loading state and to a failure in the full
state, and its test to a configuration and a malformed one between the
tiles, the missing tile, and the next configuration, which waits until the
engine is idle. ``make test-units-busy`` runs every unit bench on the
patched copy (all pass, code 8 seen), and ``make bad-units-busy`` runs the
patched unit bench on release 1.1's RTL, which stalls (``stream stalled
with 68 beats left``). This came after run release-1.2.

What went unchecked
-------------------

- The ECO has no repair step of its own: the script checks the touched
  registers against the flow's margins and stops otherwise, and none
  missed them. A change that needs a repair would have to add it.
- The scan chains are taken as released, since no scan cell changed; the
  scan flush of the own checks runs them on the ECO'd netlist.
- The partition's sign-off keeps release 1.1's bench environment.
- The names in the frozen table's ``except`` list are the released
  netlist's generated names. They hold while the base builds as it did
  (the clean build of release 1.2 gave the same DEF), and the check fails
  on a name that matches no change.
