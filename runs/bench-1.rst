Run bench-1: first bench on the complete RTL
============================================

The testbench was written from the specification and run on the complete
RTL (11 runs in Verilator, 28 s in all).

Ten runs passed, bit-exact, with a TSMQR of 553 cycles and a loop of 20 in
every kernel. ``test=onetile`` could not be judged: the specification gave
neither the dispatch delay after a tile's last beat nor the drain head after
the last completion, so the 1794-cycle port time had nothing to be compared
with.

Fix. The specification now states both (6 and 8 cycles) and the drain's
packet lengths (a tau packet takes 5 cycles, because its two data beats each
wait for two reads of the 128-bit reflector bank). The bench derives the
GEQRT latency from the port time with them. With commit 4a11bd8 all eleven
runs pass in sign-off's bench check (52 s).
