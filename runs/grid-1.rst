Grid 1: wider TopMetal2 straps and closer TopMetal1 straps
==========================================================

The first sign-off of the grid with the block's five TopMetal2 taps a rail
(whole run 2, layout of commit ``c0fad7d``) gave a static drop of 2.32% at
the peak-load workload, against 1.6%, and the EM check
(``make check-em``, ``runs/check-em.rst``) found three kinds of segment
over 42% of the LEF DC limit at 1.25 times that power:

.. code-block:: text

   fail drop/VDD: 2.3222 % (at most 1.6), 27.9 mV at max_cap21320 (2659.71, 986.747)
   em: VDD: TopVia2     2.300 of the limit, via6_7_2200_2200_1_1_1960_1960 at (3246.76, 603.28), 9.6600 mA a cut over 1 cuts FAIL
   em: VDD: TopMetal2   1.790 of the limit, TopMetal2 segment at (2323.41, 603.28), 26.463 mA over 2.20 um (wire) FAIL
   em: VSS: Metal1      1.481 of the limit, Metal1 segment at (941.16, 945.00), 0.274 mA over 0.44 um (wire) FAIL

Diagnosis
---------

The drop was worst at the top edge midway between two taps, and the
current from each tap ran along one 2.2 um TopMetal2 strap, which also
left room for a single TopVia2 cut where a 2.2 um TopMetal1 strap crossed
it under the tap. The Metal1 rails reached a via stack only every 75.6 um,
so each rail segment carried the current of about 38 um of two rows.

Fix
---

In ``flow/pdn.tcl`` the TopMetal2 straps are 8.0 um wide (same 75.6 um
pitch, 21% of the layer), which gives four TopVia2 cuts at each crossing,
and the TopMetal1 straps keep their 2.2 um width at half the pitch,
37.8 um. Signals stay on Metal1 to Metal5. The via stacks down to Metal1
take twice as many places on Metal2 to Metal5, and the routed layout
(``build/g1``) still had no router violation.

Result
------

``make em-signoff`` (power and ir, 12 minutes at ``-j 6``) and
``make check-em`` on the layout in ``build/g1`` (this grid, working tree on
commit ``00a70a2``):

=====================================  ===================  ===================
figure                                 c0fad7d              grid 1
=====================================  ===================  ===================
power at the peak-load workload        212.32 mW            213.59 mW
sign-off drop at peak load             2.332% (28.0 mV)     0.683% (8.19 mV)
drop at 1.25 times, VDD and VSS        2.90% and 2.92%      0.83% and 0.85%
Metal1 rail, worst of allowed          1.481                0.728
TopVia2, worst of allowed              2.300                0.390
TopMetal2, worst of allowed            1.843                0.501
TopMetal1, worst of allowed            0.350                0.235
TopVia1, worst of allowed              0.712                0.346
=====================================  ===================  ===================

Every supply segment is now under 42% of its LEF limit at 1.25 times the
peak-load power, and the drop is within 2% on both rails. The check still
fails on one clock trunk, which is not a matter of the grid: the wire from
the ``s_axi_aclk`` port runs 6.40 um at default width on Metal4 along the
west edge before the trunk rule takes over (limit 3.78 um). The buffers
that now sit at the ``jtag_tck`` and ``s_axi_aclk`` ports cut the
``jtag_tck`` run from 13.54 to 2.20 um, and route 13 put the
``s_axi_aclk`` one in the row of its pin (``runs/route-7.rst``).
