Run formal-1: proofs on the four mutant survivors
=================================================

Sign-off's mutant check left four survivors in make-signoff-3: 100 and 106 at
the top, 90 and 98 in the partition's run. We took each to the smallest unit
where it might be invisible and built a miter of the unit against a copy with
the mutation, made by a patch on a copy of the RTL under ``build/formal``.
The RTL was not changed. The proofs ran on commit 19d094f with the RTL as
frozen.

Method
------

Both copies start from one arbitrary state, which covers power-up and a reset
that arrives in the middle of a kernel. Each proof checks the unit's outputs
in every cycle, valid or not, except where the table below states a relation
instead.

A miter of two whole partitions has two copies of every FMA in each solver
query. The miter builder (``tests/formal/product.py``)
therefore keeps the copy's registers apart from the design's only in a
region named for each proof. Every other register of the copy is replaced by
its partner in the design, and the equality of their next states becomes a
proof obligation. While all obligations hold, the copy runs through the same
states as the design, so a pass proves the real two-copy miter. Nets listed
under share are taken from the design in the same way, and nets listed under
cut become one free input of both copies, which only adds behaviour. Clock
gate cells become load enables on the main clock. Undefined bits are 0 in
both copies.

The product is written as AIGER and proved with ABC's ``dprove``: BMC,
signal correspondence by k-step induction, interpolation, then property
directed reachability. Only "Networks are equivalent" passes.

Environment
-----------

These hold in every proof:

- The trace starts in a reset pulse, and every pulse of the unit's reset is
  at least 4 cycles long (*Yser-TQR engine specification*, Clocking and
  reset). The reset tree copies the pin to the partitions and the top alike,
  so this holds at the unit.
- ``scan_en`` and ``scan_in`` are held at 0, as in functional operation.
- Every other input is free in every cycle, ``slice_id`` included.

The partition proof of mutant 100 lets the copy see a control valid on words
whose operation code is 0, in any cycle. The sequencer proof of the same
mutant shows that this is all the mutant changes at the sequencer's ports.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and proof
     - Region (registers that may differ)
     - Result
     - Closed by
     - Time
   * - 106, lost reset of ``delay_stage``
     - ``tqr_slice``, ``m106``
     - ``delay_stage``, delay line stages 2 to 6 (share ``adder_a``, ``adder_b``, cut ``top_word``, ``product``)
     - proved: no output differs
     - interpolation
     - 60 s
   * - 100, valid on idle panel words
     - ``tqr_sequencer``, ``m100_sequencer``
     - ``word_valid``, ``ctl_west_valid``, ``ctl_east_valid``
     - proved: outputs equal, except a control valid that only the copy raises on a word with operation code 0
     - induction, K = 2
     - 6 s
   * - 100
     - ``tqr_slice``, ``m100_slice``
     - ``op_valid``
     - proved: no output differs when the valid may rise on code 0
     - induction, K = 1
     - 76 s
   * - 98, lost reset of ``part_stage``
     - ``tqr_slice``, ``m98_partition``
     - ``part_stage``
     - counterexample: ``part_valid`` differs at the partition port
     - BMC, cycle 1
     - 60 s
   * - 98
     - ``tqr_slice``, ``m98_window``
     - ``part_stage``, ``adder_from_products``, pair adder (cut ``top_word``, ``product``)
     - proved: only an extra ``part_valid``, during a reset and its first 5 cycles after, and ``part_data`` equal wherever the design's valid is high
     - PDR, 759 clauses
     - 134 s
   * - 90, operand load without valid
     - ``tqr_slice``, ``m90_partition``
     - all registers
     - undecided: no difference in 12 cycles of BMC within 300 s
     - none
     - 300 s

Times are wall time on one core each, with the two Yosys reads. ``make -j2
formal`` ran the four proofs in 195 s (308 s of CPU time), so it can join CI.

Mutant 106. The delay line registers of the mutant take extra loads after a
minimum reset, and a kernel's top-row operation always refreshes stages 2 to
6 before the pair adder or the result lane reads stage 6. Sign-off's top mutant sits in slice 5, and
the proof covers every slice.

Mutant 100. The mutant's ``op_valid`` is 1 in every cycle, which the patch
writes directly. The sequencer passes it to the control word registers, and
``word_op`` stays 0 on those words, so only ``ctl_west_valid`` and
``ctl_east_valid`` differ. In ``tqr_engine`` these two drive only the slices'
``ctl_valid`` ports, and the slice proof shows that a valid on code 0 changes
nothing there. This step joins the two proofs by a reading of the top's
wiring, not by a tool.

Mutant 98. The counterexample at the partition port starts in a reset with a
partial in flight::

    gold.u_control.part_stage  cycle 0: 0100000  cycle 1: 0000000
    gate.u_control.part_stage  cycle 0: 0100000  cycle 1: 1000000
    gate_part_valid            cycle 1: 1 (gold_part_valid 0)

So the earlier reading holds only in part: the line does not come out within
four cycles of the reset's end, but within five, and it reaches the
partition port. ``m98_window`` proves the exact relation. Nothing was proved
about the tree. The tree's adders and scale multiplier load data in every
cycle, so the two copies' data differ for many cycles after an extra valid,
and a proof must tie them slot by slot to the token pipeline through seven
adders and a multiplier. The survivor stays open, with the tree's token
(``root_token``) as the reason read from the RTL.

Mutant 90. The shared-state miter fails at cycle 1 on the operand registers'
readers, whose state may differ when the start is inside a kernel. That is
not an output difference, so the partition-level entry runs as a full
two-copy miter, which BMC searched to 12 cycles in 300 s without a
difference. By our count a DOT needs about 14 cycles from the start of a
minimum reset to reach the partial port, so the search did not reach the case. The RTL shows two ways
in which the mutant loads an operand register that the design does not:

- ``load_tag`` holds a word with tag bit 7 whose ``load_valid`` was cleared
  by a reset that began one cycle after the word;
- ``load_tag`` holds its power-up value after the first reset.

The difference is hidden at the engine's ports only if every kernel loads
the operand registers it reads before it reads them after a reset. That is a
property of the update schedule and the feeders, which was not proved. The
survivor stays open, and no killing stimulus was found.

Bad inputs
----------

Each proof's miter was run once on a bad input (``make bad-formal``) and
gave a counterexample::

    bad input, formal, delay line bit: ... m106_bad: FAILED, counterexample: ... asserted in frame 11.
    bad input, formal, panel ALPHA column: ... m100_sequencer_bad: FAILED, counterexample: ... asserted in frame 14.
    bad input, formal, valid on a DOT: ... m100_slice_bad: FAILED, counterexample: ... asserted in frame 12.
    bad input, formal, partial window of 4: ... m98_window_bad: FAILED, counterexample: ... asserted in frame 8.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Set-up
   * - ``m106_bad``
     - ``m106`` on the partition's caught mutant 8 (``g_delay[3].value[3]`` stuck at 0)
   * - ``m100_sequencer_bad``
     - ``m100_sequencer`` on the top's caught mutant 10 (the ALPHA word's column bit 1 inverted)
   * - ``m100_slice_bad``
     - ``m100_slice`` with the extra valid on operation code 1 (DOT) in place of 0
   * - ``m98_window_bad``
     - ``m98_window`` with a window of 4 cycles in place of 5

The four took 210 s together.

Equivalence checker
-------------------

The equivalence checker was tried on mutant 106 at the partition, in its
sequential mode from a four-cycle reset with coupled starts. It gave no
answer in its 300 s budget (exit 2): it paired the registers by name, found
that the delay line registers differ, and found no relation between them.
The commands and the lines of its log are in ``tools/``.

Not checked
-----------

- Scan mode: ``scan_en`` is held low in every proof.
- The joining of the two proofs of mutant 100 (a reading of ``tqr_engine``).
- The tree's part in mutant 98, and mutant 90 at any level.
- Netlists: the proofs are on the RTL.
- Sign-off's report gives the changes in words. The patches follow them, and
  for 106 the mutated netlist of the top's sign-off run was read to confirm
  that the reset is lost on ``delay_stage`` alone.

Without cuts, the first product of mutant 106 left property directed
reachability undecided after 600 s. Two runs of one proof must not share
``FORMAL_DIR``. Runs that did once
mixed their files and gave a pass that belonged to another window, which
was found and repeated.
