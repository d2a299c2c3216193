Placement 1: repair, scan constraints and the west region
==========================================================

The placed design was timed at the slow corner with scan flops, clock gates,
5% derates, 0.2 ns setup uncertainty and ideal clocks. The first placement
missed every clock, and global routing overflowed at the mouths of the input
ring's west strip.

Failing paths
-------------

The worst path of each group in the first placement:

.. code-block:: text

   clk         -3.493  u_core.u_check_ring.value[1559] -> u_core.g_zone[2].u_zone_sum.sum[239]
                       22 cells of drive 1, slews up to 1.46 ns on unbuffered wires
   s_axi_aclk  -4.494  s_axi_araddr[2] -> u_axi_regs.s_axi_rdata[5], wires of 0.13 pF
   jtag_tck    -6.209  scan_en -> u_sync_bist_status.data_out[9]/SCE
                       launched on clk at 99.999 ns, captured on jtag_tck at 100 ns
   recovery    -2.363  scan_mode -> u_output_buffer.u_funnel.hold_address[14]/RESET_B
                       through the reset bypass and 30 buffers in a row

Diagnosis and fix
-----------------

No setup repair ran after placement, so the zone-sum adders and the AXI read
multiplexer kept their drive-1 cells on long wires. A setup repair with a
0.1 ns margin now follows the design-rule repair of the placement stage
(``flow/repair_place.tcl``). It met the zone sums and the AXI read path.

The ``jtag_tck`` and recovery misses came from the constraints. The flow
timed ``scan_en`` and ``scan_mode`` at 150 MHz, and a path from ``clk`` to
``jtag_tck`` was checked between edges 1 ps apart. In the flow constraints
``scan_mode`` is now held low, as in functional operation, and ``scan_en``
and the chain paths between ``jtag_tck`` and the other clocks are bounded to
half of the 50 ns shift period. ``scan_en`` stays free, so the chains are
still timed. The BIST status synchronizer, whose name the crossing
constraints do not match, is bounded there like the other crossings.

The AXI register file, the TAP, the BIST controller and their synchronizers
are placed in a region west of the input ring's west strip. A soft blockage
of 40 um lies in front of each channel mouth, and the zone rows start 50 um
from the strips. The soft blockages that macro placement had put into the
east strip's channels are removed, so the east SRAMs' read registers sit at
their pins again. A trial that also kept each pair's wrappers in its channel
overflowed by 15,717 tracks and was dropped.

Results
-------

=====================  ============  ============  ==============
figure                 first         repair and    west region
                       placement     constraints   and mouths
=====================  ============  ============  ==============
WNS (ns)               -6.209        -2.470        -0.898
WNS clk (ns)           -3.493        +0.185        -0.898
TNS (ns)               -2741.9       -24.7         -4.4
overflow (tracks)      11,668        2,147         4,698
cells                  93,150        91,437        93,151
design area (um2)      3,114,083     3,070,395     3,092,176
middle-cut nets        not counted   not counted   2,453
=====================  ============  ============  ==============

The middle column still counted the ``clk`` to ``jtag_tck`` chain path from
``scan_in[0]`` as -2.470 ns. In the last placement the ten worst ends are in
the input ring's prefetch buffer (``register_stage_restore`` to
``fifo_data``, -0.898 ns) and two zone sums (-0.129 ns). The middle cut is
crossed by 2,453 nets, of 2,638 tracks on each of Metal3 and Metal5, against
the plan's estimate of about 1,800 wires. Overflow now lies in the west
column next to the west strip (x 100 to 300 um), where the west logic's
wires enter the channels.

What went unchecked
-------------------

Hold was not repaired or reported, and clocks are ideal. The scan chains
were not flushed, and the shift-mode timing of the chain ends was not run.
The ``scan_mode`` net keeps 17 pins without buffers under case analysis.
Colours in the picture: bright green for the rings, turquoise for the zone
adders, yellow for the unit cores, pink for the input ring and rollback,
orange for the output buffer and olive for the west logic.
