S3: top clock tree and global route
===================================

Clock tree. The stock builder put the four partitions and the 61 clock gates on
one macro tree and spread the top's registers over 481 ps at SS
(``latency SS 251.8 (u_fold0/clk) .. 733.2 ps``). On the top's registers alone
it still left 166 ps of skew, because the register sinks form an L along the
channel and the east strip. The top now builds its own trunk on the channel's
centre line with taps for the partitions and for each region of its own
registers, lets the builder work only below the taps, and balances every tap,
clock gate and the fold SRAM's branch against the partitions' insertion delay
from their views with delay chains.

========  ==========================================  ===================  ===================  =============
run       change                                      spread SS / FF (ps)  WNS before / after   hold buffers
========  ==========================================  ===================  ===================  =============
stock     builder on the whole net                    481 / 162            ``-``                ``-``
T1        trunk, 70 um hops                           24 / 27              -1,414 / -443        3,653
T2        110 um hops, gates beside their registers   43 / 31              -63 / +1.4           3,822
T3        chains grouped by clock net, SRAM lead      36 / 46              -145 / +9.0          683
========  ==========================================  ===================  ===================  =============

T1's -443 ps came from reading the functional SDC with ``scan_en`` free in the
flow, which timed ``scan_en`` through a 25-buffer chain. Those paths exist in
no mode, so ``scan_en`` stays held and the shift-mode hold of the scan inputs
is repaired in a second pass. T2's 2,115 hold endpoints were mostly scan hops
between flops of different clock groups, so the stitch order now keeps the
flops of one clock net together.

Global route. The first attempt did not converge in 25 minutes. A probe with
``-allow_congestion`` showed 15,071 overflow markers, all over ``u_fold2`` and
``u_fold3``: the channel held the report collectors and the picker as well as
about 230 through wires, and the router pushed wires into blocked gcells. A
soft placement blockage at 20% over the channel east of the input stage moved
that logic into the east strip.

=======================  ========  ======  ========
placement                overflow  M2 use  runtime
=======================  ========  ======  ========
logic in the channel     15,071    25.5%   3:28
channel at 20% density   0         25.7%   0:07
=======================  ========  ======  ========

Placement with the blockage gave WNS +13.2 ps (was -16.9 ps). At global route
the worst path (``base[25]_reg`` to ``u_picker.pair_second``) lost most of its
margin to the 5% derate on the non-common part of a 540 ps tree, so repair may
use SLVT from the clock tree on. With the routed partition's views, global
route met setup (+25.2 ps after repair) and hold (+5.0 ps) with no overflow,
and detailed routing was started. It converged in about an hour on four
threads (9,360, 1,168, 795 and then 3 markers, and 0 at the end). Timing with
extracted parasitics, the top's GDS and its sign-off had not finished when
this record was written.
