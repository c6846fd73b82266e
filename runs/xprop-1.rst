Run xprop-1: four-state reset simulation and equivalence
========================================================

The engine was simulated from an unknown start through a minimum reset of 4
cycles, with a beat waiting on the input, then given a 1x1 matrix.

``m_axis_tlast`` was unknown in the three cycles after ``rst_n`` was first
sampled low. It came straight from the output register, which the reset
reaches three cycles later, while ``m_axis_tvalid`` was already gated by the
reset pin register. The placed netlist showed the same.

Fix. ``m_axis_tlast`` is gated like ``m_axis_tvalid`` (commit 9d1c78e). The
RTL, synthesized and placed netlists then pass: 37 output beats, bit-exact.

The equivalence checker proved the synthesized and placed netlists of both
levels equal to the RTL (scan enable held low): 11 s for the partition and
24 s for the top, whose partitions and SRAMs are compared at their pins. A
copy of the partition netlist with one AND2 changed to an OR2 was found
not equivalent in 33 s.
