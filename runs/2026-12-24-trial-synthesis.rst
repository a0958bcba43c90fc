Trial synthesis and the bearer count
====================================

The first synthesis of the whole design (``make synth``, Yosys with
``read_slang``, flat, DFFHQNx1 flops, no adder map, abc at the SS corner and
1,176 ps, LVT first) was run at two bearer counts on the RTL of commit
a119ae4 with the later reset and ready fixes.

.. list-table::
   :header-rows: 1

   * - ``NUM_BEARERS``
     - Cells
     - Flops
     - Area with macros (um2)
   * - 32
     - 87,565
     - 14,162
     - 18,802
   * - 24
     - 75,606
     - 12,171
     - 17,215

The architecture sets the bearer count to the value whose cell count comes
nearest 50,000, so ``NUM_BEARERS`` is 24. Every count from 24 to 32 is above
the estimate. A snapshot of the RTL a few hours earlier gave 75,741 cells at
32, 70,879 at 28 and 64,611 at 24, and the drain-command queue, the whole
COUNT in the egress queue and the per-bearer drain head COUNTs added since
explain the rise. The large contributors are the edge register file with its
three read ports, the delivery unit's pending-read masks and head COUNTs, the
egress queue's upper COUNT bits, the buffer-return queue, the control unit's
counters and durations, and the 18 bypass registers.

Open: the cell count stays about 1.5 times the requirement's estimate. No
logic was removed to reach the estimate, and none was added.
