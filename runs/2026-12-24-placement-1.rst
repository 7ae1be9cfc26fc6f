First placement
===============

The flow ran from ORFS synthesis through the project's floorplan, scan replacement, power grid,
global placement, repair and scan stitching (``make ci-place``, 6 threads, 4 min 9 s) at commit
9d68808. Placement repair ran at the slow corner with 5% derates and the specified uncertainties,
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Bar (5% of the period)
   * - core_clk
     - -0.045
     - -0.375
   * - lane_clk0 to lane_clk3
     - +9.083, +8.661, +8.551, +8.649
     - -1.0
   * - pclk
     - +9.092
     - -1.25

Total negative slack is -0.118 ns, all in core_clk. The placed design holds 37,427 instances
(3,615 buffers, 4,613 scan flops, 5 lockup latches) at 57.4% of the core.
Every clock is within the 5% bar. The worst core_clk path is in the canceller's regenerator (C4),
from the weight register through the mantissa select into the product:

.. code-block:: text

   Startpoint: g_canceller[0].g_used.u_cw_canceller.weight_i_full[14]$_DFFE_PN0P_
   Endpoint: g_canceller[0].g_used.u_cw_canceller.c4_i1[12]$_DFF_PN0_
      6.00    ^ _58459_/Y (sg13g2_o21ai_1)
      6.66    ^ _58460_/Y (sg13g2_xnor2_1)
      6.99    ^ place8436/X (sg13g2_buf_8)
              6.94   data required time
             -6.99   data arrival time

The last gate drives a repair buffer with 0.66 ns of delay, so the miss is in sizing, not logic
depth. Repair after the clock tree is expected to recover it; the RTL is left as it is.

The placed-design check passed every item: aspect ratio 1.400, utilization 57.4%, macros legal,
histogram channel 140.23 um, spectrum pair in the north-east corner, halos clean, pins on their
edges, layers, and eight chains with lockup latches. The early sign-off run on this database passed
lock, sdc, constrained and exceptions in func and shift once the 5% derates were written into the
SDC files; before that it failed sdc with "derated 0% on the whole design (at least 5%)".

Unchecked at this stage: hold, clock latency and skew (no tree), routing congestion, the histogram
channel's density (no density limit is set there), and the IR drop.

.. figure:: placement-1.png

   Placed design, die 1,639.68 x 1,179.36 um. Flip-flops are coloured by unit: lane front ends
   (orange) on the west edge, aligner (red), power loops (violet), channel gain and tilt (greens),
   cancellers (magenta) towards the east, output combiner (black) at the east edge, monitor (yellow)
   below the spectrum pair, histogram pipelines (blue) in the channel between the histogram rows,
   bridge and register file (greys) at the north edge. Combinational cells are pale, SRAMs dark.
   Made by ``make picture``.
