Run place-2: placement in the CI flow from a clean build
========================================================

CI's part of the flow (both levels through placement, the top against the
routed partition's views, early sign-off, floorplan check, equivalence and
the four-state reset simulation) ran from a clean clone and passed in about
14 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Top WNS at SS, functional, ideal clock (ps)
     - -57.5
     - -102.9
   * - Top TNS (ns)
     - -0.99
     - -1.32
   * - Global-route overflow at placement (tracks)
     - 1,978
     - 7
   * - Highest M6 use over a bank
     - 43.7% (bank 1)
     - 48.5% (bank 6)

The overflow fell once slice 1's read and write buses stopped crossing in
the edge channel and the via stacks over the banks were trimmed (see
signoff-top). The placed WNS is worse than at place-1, and the worst path
is again the tree root's result register into the scale multiplier's first
stage (``u_reduce.u_root.result[3]`` to ``u_reduce.u_scale.s1_product[43]``).
Why placement reads 45 ps worse than before was not analysed. The routed
top misses the same paths by 42.0 ps, so the goal of this stage (-56 ps) is
met after routing but not at placement.
