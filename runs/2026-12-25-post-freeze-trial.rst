Post-freeze fixes through global route in the frozen outline
============================================================

The fixes made after the RTL freeze (the lag queue, timer generations, the
late mark of AM SDUs, the release of a bearer, the new flush start) were run
through the flow to global route, to see what they cost in cells, density
and timing before a full run. The run was ``make global-route THREADS=4`` in
a fresh clone of commit d9deeb0 with the floorplan script of 55921b6 (the
outline of the freeze held), into an empty build folder. Commit cb75545
changed one condition in the operation inserter after it (DR-45), which
this run does not include.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run (RTL 0e17dda)
     - This run
   * - Synthesis
     - 81,820 cells, 13,526 flops
     - 89,673 cells, 14,857 flops
   * - Starting utilisation
     - 56.28%
     - 59.39%
   * - Placement, setup at SS
     - +15.1 ps
     - +0.5 ps (TNS 0), 62.8% with repair buffers
   * - Global route
     - overflow 0
     - overflow 0 at adjustment 0.25, 64.0% with taps

The report of the global-route stage gives, after its repairs, setup SS
-54.3 ps and hold FF -116.8 ps. Those are the flow's two-corner readings,
whose worst paths are the ``axil_rst_n`` feed-throughs through the gated
``axi_clk`` branch that the flow misreads by about 100 ps (the release run
read -106.9 ps there where sign-off read +6.2 ps). Among the register paths
the worst before repair was -10.2 ps (``u_control.answer_valid_reg`` to
``u_control.rdata_q[3]_reg``). The stage's report printed "overflow after
repair unknown", so the overflow after the repair's incremental route was
not read. Clock insertion at SS was 336.6 to 379.9 ps over 14,783 registers,
with the 28 macro pins inside that range, and 1,570 hold buffers were in.

Not run: detailed route, fill, ECO, sign-off, and the own checks. Timing
from this run is an estimate on global-route parasitics.
